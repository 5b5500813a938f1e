# ============================================================================
# stage_setup.tcl    Wire models, layers and reports after placement
# ============================================================================

# Sourced once the stage's database is read
set reports_dir $results_dir/reports
file mkdir $reports_dir

source $script_dir/libraries.tcl
source $script_dir/constraints.tcl

# ----------------------------------------------------------------------------
# Wire models
# ----------------------------------------------------------------------------

# The platform's clock estimate is 51 ohm/um, but the tree is routed on M5.
# The platform gives M8 and M9 no resistance, which stops the supply
# analysis, so they get the extraction rules' values.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ----------------------------------------------------------------------------
# Routing layers and cell choice
# ----------------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# The hold delay cells carry xp in their names, which the platform's list
# bars. Thousands of scan paths from one flop to the next need hold delay,
# and buffers alone run out (RSZ-0060), so the delay cells are allowed, but
# only for hold repair. Run r07's ECO setup repair took one as a clone
# driver, 162 ps of its worst path.
proc repair_hold {margin} {
  unset_dont_use [get_lib_cells HB*xp*_ASAP7_75t_*]
  repair_timing -hold -hold_margin $margin
  set_dont_use [get_lib_cells HB*xp*_ASAP7_75t_*]
}

# Clock gates whose enable misses setup take the LVT flavour of the same
# cell, which keeps the layout and every wire. The enables are timed to the
# gate's early clock, and ICGx1's setup at SS is about 70 ps in RVT against
# 52 ps in LVT (fab_rvalid to the load buffer gates, -7.7 ps on run r11).
# The repair leaves clock gates alone, since they are kept from its cells.
proc swap_gate_vt {margin_ps} {
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(ICG\w+)_ASAP7_75t_R$} $master -> base]} continue
    set slack [get_property [get_pins [$inst getName]/ENA] slack_max]
    # slack_max is in the SDC's time unit, ps
    if {$slack eq "" || $slack >= $margin_ps} continue
    replace_cell [get_cells [$inst getName]] ${base}_ASAP7_75t_L
    incr swapped
  }
  return $swapped
}

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# The SDC leaves scan_en free once the tree is built, so that shift paths
# get their hold repair, but then times it at the functional period into
# every scan flop and clock gate. Sign-off holds it at 0 in func mode and
# times it from its port at 100 MHz in shift mode, where it is left free,
# so the flow gives its setup ten cycles of the capturing clock (9.38 ns,
# against sign-off's 10 ns period less the 3 ns outside budget) and keeps
# its hold check at the same capture edge, as sign-off's shift mode does.
proc read_tree_constraints {} {
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FILE)
  set_multicycle_path -setup -end 10 -from [get_ports scan_en]
  set_multicycle_path -hold -end 9 -from [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Stage figures
# ----------------------------------------------------------------------------

# Cell area without fill and taps, setup at SS, hold at FF, the mean
# register clock arrival of each clock and the share of SLVT cells
proc report_stage {stage} {
  global reports_dir
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set slvt_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}
        || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt_cells
    }
  }

  set lines {}
  lappend lines [format "%s: %d cells, cell area %.1f um2, macros %.1f um2, SLVT %.1f%%" \
                   $stage $cells $cell_area $macro_area [expr {100.0 * $slvt_cells / $cells}]]
  foreach {corner side label} {ss max setup ff min hold} {
    set scene [sta::find_scene $corner]
    lappend lines [format "%s: %s at %s: worst slack %.1f ps, total negative slack %.1f ps" \
                     $stage $label $corner \
                     [expr {[sta::worst_slack_scene $scene $side] * 1e12}] \
                     [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
  }
  foreach clock {core_clk cfg_clk} {
    foreach corner {ss ff} {
      lappend lines [format "%s: %s mean register clock arrival at %s: %.1f ps" \
                       $stage $clock $corner [mean_clock_arrival $clock $corner]]
    }
  }

  set report_file $reports_dir/$stage.rpt
  set report [open $report_file w]
  puts $report [join $lines "\n"]
  close $report
  puts [join $lines "\n"]

  report_clock_latency -scenes ss -digits 1 >> $report_file
  report_clock_latency -scenes ff -digits 1 >> $report_file
  report_clock_skew -setup -scenes ss -digits 1 >> $report_file
  report_clock_skew -hold -scenes ff -digits 1 >> $report_file
  report_checks -scenes ss -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 >> $report_file
  report_checks -scenes ff -path_delay min -group_path_count 5 -format full_clock_expanded \
    -digits 1 >> $report_file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# Extraction drops the router's patches from the database in memory, so a
# stage writes its database before it extracts.
proc extract_routed {spef_file} {
  global platform_dir
  if {![info exists ::process_corner_defined]} {
    define_process_corner -ext_model_index 0 X
    set ::process_corner_defined 1
  }
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef_file
  file delete [[ord::get_db_block] getName].totCap
  read_routed $spef_file
}

proc read_routed {spef_file} {
  foreach corner {ss ff} {
    read_spef -corner $corner $spef_file
  }
}
