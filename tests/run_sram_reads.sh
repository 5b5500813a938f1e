#!/usr/bin/env bash
# ============================================================================
# run_sram_reads.sh    Tile buffer SRAM read check on every run
# ============================================================================

# Runs the testbench inside tests/sram_read_check_tb.sv, which checks each
# SRAM read port against the destination and drain reads, on every run of
# design.json. The check must then fail on a copy of the RTL whose SRAM
# wrapper holds the read port enabled.

set -euo pipefail

cd "$(dirname "$0")/.."

out=${1:-build/sram_reads}
mkdir -p "$out"

# Kit cells that the RTL instantiates
cells=$(ls "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_{SEQ,SIMPLE}_RVT_TT_*.v)
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')

build() {
  local name=$1
  shift
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --timescale 1ns/1ps --top-module sram_read_check_tb --Mdir "$out/obj_$name" -o bench \
    -Itb "$@" views/sram_1r1w_128x64.v $cells tb/fabric_model.sv tb/termite_rop_tb.sv tests/sram_read_check_tb.sv \
    > "$out/build_$name.log" 2>&1 || { echo "$name: build failed, see $out/build_$name.log"; exit 1; }
}

passes() {
  local log=$1
  grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"
}

# Real RTL
build rtl $rtl
failed=0
for run in "${runs[@]}"; do
  log="$out/rtl.${run//[ +=]/_}.log"
  if timeout 120 "$out/obj_rtl/bench" $run +period_ns=0.938 > "$log" 2>&1 && passes "$log"; then
    echo "PASS $run: $(grep "SRAM reads checked" "$log")"
  else
    echo "FAIL $run ($log)"
    failed=$((failed + 1))
  fi
done

# Read port held enabled
sed 's/\.csb1   (!read_enable)/.csb1   (1'"'"'b0)/' rtl/tile_sram.sv > "$out/tile_sram_read_held.sv"
cmp -s rtl/tile_sram.sv "$out/tile_sram_read_held.sv" && { echo "fault not planted"; exit 1; }
build fault ${rtl/rtl\/tile_sram.sv/$out/tile_sram_read_held.sv}

log="$out/fault.log"
if timeout 120 "$out/obj_fault/bench" +test=revisit +period_ns=0.938 > "$log" 2>&1 && passes "$log"; then
  echo "FAIL the check passed an SRAM read port held enabled"
  failed=$((failed + 1))
elif grep -q "with no destination or drain read due" "$log"; then
  echo "PASS read port held enabled fails: $(grep -m1 "BENCH FAIL" "$log")"
else
  echo "FAIL the faulty RTL failed for another reason ($log)"
  failed=$((failed + 1))
fi

echo "SRAM read check: $((${#runs[@]} + 1 - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
