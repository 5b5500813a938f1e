#!/usr/bin/env bash
# ============================================================================
# bank_duty.sh    Load duty of every register bank on the workload
# ============================================================================

# Usage: scripts/power/bank_duty.sh NETLIST OUT_DIR [RTL_DIR [TEST [FROM_NS TO_NS]]]
#
# Runs the bench's workload (or TEST) on the RTL in Verilator with a value
# trace of the design, then scripts/power/bank_duty.py counts, for each
# register bank of NETLIST (a synthesised or final netlist whose flops keep
# their RTL names), the cycles of its clock in which it takes a new value,
# and whether its flops are behind a clock gate. FROM_NS and TO_NS limit the
# count to the power check's window.

set -uo pipefail
cd "$(dirname "$0")/../.."

netlist=${1:?netlist}
out=${2:?output folder}
rtl_dir=${3:-rtl}
test=${4:-workload}
window=()
[ $# -ge 6 ] && window=("$5" "$6")
platform_dir=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}

fail() {
  echo "bank_duty: FAIL $*"
  exit 1
}

for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -f "$netlist" ] || fail "missing $netlist"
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

timeout 900 "$out/obj/duty" +test="$test" +trace="$out/duty.vcd" > "$out/simulation.log" 2>&1 \
  || fail "the simulation did not finish, see $out/simulation.log"
grep -q '^BENCH PASS' "$out/simulation.log" || fail "the bench did not pass, see $out/simulation.log"

python3 scripts/power/bank_duty.py "$out/duty.vcd" "$netlist" "$platform_dir" "$out/bank_duty.tsv" "${window[@]}" \
  || fail "bank_duty.py failed"
