#!/usr/bin/env bash
# ============================================================================
# run_load_capture.sh    Formal proof of the held load fields
# ============================================================================

# The proof binds load_capture.sv into the given tile_control without
# editing it. tests/formal/run_sby.sh runs it and judges the results.

set -uo pipefail

cd "$(dirname "$0")/../.."

rtl=${1:-rtl}
out=${2:-build/formal/load_capture}

fail() {
  echo "FAIL load_capture: $1"
  exit 1
}

# Sources
for file in termite_rop_pkg.sv clock_gate.sv tile_control.sv; do
  [ -f "$rtl/$file" ] || fail "$rtl/$file not found"
done

# Work folder
rm -rf "$out"
mkdir -p "$out"
ln -s "$(cd "$rtl" && pwd)" "$out/rtl"
cp tests/formal/load_capture.sby tests/formal/load_capture.sv tests/formal/icg_model.sv "$out/"

# Proof, covers and their judgement
exec tests/formal/run_sby.sh load_capture "$out" load_capture.sby tests/formal/load_capture.sv 900 "$rtl"
