#!/usr/bin/env bash
# ============================================================================
# index_reset_fault.sh    Index reset proof against an unmasked compare
# ============================================================================

# The proof must fail on a copy of the comparison that judges write_buffer
# without write_enable, since the copy without the index reset shows its
# start value there after reset.

set -euo pipefail

cd "$(dirname "$0")/../.."

out=build/formal/index_reset_fault

# Broken comparison
rm -rf "$out"
mkdir -p "$out"
sed 's/assert (!write_enable_r || write_buffer_r == write_buffer_m);/assert (write_buffer_r == write_buffer_m);/' \
  tests/formal/index_reset.sv > "$out/index_reset.sv"
if cmp -s tests/formal/index_reset.sv "$out/index_reset.sv"; then
  echo "FAIL index_reset_fault: fault not planted"
  exit 1
fi

# Check with the copy
result=$(tests/formal/run_index_reset.sh rtl "$out/run" "$out/index_reset.sv" || true)
echo "$result"
if ! grep -q "^FAIL index_reset: assertion fails at .*index_reset.sv" <<< "$result"; then
  echo "FAIL index_reset_fault: the proof did not fail on an assertion"
  exit 1
fi
echo "PASS index_reset_fault: the proof fails when write_buffer is judged without write_enable"
