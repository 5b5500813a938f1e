#!/usr/bin/env bash
# ============================================================================
# gate_duty_fault.sh    A clock gate held open for check_gate_duty.sh
# ============================================================================

# Usage: tests/faults/gate_duty_fault.sh
#
# A scratch copy of the RTL holds the forward converter's first stage gate
# open. The stage then takes the values of empty cycles too, which no port
# shows, so the bench still passes. The script passes when the check fails
# on it.

set -uo pipefail
cd "$(dirname "$0")/../.."

copy=build/checks/faults/gate_open/rtl
rm -rf "$copy"
mkdir -p "$copy"
cp rtl/*.sv "$copy/"

sed -i 's/\.stage_enable (stage_enable\[8:7\])/.stage_enable ({stage_enable[8], 1'"'"'b1})/' "$copy/pixel_pipeline.sv"
if cmp -s rtl/pixel_pipeline.sv "$copy/pixel_pipeline.sv"; then
  echo "gate_duty_fault: the fault was not planted"
  exit 1
fi

if scripts/power/check_gate_duty.sh "$copy" build/checks/faults/gate_open/out; then
  echo "gate_duty_fault: the open gate was not caught"
  exit 1
fi
echo "gate_duty_fault: the open gate was caught"
