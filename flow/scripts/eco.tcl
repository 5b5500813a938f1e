# ============================================================================
# eco.tcl    Timing repair on the routed database, in extracted rounds
# ============================================================================

set script_dir  [file dirname [info script]]
set results_dir $::env(RESULTS_DIR)

read_db $results_dir/5_route.odb
source $script_dir/stage_setup.tcl
read_tree_constraints
read_routed $results_dir/5_route.spef

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
report_stage 6_eco_before

# The repair sees the routed SPEF, but a net that it changes has no
# parasitics (EST-0027) until it is routed and extracted again, so each
# repair claims slack that the extraction takes back: run r07's claimed
# +5.0 ps where the extraction read -21.1 ps. The ECO therefore works in
# rounds, each routed and extracted before the next one judges the slack.
# The setup margin also covers the loss when every net is routed again
# (9.8 ps of claimed slack on run r13).
# A round runs whenever setup at SS or hold at FF is under eco_target_ps,
# the margin that the release keeps at sign-off, or a pin breaks its slew
# or capacitance limit. Detailed routing can push a net that global route
# left within its limit over it (an SRAM read data net at 327.1 ps against
# 320 on run r37), so the round's repair_design keeps a slew margin, and
# each repair runs only for the figure that is short, to change as few
# cells as it can.
set eco_rounds       4
set eco_setup_margin 20
set eco_hold_margin  10
set eco_target_ps    5
set eco_slew_margin  3

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

# Each net's pins with their cells, sizes and places, to find the nets
# that a repair touches. The Vt flavours of a cell share one layout, so a
# Vt swap alone keeps the net's wires.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} footprint
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
                    $footprint [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

proc worst_slack_ps {corner side} {
  return [expr {[sta::worst_slack_scene [sta::find_scene $corner] $side] * 1e12}]
}

# An input that reaches logic straight from its pin gets a buffer beside the
# pin, so that the outside driver sees one known load (sign-off found 20
# such inputs in run r07). Buffers, inverters and delay cells count as
# buffers already. Placement buffers the inputs since run r10, so this
# normally finds none.
proc buffer_inputs {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set buffered 0
  foreach bterm [$block getBTerms] {
    set port_name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || $port_name in {core_clk cfg_clk}} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set needs_buffer 0
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
        set needs_buffer 1
      }
    }
    if {!$needs_buffer} continue
    set pin_box [$bterm getBBox]
    set location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] \
                       [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]]
    insert_buffer -net [get_nets [$net getName]] \
      -buffer_cell BUFx2_ASAP7_75t_R -location $location \
      -buffer_name eco_port_buffer_$buffered -net_name eco_port_buffer_net_$buffered
    incr buffered
  }
  return $buffered
}

