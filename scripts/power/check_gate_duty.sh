#!/usr/bin/env bash
# ============================================================================
# check_gate_duty.sh    Clock gates open no more than recorded
# ============================================================================

# Usage: scripts/power/check_gate_duty.sh [RTL_DIR [OUT_DIR]]
#
# A gate held open changes no port, so neither the bench nor the mutants
# see it. The workload runs on the RTL in Verilator with a value trace, and
# scripts/power/gate_duty.py holds every gate's open share in the power
# window to tests/cases/gate_duty.tsv.

set -uo pipefail
cd "$(dirname "$0")/../.."

rtl_dir=${1:-rtl}
out=${2:-build/checks/gate_duty}
platform_dir=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}

fail() {
  echo "check_gate_duty: FAIL $*"
  exit 1
}

for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
mkdir -p "$out"

sources=$(python3 -c '
import json, sys
for path in json.load(open("design.json"))["files"]:
    print(sys.argv[1] + path[len("rtl"):] if path.startswith("rtl/") else path)
' "$rtl_dir") || fail "cannot read the file list of design.json"

timeout 900 verilator --binary --timing --trace -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module duty_tb -Mdir "$out/obj" -o duty \
  $sources views/sram_1r1w_128x64.v "$platform_dir/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  "$platform_dir/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
  tb/*.sv scripts/power/duty_tb.sv > "$out/build.log" 2>&1 \
  || fail "Verilator could not build the bench, see $out/build.log"

timeout 900 "$out/obj/duty" +test=workload +trace="$out/duty.vcd" > "$out/simulation.log" 2>&1 \
  || fail "the simulation did not finish, see $out/simulation.log"
grep -q '^BENCH PASS' "$out/simulation.log" || fail "the bench did not pass, see $out/simulation.log"

start=$(sed -n 's/^FIGURE workload_start_ns \([0-9]*\)$/\1/p' "$out/simulation.log")
end=$(sed -n 's/^FIGURE workload_end_ns \([0-9]*\)$/\1/p' "$out/simulation.log")
[ -n "$start" ] && [ -n "$end" ] || fail "no workload window in $out/simulation.log"

python3 scripts/power/gate_duty.py "$out/duty.vcd" "$start" "$end" tests/cases/gate_duty.tsv
