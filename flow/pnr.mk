# ==============================================================================
# pnr.mk    OpenROAD stages from floorplan to GDS
# ==============================================================================

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

PLATFORM_DIR      ?= $(FLOW_HOME)/platforms/asap7
RESULTS_DIR       ?= build/termite_rop
NETLIST           ?= $(RESULTS_DIR)/1_synth.v
SDC_FILE          ?= constraints/termite_rop.sdc
VIEWS_DIR         ?= views
DRAIN_PIN_ORDER   ?= flow/drain_pin_order.txt
ASAP7_VT_FLAVOURS ?= R L SL

# ------------------------------------------------------------------------------
# Floorplan settings
# ------------------------------------------------------------------------------

CORE_UTILISATION  ?= 0.54
MACRO_HALO_UM     ?= 2.16
# Frozen height of the outline in um, from the RTL freeze's synthesis
DIE_HEIGHT_UM     ?= 124.2

# ------------------------------------------------------------------------------
# Placement and routing settings
# ------------------------------------------------------------------------------

PLACE_DENSITY           ?= 0.62
# At 54,000 cells placement took 12 minutes timing-driven, 2.5 without
TIMING_DRIVEN           ?= 1
ROUTABILITY_DRIVEN      ?= 1
MIN_ROUTING_LAYER       ?= M2
MIN_CLOCK_ROUTING_LAYER ?= M4
MAX_ROUTING_LAYER       ?= M7
TOP_SUPPLY_LAYER        ?= M9
GRT_SETUP_MARGIN_PS     ?= 15
# Detailed routing took 6.3 ps of FF hold off the global route's +10.7 ps
# on run r35, leaving +4.4 ps against the flow's +5 ps target, so the
# global route stage repairs hold to 15 ps
GRT_HOLD_MARGIN_PS      ?= 15

OPENROAD_THREADS := 8
OPENROAD         ?= openroad
OPENROAD_RUN      = $(OPENROAD) -exit -no_init -threads $(OPENROAD_THREADS)

# ------------------------------------------------------------------------------
# Stream settings
# ------------------------------------------------------------------------------