# A load pin over its slew limit on the routed extraction gets a buffer
# beside its net's driver. repair_design judges the routed nets by wire
# load models (EST-0027) and left run r37's SRAM read data net at 327.1 ps,
# and an SRAM output cannot be resized.
proc buffer_slew_nets {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  set pins [lsort -unique $pins]
  if {[llength $pins] == 0 && [sta::max_slew_violation_count] > 0} {
    error "eco: [sta::max_slew_violation_count] slew violations, none read from the report"
  }
  set nets [dict create]
  foreach pin $pins {
    set net [get_nets -of_objects [get_pins [string map {[ \\[ ] \\]} $pin]]]
    dict set nets [get_full_name $net] $net
  }
  set buffered 0
  dict for {name net} $nets {
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} {
      error "eco: slew violation on $name, which has no driving pin"
    }
    set iterm [sta::sta_to_db_pin $driver]
    if {$iterm eq "" || $iterm eq "NULL"} {
      error "eco: driver [get_full_name $driver] of $name is not in the database"
    }
    set box [$iterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                       [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    insert_buffer -net $net -buffer_cell BUFx4_ASAP7_75t_R -location $location \
      -buffer_name eco_slew_buffer_$buffered -net_name eco_slew_buffer_net_$buffered
    puts "eco: $name over its slew limit, buffered beside its driver"
    incr buffered
  }
  return $buffered
}

# Nets on the cells around the changed ones. The router works out the pin
# access of every cell next to a changed one again, and a pin that the old
# wires of untouched nets box in stops it (DRT-1231 on a flop's D pin beside
# a resized cell, in the first trial of these rounds on run r10). Those
# nets lose their wires too. Clock nets keep theirs.
set eco_neighbour_um 2.0
set eco_bin_um       10.0

proc neighbour_nets {changed} {
  global eco_neighbour_um eco_bin_um
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set bin    [expr {int($eco_bin_um * $dbu)}]
  set reach  [expr {int($eco_neighbour_um * $dbu)}]
  set bins [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
      for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
        dict lappend bins $bx,$by $inst
      }
    }
  }
  set nets [dict create]
  foreach inst $changed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
        if {![dict exists $bins $bx,$by]} continue
        foreach other [dict get $bins $bx,$by] {
          set other_box [$other getBBox]
          if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1
              || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} continue
          foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            if {[dict exists $::eco_clock_nets [$net getName]]} continue
            dict set nets [$net getName] $net
          }
        }
      }
    }
  }
  return [dict values $nets]
}

# Clock nets: from the clock ports through buffers, inverters and clock gates
proc clock_nets {} {
  set block [ord::get_db_block]
  set found [dict create]
  set queue {}
  foreach port {core_clk cfg_clk} {
    lappend queue [[$block findBTerm $port] getNet]
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $found [$net getName]]} continue
    dict set found [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|ICG)} $master]} continue
      if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# The router can still stop on a pin without an access point (DRT-1231 on a
# scan enable pin on run r12, a load beat flop's on run r30). The stop is
# caught, the signal nets of that pin's cell and of the cells around it
# lose their wires, and routing starts again. Should it still stop, the
# Makefile runs the stage again with ECO_FULL_REROUTE=1, and every signal
# net is routed again on its global route guides. Each stop costs a whole
# routing attempt (30 to 45 minutes on run r35, whose second attempt
# stopped again on another pin), so one retry is made before the full
# reroute, which bounds the stage's time.
set eco_full_reroute [expr {[info exists ::env(ECO_FULL_REROUTE)] && $::env(ECO_FULL_REROUTE) eq "1"}]

proc route_eco {drc_report} {
  set block [ord::get_db_block]
  for {set attempt 0} {$attempt < 2} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $text -> inst_name pin]} {
      error "eco: detailed routing stopped: $message"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "eco: DRT-1231 names $inst_name, which is not in the database"
    }
    set count 0
    foreach net [neighbour_nets [list $inst]] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr count
      }
    }
    puts "eco: DRT-1231 on $inst_name/$pin, $count nets of its cell and the cells around it lose their wires"
  }
  error "eco: detailed routing still stops after $attempt attempts"
}

