# ==============================================================================
# checks.mk    The project's own checks beside sign-off
# ==============================================================================

# Each check prints one PASS or FAIL line with its figure and fails when it
# cannot run. The database checks take the placed database until the routed
# one exists; the drain models take extracted parasitics when both SPEF
# files are given.
CHECK_DB      ?= build/termite_rop/3_place.odb
CHECK_CHAINS  ?= $(dir $(CHECK_DB))scan_chains.txt
CHECK_SPEF_SS ?=
CHECK_SPEF_FF ?=
CHECK_OUT     ?= build/checks
CHECK_HANDOFF ?= build/handoff
CHECK_RTL     ?= rtl

OWN_CHECKS := check-scan check-reset-x check-latency check-netlist check-drain-models

.PHONY: own-checks own-checks-faults $(OWN_CHECKS)

check-scan:
	scripts/check_scan_shift.sh $(CHECK_DB) $(CHECK_CHAINS) $(CHECK_OUT)/scan

check-reset-x:
	scripts/check_reset_x.sh $(CHECK_RTL) $(CHECK_OUT)/reset_x

check-latency:
	scripts/check_latency.sh $(CHECK_RTL) $(CHECK_OUT)/latency

check-netlist:
	openroad -exit -no_init -threads 2 -python scripts/check_netlist.py $(CHECK_DB)

check-drain-models:
	scripts/check_drain_models.sh $(CHECK_DB) $(CHECK_OUT)/drain_models $(CHECK_SPEF_SS) $(CHECK_SPEF_FF)

# Every check runs, one after the other, and the summary counts the failures
own-checks:
	@failed=0; \
	for target in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f scripts/checks.mk $$target || failed=$$((failed + 1)); \
	done; \
	echo "own-checks: $$failed of $(words $(OWN_CHECKS)) checks failed"; \
	[ $$failed -eq 0 ]

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

# Each check must fail on its bad input, so this target passes only when
# every one of them does. The hand-off faults start from the views that
# make handoff wrote.
FAULTS := $(CHECK_OUT)/faults

own-checks-faults:
	@mkdir -p $(FAULTS)
	tests/faults/reset_x_fault.sh
	tests/faults/latency_fault.sh
	tests/faults/gate_duty_fault.sh
	openroad -exit -no_init -threads 2 -python tests/faults/netlist_fault.py \
	  $(CHECK_DB) $(FAULTS)/netlist_fault.odb
	! openroad -exit -no_init -threads 2 -python scripts/check_netlist.py $(FAULTS)/netlist_fault.odb
	openroad -exit -no_init -threads 2 -python tests/faults/drain_model_fault.py \
	  $(CHECK_DB) $(FAULTS)/drain_model_fault.odb
	! scripts/check_drain_models.sh $(FAULTS)/drain_model_fault.odb $(FAULTS)/drain_models
	! DRAIN_INSERTION_PS=0 scripts/check_drain_models.sh $(CHECK_DB) $(FAULTS)/drain_insertion \
	  $(CHECK_SPEF_SS) $(CHECK_SPEF_FF)
	openroad -exit -no_init -threads 2 -python tests/faults/scan_chain_fault.py \
	  $(CHECK_DB) $(CHECK_CHAINS) $(FAULTS)/scan_chain_fault.odb
	! scripts/check_scan_shift.sh $(FAULTS)/scan_chain_fault.odb $(CHECK_CHAINS) $(FAULTS)/scan
	tests/faults/handoff_sdc_fault.sh $(CHECK_HANDOFF) $(FAULTS)/handoff_sdc
	python3 tests/faults/lef_fault.py $(CHECK_HANDOFF)/termite_rop.lef $(FAULTS)/lef
	tests/faults/lef_compare_fault.sh $(CHECK_HANDOFF)/termite_rop.lef $(FAULTS)/lef_compare
