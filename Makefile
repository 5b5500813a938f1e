# ============================================================================
# Makefile    Termite-ROP build, flow and checks
# ============================================================================

SHELL    := /bin/bash
CONFIG   := signoff/termite_rop.toml
BUILD    := build
SIGNOFF  := signoff run $(CONFIG)

.PHONY: all ci check-function model signoff handoff clean

all: synth gds handoff

include flow/synth.mk
include flow/pnr.mk
include model/murphi/model.mk
include scripts/checks.mk

# Function checks on the RTL
check-function:
	$(SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff/function

# ------------------------------------------------------------------------------
# Whole sign-off
# ------------------------------------------------------------------------------

# From a clean checkout: every stage to GDS, then the command and the own
# checks on the routed database. Both halves run, and either failing fails.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run
SIGNOFF_OUT   := $(BUILD)/signoff/termite_rop
SIGNOFF_FLAGS ?=

signoff: synth views-rebuilt gds $(RESULTS_DIR)/termite_rop.power.toml
	@status=0; \
	$(SIGNOFF) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory own-checks CHECK_DB=$(RESULTS_DIR)/final.odb \
	  CHECK_SPEF_SS=$(RESULTS_DIR)/final.spef CHECK_SPEF_FF=$(RESULTS_DIR)/final.spef || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# GDS, abstract LEF, netlist, SPEF, a stand-alone SDC for each mode and
# corner, the timing models at SS and FF and the SRAM views, all from the
# one routed database. The SDCs are then timed against the project SDC and
# the LEF is held to the outline and pin plan.
HANDOFF         := $(BUILD)/handoff
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := ss ff

handoff: gds
	@mkdir -p $(HANDOFF)/sram
	ABSTRACT_LEF=$(HANDOFF)/termite_rop.lef $(OPENROAD_RUN) flow/scripts/abstract.tcl
	scripts/check_drain_models.sh $(RESULTS_DIR)/final.odb $(HANDOFF)/models \
	  $(RESULTS_DIR)/final.spef $(RESULTS_DIR)/final.spef
	cp $(RESULTS_DIR)/final.gds $(HANDOFF)/termite_rop.gds
	cp $(RESULTS_DIR)/final.v $(HANDOFF)/termite_rop.v
	cp $(RESULTS_DIR)/final.spef $(HANDOFF)/termite_rop.spef
	cp $(HANDOFF)/models/termite_rop_ss.lib $(HANDOFF)/models/termite_rop_ff.lib $(HANDOFF)/
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    HANDOFF_DB=$(RESULTS_DIR)/final.odb HANDOFF_SPEF=$(RESULTS_DIR)/final.spef \
	    HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_SDC=$(HANDOFF)/termite_rop_$${mode}_$$corner.sdc \
	    $(OPENROAD_RUN) scripts/write_handoff_sdc.tcl || exit 1; \
	  done; \
	done
	cp $(VIEWS_DIR)/sram_1r1w_128x64* $(HANDOFF)/sram/
	cp flow/handoff/README.rst $(HANDOFF)/README.rst
	CHECK_MODES='$(HANDOFF_MODES)' CHECK_CORNERS='$(HANDOFF_CORNERS)' \
	scripts/check_handoff_sdc.sh $(HANDOFF)/termite_rop.v $(HANDOFF)/termite_rop.spef \
	  $(HANDOFF)/termite_rop.spef $(HANDOFF) $(BUILD)/checks/handoff_sdc
	$(PYTHON) scripts/check_lef.py $(HANDOFF)/termite_rop.lef $(DRAIN_PIN_ORDER)

clean:
	rm -rf $(BUILD)/*

# Landing checks, as CI runs them
ci:
	scripts/ci.sh
