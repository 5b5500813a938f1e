# ============================================================================
# eco.tcl    Netlist patch, repair rounds and incremental routing
# ============================================================================

set script_dir  flow/scripts
set release_dir $::env(RESULTS_DIR)
set eco_dir     $::env(ECO_DIR)
set results_dir $eco_dir

read_db $release_dir/final.odb
source $script_dir/stage_setup.tcl
read_tree_constraints
read_routed $release_dir/final.spef

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
report_stage 7_0_release

# Rounds aim at this slack on the whole database, setup at SS and hold at
# FF. Release cells keep their place and footprint, so the release paths
# gain only from Vt swaps and the aim may not be reached.
set eco_rounds    2
set eco_target_ps 5

set fillers {}
foreach flavour $vt_flavours {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

# Each net's pins with their cells, footprints and places. A Vt swap keeps
# the layout, so it leaves the signature alone.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} footprint
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
                    $footprint [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set signatures [$net getName] [net_signature $net]
  }
  return $signatures
}

proc worst_slack_ps {corner side} {
  return [expr {[sta::worst_slack_scene [sta::find_scene $corner] $side] * 1e12}]
}

# Clock nets, from the clock ports through buffers, inverters and gates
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

# Cells by 10 um bins, for queries by area
proc bin_cells {insts} {
  set bin [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set bins [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
      for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
        dict lappend bins $bx,$by $inst
      }
    }
  }
  return $bins
}

proc cells_in_box {bins x0 y0 x1 y1} {
  set bin [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set found [dict create]
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      if {![dict exists $bins $bx,$by]} continue
      foreach inst [dict get $bins $bx,$by] {
        set box [$inst getBBox]
        if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
        dict set found $inst 1
      }
    }
  }
  return [dict keys $found]
}

# Nets on the cells within half a micron of a new cell. The router works out the pin
# access of those cells again, and old wires beside them can leave a pin
# with no access point. Clock nets keep their wires here.
proc neighbour_nets {changed clocks} {
  set block [ord::get_db_block]
  set reach [expr {[$block getDbUnitsPerMicron] / 2}]
  set bins [bin_cells [$block getInsts]]
  set nets [dict create]
  foreach inst $changed {
    set box [$inst getBBox]
    foreach other [cells_in_box $bins [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                     [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]] {
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[dict exists $clocks [$net getName]]} continue
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

# Fill gives way to new cells and is put back by name everywhere else, so
# that the release fill keeps its places
proc take_fill {} {
  set taken {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      lappend taken [list [$inst getName] [$master getName] [$inst getLocation] [$inst getOrient]]
      odb::dbInst_destroy $inst
    }
  }
  return $taken
}

proc put_back_fill {taken new_insts} {
  set block [ord::get_db_block]
  set bins [bin_cells $new_insts]
  set displaced {}
  foreach fill $taken {
    lassign $fill name master_name location orient
    set master [[ord::get_db] findMaster $master_name]
    lassign $location x y
    set x1 [expr {$x + [$master getWidth]}]
    set y1 [expr {$y + [$master getHeight]}]
    if {[llength [cells_in_box $bins $x $y $x1 $y1]]} {
      lappend displaced $name
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return $displaced
}

# The filler placer counts fill already in place as free sites, so its new
# cells over fill that was put back go again (208,282 overlaps on r22)
proc close_fill_gaps {fillers prefix} {
  set block [ord::get_db_block]
  set kept {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      lappend kept $inst
    }
  }
  filler_placement $fillers -prefix $prefix
  set bins [bin_cells $kept]
  set dropped 0
  foreach inst [$block getInsts] {
    if {![string match ${prefix}* [$inst getName]]} continue
    set box [$inst getBBox]
    if {[llength [cells_in_box $bins [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
      odb::dbInst_destroy $inst
      incr dropped
    }
  }
  puts "eco: $dropped new fill cells over fill in place dropped"
}

# Extraction drops the router's patches from the database in memory, so
# each round writes its database and extracts it in a session of its own
proc extract_written {db_file spef_file} {
  global platform_dir eco_dir
  set script $eco_dir/extract.tcl
  set out [open $script w]
  puts $out "read_db $db_file"
  puts $out "define_process_corner -ext_model_index 0 X"
  puts $out "extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules"
  puts $out "write_spef $spef_file"
  close $out
  file delete $spef_file
  if {[catch {exec openroad -exit -no_init -threads [ord::thread_count] \
                -log $eco_dir/logs/extract.log $script} message]} {
    if {![file exists $spef_file]} {
      error "eco: extraction of $db_file failed: $message"
    }
  }
  read_routed $spef_file
}

# The router can stop on a pin with no access point (DRT-1231), beside
# wires that this stage did not remove. The stop is caught, the nets of
# that pin's cell lose their wires too, and routing starts again.
set access_stops {}
set rerouted_nets [dict create]

proc unroute {nets} {
  global rerouted_nets
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
    dict set rerouted_nets [$net getName] 1
  }
  return $count
}

proc route_changed {drc_report} {
  global access_stops
  set block [ord::get_db_block]
  set stopped [dict create]
  for {set attempt 0} {$attempt < 8} {incr attempt} {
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

    # A cell that stops the router twice loses its clock wire too
    set clocks [clock_nets]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      if {[dict exists $clocks [$net getName]] && ![dict exists $stopped $inst_name]} continue
      lappend nets $net
    }
    set count [unroute $nets]
    dict set stopped $inst_name 1
    lappend access_stops "$inst_name/$pin"
    puts "eco: DRT-1231 on $inst_name/$pin, $count nets of its cell lose their wires"

    # The pin can be boxed in by its neighbours' wires too
    puts "eco: [unroute [neighbour_nets [list $inst] $clocks]] nets of the cells around it lose their wires"
  }
  error "eco: detailed routing still stops after $attempt attempts"
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Release cells on setup paths under the aim take the next faster Vt of the
# same footprint, in place. Clock gates and tree cells are left alone.
proc swap_release_vt {target_ps release clocks} {
  set block [ord::get_db_block]
  set swapped 0
  set seen [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 500 \
                  -endpoint_path_count 1 -slack_max $target_ps] {
    foreach point [get_property $path points] {
      set pin_name [get_property [get_property $point pin] full_name]
      set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
      if {$inst_name eq "" || [dict exists $seen $inst_name] || ![dict exists $release $inst_name]} continue
      dict set seen $inst_name 1
      set inst [$block findInst $inst_name]
      set master [[$inst getMaster] getName]
      if {[regexp {^(ICG|TAP|FILL|DECAP)} $master]} continue
      set on_clock 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [dict exists $clocks [[$iterm getNet] getName]]} {
          set on_clock 1
        }
      }
      if {$on_clock} continue
      if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base flavour]} continue
      set faster [expr {$flavour eq "R" ? "L" : "SL"}]
      if {[[ord::get_db] findMaster ${base}_ASAP7_75t_$faster] eq "NULL"} continue
      replace_cell [get_cells $inst_name] ${base}_ASAP7_75t_$faster
      incr swapped
    }
  }
  return $swapped
}

# Release cells, and every net with a release pin, are kept from the
# resizer, so that it sizes new cells and buffers nets of new cells only
proc keep_release {release on} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[dict exists $release [$inst getName]]} {
      $inst setDoNotTouch $on
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
      if {[dict exists $release [[$iterm getInst] getName]]} {
        $net setDoNotTouch $on
        break
      }
    }
  }
}

