#!/usr/bin/env bash
# ============================================================================
# run_sby.sh    Run one proof and judge its results
# ============================================================================

# Run as: run_sby.sh NAME FOLDER SBY CHECKER SECONDS LABEL
# FOLDER holds SBY and its files. The prove task must prove every
# assertion of CHECKER and the cover task must reach every cover, or the
# check fails. A lost bind or instance leaves nothing to prove, so every
# property is counted.

set -uo pipefail

name=$1
out=$2
sby_file=$3
checker=$4
seconds=$5
label=$6

fail() {
  echo "FAIL $name: $1"
  exit 1
}

# Tools
for tool in sby yosys yosys-abc yosys-smtbmc yices-smt2 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# Proof and covers
( cd "$out" && timeout -k 5 "$seconds" sby -f --prefix run "$sby_file" ) > "$out/sby.log" 2>&1
status=$?
[ "$status" -eq 124 ] && fail "timed out after $seconds s ($out/sby.log)"

for task in prove cover; do
  [ -f "$out/run_$task/status" ] || fail "$task task left no status ($out/sby.log)"
done

# Property results
( cd "$out" && sby --statusfmt csv run_prove ) > "$out/status.csv" 2> /dev/null
failed=$(awk -F, '$7 == "ASSERT" && $8 == "FAIL" { printf " %s", $6 }' "$out/status.csv")
[ -z "$failed" ] || fail "assertion fails at$failed ($out/sby.log)"

for task in prove cover; do
  read -r result _ < "$out/run_$task/status"
  [ "$result" = PASS ] || fail "$task task $result ($out/sby.log)"
done
[ "$status" -eq 0 ] || fail "sby returned $status ($out/sby.log)"

# Property counts
asserts=$(grep -c "^ *assert (" "$checker")
covers=$(grep -c "^ *cover (" "$checker")
proved=$(awk -F, '$7 == "ASSERT" && $8 == "PASS"' "$out/status.csv" | wc -l)
reached=$(awk -F, '$7 == "COVER" && $8 == "PASS"' "$out/status.csv" | wc -l)
[ "$proved" -eq "$asserts" ] || fail "$proved of $asserts assertions proved ($out/sby.log)"
[ "$reached" -eq "$covers" ] || fail "$reached of $covers covers reached ($out/sby.log)"

echo "PASS $name: $proved assertions proved, $reached covers reached ($label)"
