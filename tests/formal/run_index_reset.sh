#!/usr/bin/env bash
# ============================================================================
# run_index_reset.sh    Formal proof of the unused index reset
# ============================================================================

# Builds a copy of hazard_tracker whose entry_buffer has no reset, the
# mutant that survives sign-off's mutants check, and proves that it and the
# release tracker agree at every output where that output is used.
# tests/formal/run_sby.sh runs the proof and judges the results.

set -uo pipefail

cd "$(dirname "$0")/../.."

rtl=${1:-rtl}
out=${2:-build/formal/index_reset}
checker=${3:-tests/formal/index_reset.sv}

fail() {
  echo "FAIL index_reset: $1"
  exit 1
}

# Sources
[ -f "$rtl/hazard_tracker.sv" ] || fail "$rtl/hazard_tracker.sv not found"
[ -f "$checker" ] || fail "$checker not found"

# Work folder
rm -rf "$out"
mkdir -p "$out"
cp "$rtl/hazard_tracker.sv" tests/formal/index_reset.sby "$out/"
cp "$checker" "$out/index_reset.sv"

# Copy without the index reset
mutant="$out/hazard_tracker_no_index_reset.sv"
sed -e "/^ *entry_buffer <= '0;$/d" \
    -e 's/^module hazard_tracker #(/module hazard_tracker_no_index_reset #(/' \
    "$rtl/hazard_tracker.sv" > "$mutant"
removed=$(diff "$rtl/hazard_tracker.sv" "$mutant" | grep -c "^< *entry_buffer <= '0;$")
renamed=$(grep -c "^module hazard_tracker_no_index_reset #(" "$mutant")
[ "$removed" -eq 1 ] || fail "$removed index resets removed, 1 expected"
[ "$renamed" -eq 1 ] || fail "module not renamed in the copy"

# Proof, covers and their judgement
exec tests/formal/run_sby.sh index_reset "$out" index_reset.sby "$checker" 120 "$rtl"
