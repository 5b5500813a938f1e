#!/usr/bin/env bash
# ============================================================================
# check_latency.sh    Quad latency to the tile-buffer write in RTL
# ============================================================================

# Usage: scripts/check_latency.sh [RTL_DIR [OUT_DIR]]
#
# Runs scripts/latency_tb.sv in Icarus on the files of design.json, with
# rtl/ replaced by RTL_DIR. The limit is the specification's 14 cycles.

set -uo pipefail
cd "$(dirname "$0")/.."

rtl_dir=${1:-rtl}
out=${2:-build/checks/latency}
platform_dir=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
gate_model=$platform_dir/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
logic_model=$platform_dir/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

fail() {
  echo "check_latency: FAIL $*"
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

timeout 300 iverilog -g2012 -o "$out/latency.vvp" -s latency_tb \
  $sources views/sram_1r1w_128x64.v "$gate_model" "$logic_model" scripts/latency_tb.sv > "$out/compile.log" 2>&1 \
  || fail "Icarus could not compile, see $out/compile.log"

timeout 300 vvp -n "$out/latency.vvp" > "$out/simulation.log" 2>&1 \
  || fail "the simulation did not finish, see $out/simulation.log"

grep -E '^LATENCY (opaque|merged)' "$out/simulation.log"
verdict=$(grep -E '^LATENCY (PASS|FAIL)' "$out/simulation.log" | tail -1)
case $verdict in
  "LATENCY PASS "*)
    echo "check_latency: PASS ${verdict#LATENCY PASS } from acceptance to the tile-buffer write, limit 14"
    ;;
  "LATENCY FAIL "*)
    fail "${verdict#LATENCY FAIL }, limit 14, see $out/simulation.log"
    ;;
  *)
    fail "no verdict in $out/simulation.log"
    ;;
esac
