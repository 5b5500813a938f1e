#!/usr/bin/env bash
# ============================================================================
# check_reset_x.sh    Four-state reset simulation of the RTL in Icarus
# ============================================================================

# Usage: scripts/check_reset_x.sh [RTL_DIR [OUT_DIR]]
#
# Compiles the files of design.json, with rtl/ replaced by RTL_DIR, the SRAM
# model and the kit's clock-gate model, and runs scripts/reset_x_tb.sv.
# Control outputs: quad_ready, fab_arvalid, fab_arlen, fab_arsize,
# fab_arburst, fab_rready, drain_valid, drain_last, axil_awready,
# axil_wready, axil_bvalid, axil_bresp, axil_arready, axil_rvalid,
# axil_rresp and scan_out.

set -uo pipefail
cd "$(dirname "$0")/.."

rtl_dir=${1:-rtl}
out=${2:-build/checks/reset_x}
platform_dir=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
gate_model=$platform_dir/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
logic_model=$platform_dir/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

fail() {
  echo "check_reset_x: FAIL $*"
  exit 1
}

for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
for file in design.json views/sram_1r1w_128x64.v "$gate_model" "$logic_model"; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$out"

sources=$(python3 -c '
import json, sys
for path in json.load(open("design.json"))["files"]:
    print(sys.argv[1] + path[len("rtl"):] if path.startswith("rtl/") else path)
' "$rtl_dir") || fail "cannot read the file list of design.json"
for file in $sources; do
  [ -f "$file" ] || fail "missing $file"
done

# Icarus prints a "sorry" for each constant select in an always_* block and
# for the timing paths of the kit model. Neither affects a zero-delay run.
timeout 300 iverilog -g2012 -o "$out/reset_x.vvp" -s reset_x_tb \
  $sources views/sram_1r1w_128x64.v "$gate_model" "$logic_model" scripts/reset_x_tb.sv > "$out/compile.log" 2>&1 \
  || fail "Icarus could not compile, see $out/compile.log"

timeout 300 vvp -n "$out/reset_x.vvp" > "$out/simulation.log" 2>&1 \
  || fail "the simulation did not finish, see $out/simulation.log"

grep '^RESETX FAIL' "$out/simulation.log" | head -20
verdict=$(grep -E '^RESETX (PASS|FAIL) [0-9]+ ' "$out/simulation.log" | tail -1)
case $verdict in
  "RESETX PASS "*)
    samples=$(echo "$verdict" | awk '{print $3}')
    echo "check_reset_x: PASS no control output X or Z in $samples core_clk cycles after reset," \
         "handshake outputs low from A3 to R3 in each of 4 reset pulses"
    ;;
  "RESETX FAIL "*)
    fail "${verdict#RESETX FAIL }, see $out/simulation.log"
    ;;
  *)
    fail "no verdict in $out/simulation.log"
    ;;
esac