# The SRAM is a black box with no layout, so its cell stays empty in the GDS
KLAYOUT         ?= klayout
PYTHON          ?= python3
GDS_ALLOW_EMPTY ?= sram_1r1w_128x64
KLAYOUT_LEFS     = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                   $(foreach flavour,$(ASAP7_VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                   $(VIEWS_DIR)/sram_1r1w_128x64.lef
CELL_GDS         = $(foreach flavour,$(ASAP7_VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

export PLATFORM_DIR RESULTS_DIR NETLIST SDC_FILE VIEWS_DIR DRAIN_PIN_ORDER
export ASAP7_VT_FLAVOURS CORE_UTILISATION MACRO_HALO_UM DIE_HEIGHT_UM PLACE_DENSITY
export TIMING_DRIVEN ROUTABILITY_DRIVEN MIN_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER
export MAX_ROUTING_LAYER TOP_SUPPLY_LAYER GRT_SETUP_MARGIN_PS GRT_HOLD_MARGIN_PS

# ------------------------------------------------------------------------------
# Stamps
# ------------------------------------------------------------------------------

# A stage reruns when the content of its inputs or settings changes. Each
# stamp holds a hash of them, not of their paths, and is rewritten only when
# that hash changes, so neither dates nor the results folder trigger a run.
SRAM_VIEWS = $(addprefix $(VIEWS_DIR)/sram_1r1w_128x64,.lef .v _ss.lib _ff.lib)

FLOORPLAN_INPUTS = $(NETLIST) $(SDC_FILE) $(SRAM_VIEWS) $(DRAIN_PIN_ORDER) \
                   $(addprefix flow/scripts/,libraries.tcl constraints.tcl \
                     floorplan.tcl scan_swap.tcl macros.tcl pins.tcl pdn.tcl)
FLOORPLAN_SETTINGS = $(PLATFORM_DIR) $(ASAP7_VT_FLAVOURS) $(CORE_UTILISATION) \
                     $(MACRO_HALO_UM) $(DIE_HEIGHT_UM)

PLACE_INPUTS = $(RESULTS_DIR)/2_floorplan.stamp $(SDC_FILE) \
               $(addprefix flow/scripts/,libraries.tcl constraints.tcl place_global.tcl place.tcl \
                 scan_stitch.tcl)
PLACE_SETTINGS = $(PLACE_DENSITY) $(TIMING_DRIVEN) $(ROUTABILITY_DRIVEN) $(MIN_ROUTING_LAYER) \
                 $(MIN_CLOCK_ROUTING_LAYER) $(MAX_ROUTING_LAYER)

STAGE_SCRIPTS = $(addprefix flow/scripts/,libraries.tcl constraints.tcl stage_setup.tcl)

CTS_INPUTS   = $(RESULTS_DIR)/3_place.stamp $(SDC_FILE) $(SRAM_VIEWS) $(STAGE_SCRIPTS) flow/scripts/cts.tcl \
               flow/scripts/port_registers.tcl
GRT_INPUTS   = $(RESULTS_DIR)/4_cts.stamp $(SDC_FILE) $(STAGE_SCRIPTS) flow/scripts/grt.tcl
ROUTE_INPUTS = $(RESULTS_DIR)/5_1_grt.stamp $(SDC_FILE) $(STAGE_SCRIPTS) flow/scripts/route.tcl
ECO_INPUTS   = $(RESULTS_DIR)/5_route.stamp $(SDC_FILE) $(STAGE_SCRIPTS) flow/scripts/eco.tcl
FINAL_INPUTS = $(RESULTS_DIR)/6_eco.stamp $(SDC_FILE) $(STAGE_SCRIPTS) flow/scripts/finish.tcl
STAGE_SETTINGS = $(PLATFORM_DIR) $(ASAP7_VT_FLAVOURS) $(MIN_ROUTING_LAYER) \
                 $(MIN_CLOCK_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(OPENROAD_THREADS)
GDS_INPUTS   = $(RESULTS_DIR)/final.stamp $(KLAYOUT_LEFS) $(CELL_GDS)

define write_stamp
	@mkdir -p $(dir $@)
	@for file in $(1); do test -f $$file || { echo "missing input $$file"; exit 1; }; done
	@{ for file in $(1); do sha256sum < $$file; done; echo "$(2)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(RESULTS_DIR)/2_floorplan.stamp: FORCE
	$(call write_stamp,$(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS))

$(RESULTS_DIR)/3_place.stamp: $(RESULTS_DIR)/2_floorplan.stamp FORCE
	$(call write_stamp,$(PLACE_INPUTS),$(PLACE_SETTINGS))

$(RESULTS_DIR)/4_cts.stamp: $(RESULTS_DIR)/3_place.stamp FORCE
	$(call write_stamp,$(CTS_INPUTS),$(STAGE_SETTINGS))

$(RESULTS_DIR)/5_1_grt.stamp: $(RESULTS_DIR)/4_cts.stamp FORCE
	$(call write_stamp,$(GRT_INPUTS),$(STAGE_SETTINGS) $(GRT_SETUP_MARGIN_PS) $(GRT_HOLD_MARGIN_PS))

$(RESULTS_DIR)/5_route.stamp: $(RESULTS_DIR)/5_1_grt.stamp FORCE
	$(call write_stamp,$(ROUTE_INPUTS),$(STAGE_SETTINGS))

$(RESULTS_DIR)/6_eco.stamp: $(RESULTS_DIR)/5_route.stamp FORCE
	$(call write_stamp,$(ECO_INPUTS),$(STAGE_SETTINGS))

$(RESULTS_DIR)/final.stamp: $(RESULTS_DIR)/6_eco.stamp FORCE
	$(call write_stamp,$(FINAL_INPUTS),$(STAGE_SETTINGS))

$(RESULTS_DIR)/gds.stamp: $(RESULTS_DIR)/final.stamp FORCE
	$(call write_stamp,$(GDS_INPUTS),$(GDS_ALLOW_EMPTY))

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

$(RESULTS_DIR)/2_floorplan.odb: $(RESULTS_DIR)/2_floorplan.stamp
	@mkdir -p $(RESULTS_DIR)/logs
	$(OPENROAD_RUN) -log $(RESULTS_DIR)/logs/2_floorplan.log flow/scripts/floorplan.tcl

$(RESULTS_DIR)/3_place.odb: $(RESULTS_DIR)/3_place.stamp $(RESULTS_DIR)/2_floorplan.odb
	@mkdir -p $(RESULTS_DIR)/logs
	$(OPENROAD_RUN) -log $(RESULTS_DIR)/logs/3_1_global.log flow/scripts/place_global.tcl
	QT_QPA_PLATFORM=offscreen \
	$(OPENROAD_RUN) -log $(RESULTS_DIR)/logs/3_place.log flow/scripts/place.tcl

$(RESULTS_DIR)/4_cts.odb: $(RESULTS_DIR)/4_cts.stamp $(RESULTS_DIR)/3_place.odb
	$(OPENROAD_RUN) -log $(RESULTS_DIR)/logs/4_cts.log flow/scripts/cts.tcl

$(RESULTS_DIR)/5_1_grt.odb: $(RESULTS_DIR)/5_1_grt.stamp $(RESULTS_DIR)/4_cts.odb
	$(OPENROAD_RUN) -log $(RESULTS_DIR)/logs/5_1_grt.log flow/scripts/grt.tcl

$(RESULTS_DIR)/5_route.odb: $(RESULTS_DIR)/5_route.stamp $(RESULTS_DIR)/5_1_grt.odb
	$(OPENROAD_RUN) -log $(RESULTS_DIR)/logs/5_route.log flow/scripts/route.tcl

$(RESULTS_DIR)/6_eco.odb: $(RESULTS_DIR)/6_eco.stamp $(RESULTS_DIR)/5_route.odb
	$(OPENROAD_RUN) -log $(RESULTS_DIR)/logs/6_eco.log flow/scripts/eco.tcl || \
	  ECO_FULL_REROUTE=1 $(OPENROAD_RUN) -log $(RESULTS_DIR)/logs/6_eco_full.log flow/scripts/eco.tcl

$(RESULTS_DIR)/final.odb: $(RESULTS_DIR)/final.stamp $(RESULTS_DIR)/6_eco.odb
	QT_QPA_PLATFORM=offscreen \
	$(OPENROAD_RUN) -log $(RESULTS_DIR)/logs/final.log flow/scripts/finish.tcl

$(RESULTS_DIR)/final.def $(RESULTS_DIR)/final.v: $(RESULTS_DIR)/final.odb

# The technology file's LEF paths count from the DEF's folder, or the
# stream loses its vias with only a warning
$(RESULTS_DIR)/final.gds: $(RESULTS_DIR)/gds.stamp $(RESULTS_DIR)/final.def
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(RESULTS_DIR)/klayout.lyt \
	  --lef-files $(KLAYOUT_LEFS) \
	  --reference-dir $(RESULTS_DIR)
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' \
	$(KLAYOUT) -zz -rd design_name=termite_rop \
	  -rd in_def=$(RESULTS_DIR)/final.def \
	  -rd in_files="$(CELL_GDS)" \
	  -rd seal_file= \
	  -rd out_file=$@ \
	  -rd tech_file=$(RESULTS_DIR)/klayout.lyt \
	  -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py

# Feed points for the sign-off's drop analysis, from the floorplan's straps
$(RESULTS_DIR)/termite_rop.power.toml: $(RESULTS_DIR)/2_floorplan.odb scripts/power_sources.py
	$(OPENROAD_RUN) -python scripts/power_sources.py $< $@

power-sources: $(RESULTS_DIR)/termite_rop.power.toml
	cp $< signoff/termite_rop.power.toml

.PHONY: floorplan place cts grt route eco final gds check-floorplan drain-pin-order power-sources FORCE
floorplan: $(RESULTS_DIR)/2_floorplan.odb
place: $(RESULTS_DIR)/3_place.odb
cts: $(RESULTS_DIR)/4_cts.odb
grt: $(RESULTS_DIR)/5_1_grt.odb
route: $(RESULTS_DIR)/5_route.odb
eco: $(RESULTS_DIR)/6_eco.odb
final: $(RESULTS_DIR)/final.odb
gds: $(RESULTS_DIR)/final.gds

check-floorplan: $(RESULTS_DIR)/3_place.odb
	$(OPENROAD_RUN) -python scripts/check_floorplan.py $(RESULTS_DIR)/3_place.odb

drain-pin-order:
	tclsh flow/scripts/drain_pin_order.tcl > $(DRAIN_PIN_ORDER)

FORCE:
