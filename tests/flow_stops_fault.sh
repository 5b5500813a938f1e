#!/usr/bin/env bash
# ============================================================================
# flow_stops_fault.sh    Floorplan stops on an illegal macro or supply
# ============================================================================

# The floorplan stage must stop when a macro leaves the long leg and when a
# supply pin is left off the grid. Each bad input runs the committed
# floorplan stage: the first with an outline too small for the SRAM row, the
# second with a copy of the scripts whose SRAM grid lacks its M4 to M5 vias.

set -uo pipefail

cd "$(dirname "$0")/.."

netlist=${1:-build/termite_rop/1_synth.v}
out=build/flow_stops_fault
rm -rf "$out"
mkdir -p "$out/macro" "$out/supply/scripts"

export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7} VIEWS_DIR=views ASAP7_VT_FLAVOURS="R L SL"
export NETLIST=$netlist SDC_FILE=constraints/termite_rop.sdc DRAIN_PIN_ORDER=flow/drain_pin_order.txt
export CORE_UTILISATION=0.54 MACRO_HALO_UM=2.16

[ -f "$netlist" ] || { echo "flow_stops_fault: missing $netlist"; exit 1; }
status=0

# Outline too small: the SRAM row does not fit in the long leg
if RESULTS_DIR=$out/macro DIE_HEIGHT_UM=60.48 openroad -exit -no_init -threads 4 \
     flow/scripts/floorplan.tcl > "$out/macro.log" 2>&1; then
  echo "flow_stops_fault: FAIL the floorplan passed an SRAM row that does not fit"
  status=1
elif ! grep -q "Error: .*macros: " "$out/macro.log"; then
  echo "flow_stops_fault: FAIL the floorplan stopped for another reason"
  tail -5 "$out/macro.log"
  status=1
else
  echo "flow_stops_fault: illegal macro stops the floorplan"
fi

# SRAM supply stripes left unconnected
cp flow/scripts/*.tcl "$out/supply/scripts/"
sed -i '/add_pdn_connect -grid sram -layers {M4 M5}/d' "$out/supply/scripts/pdn.tcl"
if cmp -s flow/scripts/pdn.tcl "$out/supply/scripts/pdn.tcl"; then
  echo "flow_stops_fault: FAIL the supply fault was not planted"
  status=1
elif RESULTS_DIR=$out/supply DIE_HEIGHT_UM=124.2 openroad -exit -no_init -threads 4 \
     "$out/supply/scripts/floorplan.tcl" > "$out/supply.log" 2>&1; then
  echo "flow_stops_fault: FAIL the floorplan passed SRAM supplies off the grid"
  status=1
elif ! grep -q "PSM-0069\|pdn: VDD has unconnected" "$out/supply.log"; then
  echo "flow_stops_fault: FAIL the floorplan stopped for another reason"
  tail -5 "$out/supply.log"
  status=1
else
  echo "flow_stops_fault: unconnected supply stops the floorplan"
fi

exit $status
