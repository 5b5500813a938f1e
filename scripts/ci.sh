#!/usr/bin/env bash
# ============================================================================
# ci.sh    Landing checks: function, flow to placement, early sign-off
# ============================================================================

# Two branches run side by side: the RTL checks (4 cores) and the flow
# through placement (8 cores). Every step is counted, and the last line
# gives the totals.

set -uo pipefail

cd "$(dirname "$0")/.."

log=build/ci
mkdir -p "$log"
results=$log/results.txt
: > "$results"

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$log/$name.log" 2>&1; then
    echo "PASS $name $((SECONDS - start)) s" | tee -a "$results"
  else
    echo "FAIL $name $((SECONDS - start)) s, see $log/$name.log" | tee -a "$results"
    tail -20 "$log/$name.log"
    return 1
  fi
}

# A check written here must fail on a bad input
expect_failure() {
  ! "$@"
}

function_branch() {
  step model_unit python3 model/test_model.py
  step documents bash -c 'for file in doc/*.rst runs/*.rst tests/cases/README.rst; do python3 -m docutils --halt=2 "$file" /dev/null || exit 1; done'
  step signoff_function signoff run signoff/termite_rop.toml --only lock,design,bench,coverage,mutants \
       --out build/signoff/ci_function -j 4
  step load_capture_proof tests/formal/run_load_capture.sh
  step load_capture_proof_fails_on_bad_input tests/formal/load_capture_fault.sh
  step index_reset_proof tests/formal/run_index_reset.sh
  step index_reset_proof_fails_on_bad_input tests/formal/index_reset_fault.sh
  step gate_duty scripts/power/check_gate_duty.sh
  step gate_duty_fails_on_bad_input tests/faults/gate_duty_fault.sh
  step lanes_2_and_3 tests/run_lanes.sh
  step sram_reads tests/run_sram_reads.sh
  step reset_x make -f scripts/checks.mk check-reset-x
  step latency make -f scripts/checks.mk check-latency
}

# The landing flow places without timing-driven iterations, in a folder of
# its own, from the netlist that synthesis writes.
placed=build/ci_flow
placed_flow="RESULTS_DIR=$placed NETLIST=build/termite_rop/1_synth.v TIMING_DRIVEN=0"

flow_branch() {
  step synthesis make synth || return 0
  step placement make -f flow/pnr.mk place $placed_flow || return 0
  step floorplan_check make -f flow/pnr.mk check-floorplan $placed_flow
  step floorplan_check_fails_on_bad_input bash -c "
    openroad -python -exit scripts/check_floorplan_fault.py $placed/3_place.odb build/ci/notch_fault.odb &&
    ! openroad -exit -no_init -threads 4 -python scripts/check_floorplan.py build/ci/notch_fault.odb"
  step constraints_check_fails_on_bad_input tests/check_constraints_fault.sh $placed/3_place.odb
  step scan_enable_timed_in_shift tests/check_scan_enable_timing.sh $placed/3_place.odb
  step flow_stops_on_bad_input tests/flow_stops_fault.sh build/termite_rop/1_synth.v
  step netlist_fanout_and_vt make -f scripts/checks.mk check-netlist CHECK_DB=$placed/3_place.odb
  step scan_shift make -f scripts/checks.mk check-scan CHECK_DB=$placed/3_place.odb
  step signoff_early signoff run signoff/termite_rop.toml --early $placed/3_place.odb \
       --out build/signoff/ci_early -j 4
}

function_branch &
function_pid=$!
flow_branch &
flow_pid=$!
wait $function_pid
wait $flow_pid

passed=$(grep -c '^PASS' "$results")
failed=$(grep -c '^FAIL' "$results")
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