# Extraction drops the router's patches from the database in memory (the
# sign-off's routing check then found 15,626 M2 minimum-area misses on run
# r11), so each round writes the database first and extracts it in a
# session of its own, and this session keeps its wires whole.
proc extract_written {db_file spef_file} {
  global platform_dir results_dir
  set script $results_dir/6_eco_extract.tcl
  set out [open $script w]
  puts $out "read_db $db_file"
  puts $out "define_process_corner -ext_model_index 0 X"
  puts $out "extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules"
  puts $out "write_spef $spef_file"
  close $out
  if {[catch {exec openroad -exit -no_init -threads [ord::thread_count] \
                -log $results_dir/logs/6_eco_extract.log $script} message]} {
    if {![file exists $spef_file] || [file mtime $spef_file] < [file mtime $db_file]} {
      error "eco: extraction of $db_file failed: $message"
    }
  }
  read_routed $spef_file
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------

set fillers {}
foreach flavour $vt_flavours {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

set round 0
set total_touched 0
while {$round < $eco_rounds} {
  set setup_ps [worst_slack_ps ss max]
  set hold_ps  [worst_slack_ps ff min]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  if {$setup_ps >= $eco_target_ps && $hold_ps >= $eco_target_ps && $electrical == 0} {
    puts [format "eco: setup %+.1f ps and hold %+.1f ps reach the target, no slew or capacitance violation, after %d rounds" \
            $setup_ps $hold_ps $round]
    break
  }
  incr round
  puts [format "eco: round %d for setup %+.1f ps, hold %+.1f ps and %d slew or capacitance violations" \
          $round $setup_ps $hold_ps $electrical]

  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set signatures [$net getName] [net_signature $net]
  }
  set masters [dict create]
  set locations [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set locations [$inst getName] [$inst getLocation]
  }

  remove_fillers
  global_route -start_incremental

  if {$round == 1} {
    puts "eco: [buffer_inputs] input ports buffered"
  }
  if {$round == 1 || $electrical > 0} {
    repair_design -slew_margin $eco_slew_margin
  }
  if {[sta::max_slew_violation_count] > 0} {
    puts "eco: [buffer_slew_nets] nets buffered for slew"
  }
  # Buffer removal, rebuffering and cloning rebuild nets from global routes
  # that the routed database doesn't hold (RSZ-0074 on runs r10 and r11),
  # so the setup repair sizes, swaps Vt and swaps pins only, which keeps
  # every net's wires
  if {$setup_ps < $eco_target_ps} {
    puts "eco: [swap_gate_vt $eco_setup_margin] clock gates to LVT"
    repair_timing -setup -setup_margin $eco_setup_margin \
      -skip_buffer_removal -skip_buffering -skip_gate_cloning
  }
  if {$hold_ps < $eco_target_ps} {
    repair_hold $eco_hold_margin
  }

  # Cells that the repair left alone are locked, so that legalisation moves
  # only new and resized cells and keeps the others' wires
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Nets whose pins changed or moved lose their wires and are routed again,
  # and so do the nets on the cells around each new, resized or moved
  # cell. A Vt swap keeps the layout, so it changes nothing here.
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} footprint
    if {![dict exists $masters $name] || [dict get $locations $name] ne [$inst getLocation]} {
      lappend changed $inst
      continue
    }
    regsub {_ASAP7_75t_(R|L|SL)$} [dict get $masters $name] {} old_footprint
    if {$old_footprint ne $footprint} {
      lappend changed $inst
    }
  }
  set touched 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  set neighbours 0
  if {[llength $changed]} {
    set ::eco_clock_nets [clock_nets]
    foreach net [neighbour_nets $changed] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr neighbours
      }
    }
  }
  if {$eco_full_reroute} {
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr neighbours
      }
    }
    puts "eco: every signal net is routed again"
  }
  puts "eco: round $round, [llength $changed] cells changed, $touched nets touched by the repair, $neighbours around them"
  incr total_touched [expr {$touched + $neighbours}]
  global_route -end_incremental -congestion_report_file $reports_dir/6_eco_congestion_$round.rpt
  if {$touched + $neighbours > 0} {
    route_eco $reports_dir/6_eco_drc_$round.rpt
  }
  filler_placement $fillers
  check_placement -verbose
  global_connect

  # The next round, and the stage's report, judge the extracted wires
  write_db $results_dir/6_eco.odb
  extract_written $results_dir/6_eco.odb $results_dir/6_eco.spef
  report_stage 6_eco_round_$round
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

if {$round == 0} {
  file copy -force $results_dir/5_route.spef $results_dir/6_eco.spef
  write_db $results_dir/6_eco.odb
}
puts "eco: $round rounds, $total_touched nets routed again"
report_stage 6_eco
