#!/usr/bin/env bash
# ============================================================================
# check_scan_enable_timing.sh    scan_en timed into every test enable in shift
# ============================================================================

# In shift mode the SDC must leave scan_en free, so that the net from its
# port to the SE pin of every scan flop and every clock gate is timed for
# setup and for hold at the 100 MHz shift clock. The check reads the SDC in
# shift mode on the placed database, lists the path ends that start at
# scan_en for each side, and fails when any SE pin has none. It must also
# fail once shift mode holds scan_en by case analysis.

set -euo pipefail

cd "$(dirname "$0")/.."

database=${1:-build/termite_rop/3_place.odb}
out=build/scan_enable_timing
mkdir -p "$out"
[ -f "$database" ] || { echo "missing database $database"; exit 1; }

# The fault: shift mode holds scan_en at 1, as a constant that no path
# starts from
{ cat constraints/termite_rop.sdc
  printf '%s\n' 'if {$mode eq "shift"} {' '  set_case_analysis 1 [get_ports scan_en]' '}'
} > "$out/scan_en_held.sdc"

cat > "$out/check.tcl" <<'TCL'
source flow/scripts/libraries.tcl
read_db $::env(PLACED_DATABASE)
set ::env(SIGNOFF_MODE) shift
read_sdc $::env(SDC_FILE)

# Every SE pin in the design: scan flops and clock gates
set enables {}
foreach inst [[ord::get_db_block] getInsts] {
  set iterm [$inst findITerm SE]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  # The database escapes brackets in names, the timer's names do not
  lappend enables "[string map {\\ {}} [$inst getName]]/SE"
}
if {[llength $enables] == 0} {
  puts "scan enable check: no SE pin found"
  exit 1
}

set missing 0
foreach side {max min} {
  set ends [find_timing_paths -from [get_ports scan_en] -path_delay $side \
              -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set timed [dict create]
  foreach path_end $ends {
    dict set timed [get_full_name [[$path_end path] pin]] 1
  }
  set untimed {}
  foreach pin $enables {
    if {![dict exists $timed $pin]} {
      lappend untimed $pin
    }
  }
  puts "scan enable check: $side, [dict size $timed] pins timed from scan_en, [llength $untimed] of [llength $enables] SE pins untimed"
  if {[llength $untimed]} {
    puts "scan enable check: $side, first untimed [lrange $untimed 0 4]"
    incr missing [llength $untimed]
  }
}
if {$missing} {
  exit 1
}
puts "scan enable check: every SE pin timed from scan_en for setup and hold in shift mode"
TCL

export PLACED_DATABASE=$database PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7} VIEWS_DIR=views ASAP7_VT_FLAVOURS="R L SL"

SDC_FILE=constraints/termite_rop.sdc openroad -exit -no_init -threads 4 "$out/check.tcl" > "$out/good.log" 2>&1 \
  || { echo "the committed SDC leaves SE pins untimed in shift mode"; grep "scan enable check" "$out/good.log" || tail -5 "$out/good.log"; exit 1; }
grep "scan enable check" "$out/good.log"
if SDC_FILE="$out/scan_en_held.sdc" openroad -exit -no_init -threads 4 "$out/check.tcl" > "$out/bad.log" 2>&1; then
  echo "the check passed an SDC that holds scan_en in shift mode"
  exit 1
fi
grep -q "SE pins untimed" "$out/bad.log" || { echo "the check failed for another reason"; tail -5 "$out/bad.log"; exit 1; }
echo "scan enable check: the committed SDC passes, scan_en held in shift fails"
