#!/usr/bin/env bash
# ============================================================================
# load_capture_fault.sh    Load capture proof against a broken slot select
# ============================================================================

# The proof must fail on a copy of the RTL whose tile_control always takes
# the load's tile from the current slot. A load that starts while another
# session renders then reads that session's tile, and the tile changes when
# the session closes.

set -euo pipefail

cd "$(dirname "$0")/../.."

rtl=${1:-rtl}
out=build/formal/load_capture_fault

# Broken copy
rm -rf "$out"
mkdir -p "$out"
cp -r "$rtl" "$out/rtl"
sed -i 's/^\(\s*assign load_slot\s*=\).*$/\1 current_slot;/' "$out/rtl/tile_control.sv"
if cmp -s "$rtl/tile_control.sv" "$out/rtl/tile_control.sv"; then
  echo "FAIL load_capture_fault: fault not planted"
  exit 1
fi

# Check on the copy
result=$(tests/formal/run_load_capture.sh "$out/rtl" "$out/run" || true)
echo "$result"
if ! grep -q "^FAIL load_capture: assertion fails at .*load_capture.sv" <<< "$result"; then
  echo "FAIL load_capture_fault: the proof did not fail on an assertion"
  exit 1
fi
echo "PASS load_capture_fault: the proof fails on the broken slot select"
