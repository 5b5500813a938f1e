#!/usr/bin/env bash
# ============================================================================
# run_lanes.sh    Testbench runs at LANES 2 and 3
# ============================================================================

# The sign-off bench may not override parameters, so this test builds a
# copy of the bench whose dut instance sets LANES, and runs it with
# +lanes=N, which holds the hazard run's acceptance windows to LANES/4 of
# one quad a cycle.

set -euo pipefail

cd "$(dirname "$0")/.."

out=build/lanes
mkdir -p "$out"

cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
       $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
runs=("+test=random +seed=1" "+test=random +seed=2" "+test=extremes" "+test=revisit" "+test=errors" "+test=hazard")
failed=0
passed=0

for lanes in 2 3; do
  bench=$out/termite_rop_tb_lanes$lanes.sv
  sed "s/^\(\s*\)termite_rop\s\+dut\s*(/\1termite_rop #(.LANES($lanes)) dut (/" tb/termite_rop_tb.sv > "$bench"
  grep -q "LANES($lanes)" "$bench" || { echo "lanes $lanes: dut instance not found in the bench"; exit 1; }

  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --timescale 1ns/1ps --top-module termite_rop_tb --Mdir "$out/obj$lanes" -o bench \
    -Itb $rtl views/sram_1r1w_128x64.v $cells tb/fabric_model.sv "$bench" \
    > "$out/build$lanes.log" 2>&1 || { echo "lanes $lanes: build failed, see $out/build$lanes.log"; exit 1; }

  for run in "${runs[@]}"; do
    log="$out/lanes$lanes.${run//[ +=]/_}.log"
    if timeout 120 "$out/obj$lanes/bench" $run +lanes=$lanes +period_ns=0.938 > "$log" 2>&1 && grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
      echo "PASS lanes=$lanes $run"
      passed=$((passed + 1))
    else
      echo "FAIL lanes=$lanes $run ($log)"
      failed=$((failed + 1))
    fi
  done
done

echo "lanes: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
