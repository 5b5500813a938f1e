# ==============================================================================
# eco.mk    Functional ECO on a routed release database
# ==============================================================================

# An ECO copies the release sources, applies its patches to the copy,
# synthesises it with the release settings and patches the difference into
# the routed release database (eco/eco.tcl), which is then repaired in
# rounds and routed incrementally. Release 1.1 was built this way on the
# release 1.0 database; its patches and sign-off configuration are in the
# release 1.1 commit. A new ECO names itself and its patches:
#
#   make eco-gds ECO_NAME=NAME ECO_PATCHES='eco/NAME/rtl.patch ...'
#   make signoff-eco ECO_NAME=NAME ECO_CONFIG=signoff/NAME.toml
#
# The targets stop with a message while no ECO is named.

ECO_NAME    ?=
ECO_PATCHES ?=
ECO_CONFIG  ?=
ECO_DIR     ?= $(BUILD)/eco/$(ECO_NAME)
ECO_SOURCE  := $(ECO_DIR)/source
ECO_SIGNOFF_OUT := $(BUILD)/signoff/eco_$(ECO_NAME)

eco-named:
	@if [ -z '$(ECO_NAME)' ] || [ -z '$(ECO_PATCHES)' ]; then \
	  echo "eco: name the ECO and its patches (ECO_NAME=..., ECO_PATCHES=...)"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

# The release sources are copied and patched, so rtl/, tb/ and model/ keep
# building the release. The copy is made again when a patch or a release
# source changes.
ECO_COPIED = rtl tb model constraints views flow/config.mk design.json

$(ECO_DIR)/source.stamp: FORCE | eco-named
	@mkdir -p $(ECO_DIR)
	@hash=$$( { find $(ECO_COPIED) -type f | sort | xargs sha256sum; sha256sum $(ECO_PATCHES); } | sha256sum ); \
	if [ "$$(cat $@ 2>/dev/null)" != "$$hash" ]; then \
	  rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)/flow && \
	  cp -r rtl tb model constraints views design.json $(ECO_SOURCE)/ && \
	  cp flow/config.mk $(ECO_SOURCE)/flow/ && \
	  for patch in $(ECO_PATCHES); do patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done && \
	  echo "$$hash" > $@; \
	fi

eco-source: $(ECO_DIR)/source.stamp

# ------------------------------------------------------------------------------
# Synthesis with the release settings
# ------------------------------------------------------------------------------

ECO_ORFS_WORK    := $(CURDIR)/$(ECO_DIR)/orfs
ECO_ORFS_RESULTS := $(ECO_ORFS_WORK)/results/asap7/termite_rop/base
ECO_NETLIST      := $(ECO_DIR)/1_synth.v

$(ECO_DIR)/1_synth.stamp: $(ECO_DIR)/source.stamp FORCE
	@hash=$$( { cat $(ECO_DIR)/source.stamp; echo '$(SYNTH_DONT_USE)'; yosys -V; openroad -version; } | sha256sum ); \
	if [ "$$(cat $@ 2>/dev/null)" != "$$hash" ] || [ ! -f $(ECO_NETLIST) ]; then \
	  $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(ECO_SOURCE)/flow/config.mk \
	    WORK_HOME=$(ECO_ORFS_WORK) NUM_CORES=4 DONT_USE_CELLS='$(SYNTH_DONT_USE)' clean_synth synth && \
	  cp $(ECO_ORFS_RESULTS)/1_2_yosys.v $(ECO_NETLIST) && \
	  echo "$$hash" > $@; \
	fi

eco-synth: $(ECO_DIR)/1_synth.stamp

# ------------------------------------------------------------------------------
# Patch, repair and route on the routed release database
# ------------------------------------------------------------------------------

$(ECO_DIR)/patch/patch.tcl: $(ECO_DIR)/1_synth.stamp $(SYNTH_STAMP) eco/netlist_patch.py
	$(PYTHON) eco/netlist_patch.py $(SYNTH_NETLIST) $(ECO_NETLIST) \
	  $(PLATFORM_DIR)/lib/NLDM $(ECO_DIR)/patch

ECO_ROUTE_INPUTS = $(ECO_DIR)/patch/patch.tcl $(RESULTS_DIR)/final.stamp $(SDC_FILE) $(STAGE_SCRIPTS) \
                   eco/eco.tcl eco/apply.tcl

$(ECO_DIR)/6_eco.stamp: $(ECO_DIR)/patch/patch.tcl $(RESULTS_DIR)/final.stamp FORCE
	$(call write_stamp,$(ECO_ROUTE_INPUTS),$(STAGE_SETTINGS))

$(ECO_DIR)/6_eco.odb: $(ECO_DIR)/6_eco.stamp $(RESULTS_DIR)/final.odb
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	ECO_DIR=$(ECO_DIR) \
	$(OPENROAD_RUN) -log $(ECO_DIR)/logs/7_eco.log eco/eco.tcl

# Fill, final database, DEF, netlist and extraction, as for the release
$(ECO_DIR)/final.odb: $(ECO_DIR)/6_eco.odb
	QT_QPA_PLATFORM=offscreen RESULTS_DIR=$(ECO_DIR) \
	$(OPENROAD_RUN) -log $(ECO_DIR)/logs/final.log flow/scripts/finish.tcl

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(ECO_DIR)/klayout.lyt \
	  --lef-files $(KLAYOUT_LEFS) \
	  --reference-dir $(ECO_DIR)
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' \
	$(KLAYOUT) -zz -rd design_name=termite_rop \
	  -rd in_def=$(ECO_DIR)/final.def \
	  -rd in_files="$(CELL_GDS)" \
	  -rd seal_file= \
	  -rd out_file=$@ \
	  -rd tech_file=$(ECO_DIR)/klayout.lyt \
	  -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py

.PHONY: eco-named eco-source eco-synth eco-route eco-gds
eco-route: $(ECO_DIR)/6_eco.odb
eco-gds: $(ECO_DIR)/final.gds

# The frozen table's exceptions, from the patch record
$(ECO_DIR)/$(ECO_NAME).frozen.toml: $(ECO_DIR)/6_eco.odb eco/frozen.py
	$(PYTHON) eco/frozen.py $(ECO_DIR)/reports/7_1_patch.txt $(RESULTS_DIR)/final.odb $@

.PHONY: eco-frozen
eco-frozen: $(ECO_DIR)/$(ECO_NAME).frozen.toml

# Placement picture with the ECO's cells marked
$(ECO_DIR)/final_eco_cells.png: $(ECO_DIR)/final.odb eco/picture.py
	$(PYTHON) eco/picture.py $(ECO_DIR)/final.def $(ECO_DIR)/new_cells.txt $@

.PHONY: eco-picture
eco-picture: $(ECO_DIR)/final_eco_cells.png

# The ECO's sign-off and the own checks on its database
.PHONY: signoff-eco
signoff-eco: eco-gds eco-frozen eco-picture
	@if [ -z '$(ECO_CONFIG)' ]; then echo "eco: name the sign-off configuration (ECO_CONFIG=...)"; exit 1; fi
	@status=0; \
	signoff run $(ECO_CONFIG) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks CHECK_DB=$(ECO_DIR)/final.odb CHECK_OUT=$(BUILD)/checks_$(ECO_NAME) \
	  CHECK_RTL=$(ECO_SOURCE)/rtl \
	  CHECK_SPEF_SS=$(ECO_DIR)/final.spef CHECK_SPEF_FF=$(ECO_DIR)/final.spef || status=1; \
	exit $$status