# Hold repair puts delay cells in front of release pins, which a kept cell
# refuses, so it runs unkept and is then held to the release rules: every
# release cell keeps its footprint and place
proc release_footprints {release} {
  set footprints [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $release [$inst getName]]} {
      regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} footprint
      dict set footprints [$inst getName] [list $footprint [$inst getLocation]]
    }
  }
  return $footprints
}

proc lock_release {release} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $release [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

# Wires go from every net whose pins changed, and from every net of a
# release cell that one of those nets newly reaches and of the cells beside
# it. A release cell with a pin on a new net needs a new access to that
# pin, and old wires over it stopped the router with DRT-1231 on runs r21
# to r23 (a chain successor's SI, and an SI behind a new hold delay cell).
# The nets around a new cell keep their wires unless the router stops there.
proc unroute_changed {signatures release} {
  set block [ord::get_db_block]
  set clocks [clock_nets]
  set changed_nets {}
  set repinned [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set signature [net_signature $net]
    set old {}
    if {[dict exists $signatures $name]} {
      set old [dict get $signatures $name]
      if {$old eq $signature} continue
    }
    lappend changed_nets $net
    foreach pin $signature {
      if {[llength $pin] < 2 || [lsearch -exact $old $pin] >= 0} continue
      set inst_name [lindex $pin 0]
      if {[dict exists $release $inst_name]} {
        dict set repinned $inst_name 1
      }
    }
  }
  set cell_nets {}
  foreach inst_name [dict keys $repinned] {
    foreach iterm [[$block findInst $inst_name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      if {[dict exists $clocks [$net getName]]} continue
      lappend cell_nets $net
    }
  }
  set new_cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $release [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
      lappend new_cells $inst
    }
  }
  set repinned_cells [lmap inst_name [dict keys $repinned] {$block findInst $inst_name}]
  set touched [unroute $changed_nets]
  set of_cells [unroute $cell_nets]
  set around [unroute [neighbour_nets $repinned_cells $clocks]]
  puts "eco: [llength $changed_nets] nets changed ($touched had wires), $of_cells more on [dict size $repinned] release cells they reach and $around around those cells lose their wires"
  return [llength $changed_nets]
}

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

set release [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set release [$inst getName] 1
  }
}
set signatures [net_signatures]

