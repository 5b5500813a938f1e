# ============================================================================
# Makefile    Termite-ROP build, flow and checks
# ============================================================================

SHELL    := /bin/bash
CONFIG   := signoff/termite_rop.toml
BUILD    := build
SIGNOFF  := signoff run $(CONFIG)

.PHONY: all ci check-function model signoff handoff power-tables clock-figures clean

all: synth gds handoff

include flow/synth.mk
include flow/pnr.mk
include model/murphi/model.mk
include scripts/checks.mk
include eco/eco.mk

# Function checks on the RTL
check-function:
	$(SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff/function

# ------------------------------------------------------------------------------
# Whole sign-off
# ------------------------------------------------------------------------------

# From a clean checkout: every stage to GDS, then the command and the own
# checks on the routed database. Every part runs, and any part failing
# fails the target.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run
SIGNOFF_OUT     := $(BUILD)/signoff/termite_rop
SIGNOFF_FLAGS   ?=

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
# corner, the timing models at SS and FF and the SRAM views, all from one
# routed database. The SDCs are then timed against the project SDC, the LEF
# is held to the outline and pin plan, and the abstract must equal the
# released one that chip integration holds (flow/handoff/released.lef).
HANDOFF         := $(BUILD)/handoff
RELEASED_LEF    := flow/handoff/released.lef
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := ss ff

# $(1) results folder, $(2) hand-off folder
define handoff_views
	@mkdir -p $(2)/sram
	RESULTS_DIR=$(1) ABSTRACT_LEF=$(2)/termite_rop.lef $(OPENROAD_RUN) flow/scripts/abstract.tcl
	scripts/check_drain_models.sh $(1)/final.odb $(2)/models \
	  $(1)/final.spef $(1)/final.spef
	cp $(1)/final.gds $(2)/termite_rop.gds
	cp $(1)/final.v $(2)/termite_rop.v
	cp $(1)/final.spef $(2)/termite_rop.spef
	cp $(1)/scan_chains.txt $(2)/termite_rop_scan_chains.txt
	cp $(2)/models/termite_rop_ss.lib $(2)/models/termite_rop_ff.lib $(2)/
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    HANDOFF_DB=$(1)/final.odb HANDOFF_SPEF=$(1)/final.spef \
	    HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_SDC=$(2)/termite_rop_$${mode}_$$corner.sdc \
	    $(OPENROAD_RUN) scripts/write_handoff_sdc.tcl || exit 1; \
	  done; \
	done
	cp $(VIEWS_DIR)/sram_1r1w_128x64* $(2)/sram/
	cp flow/handoff/README.rst $(2)/README.rst
	CHECK_MODES='$(HANDOFF_MODES)' CHECK_CORNERS='$(HANDOFF_CORNERS)' \
	scripts/check_handoff_sdc.sh $(2)/termite_rop.v $(2)/termite_rop.spef \
	  $(2)/termite_rop.spef $(2) $(BUILD)/checks/$(notdir $(2))_sdc
	$(PYTHON) scripts/check_lef.py $(2)/termite_rop.lef $(DRAIN_PIN_ORDER)
endef

handoff: gds
	$(call handoff_views,$(RESULTS_DIR),$(HANDOFF))
	$(PYTHON) scripts/compare_lef.py $(RELEASED_LEF) $(HANDOFF)/termite_rop.lef

# ------------------------------------------------------------------------------
# Power tables
# ------------------------------------------------------------------------------

# After make signoff: each bank's load duty in the power window, the
# workload's power by unit and class, from sign-off's instance table
POWER_OUT    := $(BUILD)/power
POWER_WINDOW  = $$(python3 -c 'import json; f = json.load(open("$(SIGNOFF_OUT)/report.json"))["figures"]; print(f["bench_workload_start_ns"], f["bench_workload_end_ns"])')

power-tables:
	scripts/power/bank_duty.sh $(SYNTH_NETLIST) $(POWER_OUT)/duty rtl workload $(POWER_WINDOW)
	$(PYTHON) scripts/power/power_breakdown.py $(SIGNOFF_OUT)/power/instances.tsv $(RESULTS_DIR)/final.v \
	  $(PLATFORM_DIR) $(POWER_OUT)/power

# After make signoff: the clock tree's figures on the routed database
# (mean arrivals, spread, port register skew, clock pin and SRAM clock pin
# slew, SRAM read clocks against the read registers, tree cells)
clock-figures:
	@mkdir -p $(BUILD)/clock
	FIGURES_DB=$(RESULTS_DIR)/final.odb FIGURES_SPEF=$(RESULTS_DIR)/final.spef \
	FIGURES_OUT=$(BUILD)/clock/figures.txt $(OPENROAD_RUN) scripts/clock_figures.tcl

clean:
	rm -rf $(BUILD)/*

# Landing checks, as CI runs them
ci:
	scripts/ci.sh
