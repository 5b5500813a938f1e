#!/usr/bin/env bash
# ============================================================================
# check_drain_models.sh    Drain link timing models at SS and FF
# ============================================================================

# Usage: scripts/check_drain_models.sh [DB [OUT_DIR [SPEF_SS SPEF_FF]]]
#
# Writes the block's Liberty model at each corner in a session of its own,
# from the functional SDC without its set_driving_cell line, and checks the
# drain_* arcs against the link's budget (scripts/drain_model_result.py),
# counted from the mean core_clk arrival at the registers that the same
# session measures. Without SPEF files the parasitics are estimated from
# placement. Each model must then read back into OpenSTA with no message.
#
# DRAIN_INSERTION_PS replaces the measured insertion. Only the bad-input
# target of scripts/checks.mk sets it.

set -uo pipefail
cd "$(dirname "$0")/.."

database=${1:-build/termite_rop/3_place.odb}
out=${2:-build/checks/drain_models}
spef_ss=${3:-}
spef_ff=${4:-}
limits=signoff/termite_rop.limits.toml
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
export ASAP7_VT_FLAVOURS=${ASAP7_VT_FLAVOURS:-R L SL}
export VIEWS_DIR=${VIEWS_DIR:-views}

fail() {
  echo "check_drain_models: FAIL $*"
  exit 1
}

for tool in openroad sta python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
for file in "$database" "$limits" constraints/termite_rop.sdc $spef_ss $spef_ff; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$out"

# write_timing_model counts the driving cell of the clock port into every
# arc, so the views are written from a copy without it.
{
  echo "# Written by scripts/check_drain_models.sh: constraints/termite_rop.sdc without set_driving_cell"
  grep -v '^set_driving_cell ' constraints/termite_rop.sdc
} > "$out/views.sdc"
removed=$(( $(wc -l < constraints/termite_rop.sdc) + 1 - $(wc -l < "$out/views.sdc") ))
[ "$removed" -eq 1 ] || fail "expected one set_driving_cell line in the SDC, found $removed"

status=0
for corner in ss ff; do
  spef=$spef_ss
  [ "$corner" = ff ] && spef=$spef_ff
  rm -f "$out/termite_rop_$corner.lib"
  if ! CHECK_DB=$database CHECK_CORNER=$corner CHECK_SDC=$out/views.sdc CHECK_SPEF=$spef \
       CHECK_MODEL=$out/termite_rop_$corner.lib \
       timeout 900 openroad -exit -no_init -threads 4 scripts/drain_models.tcl > "$out/$corner.log" 2>&1 \
     || [ ! -s "$out/termite_rop_$corner.lib" ]; then
    fail "no $corner model written, see $out/$corner.log"
  fi

  # Insertion and constant ports, as the session measured them
  measured=$(sed -n "s/^drain_models: $corner core_clk insertion \([0-9.]*\) ps, .*/\1/p" "$out/$corner.log")
  [[ "$measured" =~ ^[0-9]+\.[0-9]+$ ]] || fail "no core_clk insertion measured at $corner, see $out/$corner.log"
  grep "^drain_models: $corner core_clk insertion" "$out/$corner.log"
  constant_line=$(grep "^drain_models: $corner constant ports:" "$out/$corner.log") \
    || fail "no constant ports listed at $corner, see $out/$corner.log"
  read -r -a constants <<< "${constant_line#*:*:}"
  insertion=$measured
  if [ -n "${DRAIN_INSERTION_PS:-}" ]; then
    insertion=$DRAIN_INSERTION_PS
    echo "check_drain_models: $corner insertion forced to $insertion ps by DRAIN_INSERTION_PS"
  fi
  python3 scripts/drain_model_result.py "$limits" "$out/termite_rop_$corner.lib" "$corner" \
    "$insertion" "${constants[@]}" || status=1

  # Read-back into OpenSTA, where any message fails
  readback=$(printf 'read_liberty %s\nputs "read back [get_full_name [get_lib_cells termite_rop_%s/termite_rop]]"\n' \
    "$out/termite_rop_$corner.lib" "$corner" | timeout 300 sta -no_init -no_splash 2>&1)
  echo "$readback" > "$out/readback_$corner.log"
  if [ "$readback" = "read back termite_rop_$corner/termite_rop" ]; then
    echo "check_drain_models: PASS $corner model reads back into OpenSTA with no message"
  else
    echo "check_drain_models: FAIL $corner model read-back, see $out/readback_$corner.log"
    status=1
  fi
done
exit $status