# Fill stays out while cells are placed and nets routed. Fill placed after
# the release's routing is not in the router's view of that database, and
# its rails against old wires read as hundreds of spacing violations that
# the router cannot clear (run r22).
set fill [take_fill]
set release_fill [dict create]
foreach entry $fill {
  dict set release_fill [lindex $entry 0] 1
}
set fill_removed [dict create]
global_route -start_incremental
source eco/apply.tcl
foreach name $removed_names {
  dict unset release $name
}
check_placement -verbose
write_db $eco_dir/7_1_patch.odb

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------

# Round 0 repairs on the release parasitics, where the patch's nets have no
# wires yet, so that the patch is routed once with its repair. Each later
# round judges the extracted result. A round that only swaps Vt keeps every
# wire and is not routed again.
set round 0
set swaps 0
while {1} {
  if {$round > 0} {
    set setup_ps [worst_slack_ps ss max]
    set hold_ps  [worst_slack_ps ff min]
    puts [format "eco: after round %d, setup %+.1f ps, hold %+.1f ps" [expr {$round - 1}] $setup_ps $hold_ps]
    if {$setup_ps >= $eco_target_ps && $hold_ps >= $eco_target_ps} break
    if {$round >= $eco_rounds} break
    set signatures [net_signatures]
    global_route -start_incremental
  }

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  if {$round > 0} {
    set fill [take_fill]
  }

  # New logic, sized and buffered freely
  keep_release $release 1
  repair_design
  repair_timing -setup -setup_margin $eco_target_ps -skip_last_gasp
  keep_release $release 0

  # Release logic, Vt in place
  set swapped [swap_release_vt $eco_target_ps $release [clock_nets]]
  incr swaps $swapped

  # Hold, delay cells in front of the failing pins
  set footprints [release_footprints $release]
  repair_hold $eco_target_ps
  if {[release_footprints $release] ne $footprints} {
    error "eco: hold repair changed a release cell's footprint or place"
  }

  set locked [lock_release $release]
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set added 0
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      incr added
    }
  }
  puts "eco: round $round, $swapped release cells to a faster Vt, $added cells added"

  # Fill goes back by name wherever no new cell stands, and new fill closes
  # the gaps
  set changed [unroute_changed $signatures $release]
  global_route -end_incremental -congestion_report_file $reports_dir/7_2_congestion_$round.rpt
  if {$changed > 0} {
    route_changed $reports_dir/7_2_drc_$round.rpt
  }
  set new_cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $release [$inst getName]]} {
      lappend new_cells $inst
    }
  }
  set displaced [put_back_fill $fill $new_cells]
  foreach name $displaced {
    if {[dict exists $release_fill $name]} {
      dict set fill_removed $name 1
    }
  }
  close_fill_gaps $fillers ECO_FILLER_${round}_
  check_placement -verbose
  global_connect
  puts "eco: round $round, [llength $displaced] release fill cells gave way to new cells"
  if {$changed > 0} {
    write_db $eco_dir/7_2_round_$round.odb
    extract_written $eco_dir/7_2_round_$round.odb $eco_dir/7_2_route.spef
  }
  report_stage 7_2_round_$round
  incr round
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

check_antennas -report_file $reports_dir/7_2_antennas.rpt
write_db $eco_dir/6_eco.odb

# Every cell that the ECO added, for the record and the picture
set new_list [open $eco_dir/new_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $release [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    puts $new_list [$inst getName]
  }
}
close $new_list
file copy -force $eco_dir/7_2_route.spef $eco_dir/6_eco.spef

set lines [list "rounds $round" "release_vt_swaps $swaps" "nets_rerouted [dict size $rerouted_nets]" \
             "access_stops [llength $access_stops]"]
foreach stop $access_stops {
  lappend lines "access_stop $stop"
}
lappend lines "release_fill_removed [dict size $fill_removed]"
foreach name [dict keys $fill_removed] {
  lappend lines "removed_fill $name"
}
lappend lines [format "setup_ss_ps %.1f" [worst_slack_ps ss max]]
lappend lines [format "hold_ff_ps %.1f" [worst_slack_ps ff min]]
set record [open $reports_dir/7_2_route.txt w]
puts $record [join $lines "\n"]
close $record
report_stage 7_2_route
