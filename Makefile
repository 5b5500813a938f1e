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
SIGNOFF_OUT := $(BUILD)/signoff/termite_rop

signoff: synth views-rebuilt gds $(RESULTS_DIR)/termite_rop.power.toml
	@status=0; \
	$(SIGNOFF) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory own-checks CHECK_DB=$(RESULTS_DIR)/final.odb \
	  CHECK_SPEF_SS=$(RESULTS_DIR)/final.spef CHECK_SPEF_FF=$(RESULTS_DIR)/final.spef || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# GDS, abstract LEF, netlist, SPEF, SDC and the timing models at SS and FF,
# all from the one routed database
HANDOFF := $(BUILD)/handoff

handoff: gds
	@mkdir -p $(HANDOFF)
	$(OPENROAD_RUN) flow/scripts/abstract.tcl
	scripts/check_drain_models.sh $(RESULTS_DIR)/final.odb $(HANDOFF)/models \
	  $(RESULTS_DIR)/final.spef $(RESULTS_DIR)/final.spef
	cp $(RESULTS_DIR)/final.gds $(HANDOFF)/termite_rop.gds
	cp $(RESULTS_DIR)/termite_rop.lef $(HANDOFF)/termite_rop.lef
	cp $(RESULTS_DIR)/final.v $(HANDOFF)/termite_rop.v
	cp $(RESULTS_DIR)/final.spef $(HANDOFF)/termite_rop.spef
	cp $(SDC_FILE) $(HANDOFF)/termite_rop.sdc
	cp $(HANDOFF)/models/termite_rop_ss.lib $(HANDOFF)/models/termite_rop_ff.lib $(HANDOFF)/

clean:
	rm -rf $(BUILD)/*

# Landing checks, as CI runs them
ci:
	scripts/ci.sh
