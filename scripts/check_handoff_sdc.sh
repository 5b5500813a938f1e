#!/usr/bin/env bash
# ============================================================================
# check_handoff_sdc.sh    Hand-off SDCs timed against the project SDC
# ============================================================================

# Usage: scripts/check_handoff_sdc.sh NETLIST SPEF_SS SPEF_FF SDC_DIR [OUT_DIR]
#
# Each termite_rop_MODE_CORNER.sdc in SDC_DIR and the project SDC in the
# same mode time the netlist side by side, and the worst setup and hold
# slack and every port's slack must agree within 1 ps. CHECK_MODES and
# CHECK_CORNERS narrow the runs.

set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-}
spef_ss=${2:-}
spef_ff=${3:-}
sdc_dir=${4:-}
out=${5:-build/checks/handoff_sdc}
modes=${CHECK_MODES:-func shift}
corners=${CHECK_CORNERS:-ss ff}
tolerance_ps=1.0
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
export ASAP7_VT_FLAVOURS=${ASAP7_VT_FLAVOURS:-R L SL}
export VIEWS_DIR=${VIEWS_DIR:-views}

fail() {
  echo "check_handoff_sdc: FAIL $*"
  exit 1
}

for tool in openroad awk timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -n "$sdc_dir" ] || fail "usage: $0 NETLIST SPEF_SS SPEF_FF SDC_DIR [OUT_DIR]"
for file in "$netlist" "$spef_ss" "$spef_ff" constraints/termite_rop.sdc; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$out"

# One session, run in the background; its log and table go to OUT_DIR
time_sdc() {
  local mode=$1 corner=$2 spef=$3 sdc=$4 name=$5
  CHECK_NETLIST=$netlist CHECK_SPEF=$spef CHECK_CORNER=$corner CHECK_MODE=$mode \
    CHECK_SDC=$sdc CHECK_SLACK=$out/$name.tsv \
    timeout 900 openroad -exit -no_init -threads 2 scripts/handoff_slack.tcl > "$out/$name.log" 2>&1
}

status=0
for mode in $modes; do
  for corner in $corners; do
    spef=$spef_ss
    [ "$corner" = ff ] && spef=$spef_ff
    handoff=$sdc_dir/termite_rop_${mode}_$corner.sdc
    if [ ! -f "$handoff" ]; then
      echo "check_handoff_sdc: FAIL $mode $corner: missing $handoff"
      status=1
      continue
    fi

    # A stand-alone SDC sources no other file and names no reference pin
    if grep -n -E '^\s*source\b|reference_pin|mean_arrival|SIGNOFF_' "$handoff"; then
      echo "check_handoff_sdc: FAIL $mode $corner: $handoff is not stand-alone"
      status=1
      continue
    fi

    rm -f "$out/${mode}_${corner}_project.tsv" "$out/${mode}_${corner}_handoff.tsv"
    time_sdc "$mode" "$corner" "$spef" constraints/termite_rop.sdc "${mode}_${corner}_project" &
    project_job=$!
    time_sdc "$mode" "$corner" "$spef" "$handoff" "${mode}_${corner}_handoff" &
    handoff_job=$!
    wait $project_job
    project_status=$?
    wait $handoff_job
    handoff_status=$?
    if [ $project_status -ne 0 ] || [ $handoff_status -ne 0 ]; then
      echo "check_handoff_sdc: FAIL $mode $corner: a timing session stopped, see $out/${mode}_${corner}_*.log"
      status=1
      continue
    fi

    # Slacks side by side: INF must meet INF, numbers within the tolerance
    awk -F '\t' -v tolerance="$tolerance_ps" -v label="$mode $corner" '
      FNR == NR { project_setup[$1] = $2; project_hold[$1] = $3; next }
      function differs(a, b) {
        if (a == "INF" || b == "INF") return a != b ? 1e30 : 0
        return a > b ? a - b : b - a
      }
      {
        seen[$1] = 1
        if (!($1 in project_setup)) { missing = missing " " $1; next }
        if ($1 == "worst") {
          setup = sprintf("setup %.3f / %.3f ps", project_setup[$1], $2)
          hold = sprintf("hold %.3f / %.3f ps", project_hold[$1], $3)
        } else {
          ports++
        }
        gap = differs(project_setup[$1], $2)
        if (differs(project_hold[$1], $3) > gap) gap = differs(project_hold[$1], $3)
        if (gap > largest) largest = gap
        if (gap > tolerance) {
          apart++
          if (apart <= 3) first = first " " $1
        }
      }
      END {
        for (name in project_setup) if (!(name in seen)) missing = missing " " name
        figures = sprintf("%s: worst %s, %s (project / hand-off), %d ports", label, setup, hold, ports)
        if (setup == "" || missing != "") {
          printf "check_handoff_sdc: FAIL %s: ports missing from one side:%s\n", label, missing
          exit 1
        }
        if (apart) {
          printf "check_handoff_sdc: FAIL %s, %d differ by more than %.1f ps, up to %.3f ps, first%s\n", figures, apart, tolerance, largest, first
          exit 1
        }
        printf "check_handoff_sdc: PASS %s within %.3f ps\n", figures, largest
      }
    ' "$out/${mode}_${corner}_project.tsv" "$out/${mode}_${corner}_handoff.tsv" || status=1
  done
done
exit $status
