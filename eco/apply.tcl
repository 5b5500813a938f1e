# ============================================================================
# apply.tcl    Functional patch into the release routed database
# ============================================================================

# Sourced by eco.tcl with the release database read, global routing
# started incrementally and the fill taken out
set block    [ord::get_db_block]
set database [ord::get_db]
set dbu      [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Release objects by query
# ----------------------------------------------------------------------------

# Registers by their RTL name, without Yosys's type suffix
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    dict set registers [lindex [split [string map {\\ {}} [$inst getName]] \$] 0] $inst
  }
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "eco_[$inst getId]_$pin"]
    $iterm connect $net
  }
  return $net
}

# An input port drives only its placement buffer, which keeps the outside
# load known, so logic hangs on the buffer's output
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "apply: no port $name"
  }
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [regexp {^BUF} [[[lindex $loads 0] getMaster] getName]]} {
    return [output_net [lindex $loads 0] Y]
  }
  return $net
}

proc leaf_net {key} {
  global registers
  set block [ord::get_db_block]
  if {[regexp {^flop:(.*)/(QN|Q)$} $key -> name pin]} {
    if {![dict exists $registers $name]} {
      error "apply: no register $name in the database"
    }
    return [output_net [dict get $registers $name] QN]
  }
  if {[regexp {^port:(.*)$} $key -> name]} {
    return [port_net $name]
  }
  if {[regexp {^macro:(.*)/(\w+\[\d+\])$} $key -> name pin]} {
    set inst [$block findInst [escaped $name]]
    if {$inst eq "NULL"} {
      error "apply: no macro $name"
    }
    return [output_net $inst $pin]
  }
  error "apply: leaf $key cannot be found"
}

# ----------------------------------------------------------------------------
# Patch commands
# ----------------------------------------------------------------------------

set patch_nets   [dict create]
set new_cells    {}
set new_flops    {}
set flop_clocks  [dict create]
set old_drivers  {}
set current_inst NULL

proc patch_net {index} {
  global patch_nets
  if {![dict exists $patch_nets $index]} {
    dict set patch_nets $index [odb::dbNet_create [ord::get_db_block] "eco_net_$index"]
  }
  return [dict get $patch_nets $index]
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "apply: no master $name"
  }
  return $master
}

proc patch_cell {master name} {
  global current_inst new_cells
  set current_inst [odb::dbInst_create [ord::get_db_block] [find_master $master] "eco_cell_[llength $new_cells]"]
  lappend new_cells $current_inst
}

# Plain flops become the scan flop of the same drive and Vt, as at the
# release's floorplan stage
proc patch_flop {master name clock} {
  global current_inst new_flops flop_clocks registers
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    error "apply: register $name maps to $master"
  }
  set current_inst [odb::dbInst_create [ord::get_db_block] [find_master SDFHx${drive}_ASAP7_75t_$flavour] [escaped $name]]
  lappend new_flops $current_inst
  dict set flop_clocks $current_inst $clock
  dict set registers [lindex [split $name \$] 0] $current_inst
}

proc patch_connect {pin net} {
  global current_inst
  [$current_inst findITerm $pin] connect $net
}

proc patch_sink {kind name pin net} {
  global registers old_drivers
  if {$kind ne "flop" || ![dict exists $registers $name]} {
    error "apply: sink $kind $name cannot be found"
  }
  set iterm [[dict get $registers $name] findITerm $pin]
  lappend old_drivers [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
}

proc patch_done {net_count} {
  global patch_nets
  if {[dict size $patch_nets] != $net_count} {
    error "apply: [dict size $patch_nets] of $net_count patch nets made"
  }
}

source $eco_dir/patch/patch.tcl
puts "apply: [llength $new_cells] gates and [llength $new_flops] flops added, [llength $old_drivers] register inputs moved"

# ----------------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------------

# Gates left without a load go, and so do the gates that fed only them.
# Registers, macros, clock gates, the clock tree, taps and fill stay.
proc net_has_load {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed_names {}
set sweep_nets $old_drivers
set rerouted_inputs [dict create]
while {[llength $sweep_nets]} {
  set net [lindex $sweep_nets 0]
  set sweep_nets [lrange $sweep_nets 1 end]
  if {[$net isSpecial] || [net_has_load $net]} continue
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} continue
  set master [$driver getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(SDF|DFF|ICG|TAP|FILL|DECAP)} [$master getName]]} continue
  set inputs {}
  set live_output 0
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal] && [net_has_load $other]} {
      set live_output 1
    }
    if {[$iterm isInputSignal]} {
      lappend inputs $other
    }
  }
  if {$live_output} continue
  lappend removed_names [$driver getName]
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other ne "NULL" && [$iterm isOutputSignal] && [$other getSigType] ni {POWER GROUND}} {
      $iterm disconnect
      odb::dbNet_destroy $other
    }
  }
  odb::dbInst_destroy $driver
  foreach other $inputs {
    dict set rerouted_inputs [$other getName] 1
    lappend sweep_nets $other
  }
}
puts "apply: [llength $removed_names] gates without a load removed"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each new cell starts at the mean of the placed cells that share its nets,
# new cells included once they have a place, and legalisation then moves
# only new cells, into free sites
set new_insts [concat $new_cells $new_flops]
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set placed [dict create]
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $new_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[llength [$net getITerms]] > 40} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[lsearch -exact $new_insts $neighbour] >= 0 && ![dict exists $placed $neighbour]} continue
        lassign [centre $neighbour] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      dict set placed $inst 1
    }
  }
}
foreach inst $new_insts {
  if {![dict exists $placed $inst]} {
    error "apply: [$inst getName] has no placed neighbour"
  }
  $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Clocks and scan enable
# ----------------------------------------------------------------------------

# Clock nets from each port through buffers and inverters only, so the
# leaves found are ungated ones. Each new flop takes the clock net and scan
# enable net of the nearest release flop on such a leaf, with at most four
# new flops a leaf, so that no leaf's load grows by much, and a scan enable
# net below the fan-out limit.
proc ungated_nets {port} {
  set block [ord::get_db_block]
  set found [dict create]
  set queue [list [[$block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $found $net]} continue
    dict set found $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# The scan enable net is taken only where it stays under the fan-out limit
proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set leaf_use [dict create]
set max_new_sinks 4
set max_fanout 32
foreach port {core_clk cfg_clk} {
  set nets [ungated_nets $port]
  set release_flops {}
  foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]] || [lsearch -exact $new_flops $inst] >= 0} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock ne "NULL" && [dict exists $nets $clock]} {
      lappend release_flops $inst
    }
  }
  dict set domain_flops $port $release_flops
  foreach flop $new_flops {
    if {[dict get $flop_clocks $flop] ne "port:$port"} continue
    lassign [centre $flop] fx fy
    set ranked {}
    foreach other $release_flops {
      lassign [centre $other] ox oy
      lappend ranked [list [expr {abs($ox - $fx) + abs($oy - $fy)}] $other]
    }
    set chosen NULL
    foreach entry [lsort -integer -index 0 $ranked] {
      set other [lindex $entry 1]
      set clock [[$other findITerm CLK] getNet]
      if {[dict exists $leaf_use $clock] && [dict get $leaf_use $clock] >= $max_new_sinks} continue
      set chosen $other
      break
    }
    if {$chosen eq "NULL"} {
      error "apply: no clock leaf for [$flop getName]"
    }
    set clock [[$chosen findITerm CLK] getNet]
    dict incr leaf_use $clock
    [$flop findITerm CLK] connect $clock
  }
}

# Scan enable is static in both domains, so the nearest net with room is
# taken from a flop of either clock
set scan_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]] && [lsearch -exact $new_flops $inst] < 0} {
    lappend scan_flops $inst
  }
}
foreach flop $new_flops {
  lassign [centre $flop] fx fy
  set ranked {}
  foreach other $scan_flops {
    lassign [centre $other] ox oy
    lappend ranked [list [expr {abs($ox - $fx) + abs($oy - $fy)}] $other]
  }
  set enable NULL
  foreach entry [lsort -integer -index 0 $ranked] {
    set net [[[lindex $entry 1] findITerm SE] getNet]
    if {[load_count $net] < $max_fanout} {
      set enable $net
      break
    }
  }
  if {$enable eq "NULL"} {
    error "apply: no scan enable net with room for [$flop getName]"
  }
  [$flop findITerm SE] connect $enable
}
foreach flop $new_flops {
  if {[[$flop findITerm CLK] getNet] eq "NULL"} {
    error "apply: [$flop getName] is clocked by [dict get $flop_clocks $flop], which is not an ungated port clock"
  }
}
puts "apply: new flops on [dict size $leaf_use] clock leaves"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The new flops of each domain join that domain's chain as one segment,
# after the chain flop nearest their centre, in nearest-neighbour order.
# A synchroniser's first stage is never the flop they follow.
set chain_file [open $release_dir/scan_chains.txt]
set chains {}
set chain_heads {}
foreach line [split [read $chain_file] "\n"] {
  if {[regexp {^chain } $line]} {
    lappend chain_heads $line
    lappend chains {}
  } elseif {[string trim $line] ne ""} {
    lset chains end [concat [lindex $chains end] [list [string trim $line]]]
  }
}
close $chain_file

proc chain_name {text} {
  return $text
}

foreach port {core_clk cfg_clk} {
  set segment {}
  foreach flop $new_flops {
    if {[dict get $flop_clocks $flop] eq "port:$port"} {
      lappend segment $flop
    }
  }
  if {![llength $segment]} continue
  set sum_x 0
  set sum_y 0
  foreach flop $segment {
    lassign [centre $flop] x y
    incr sum_x $x
    incr sum_y $y
  }
  set cx [expr {$sum_x / [llength $segment]}]
  set cy [expr {$sum_y / [llength $segment]}]

  set best {}
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    if {[lindex [lindex $chain_heads $chain] 2] ne $port} continue
    set names [lindex $chains $chain]
    for {set position 0} {$position < [llength $names]} {incr position} {
      set name [chain_name [lindex $names $position]]
      if {[string match *first_stage* $name]} continue
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "apply: chain flop $name is not in the database"
      }
      lassign [centre $inst] x y
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $chain $position $inst]
      }
    }
  }
  lassign $best distance chain position previous

  # Nearest-neighbour order from the flop they follow
  set order {}
  set here $previous
  set left $segment
  while {[llength $left]} {
    lassign [centre $here] hx hy
    set nearest {}
    foreach flop $left {
      lassign [centre $flop] x y
      set distance [expr {abs($x - $hx) + abs($y - $hy)}]
      if {$nearest eq {} || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $flop]
      }
    }
    set here [lindex $nearest 1]
    lappend order $here
    set left [lsearch -all -inline -not -exact $left $here]
  }

  # The segment goes in front of the successor's scan input, the next
  # flop's SI or the scan output buffer's input, so that any hold delay
  # cells of the release link stay on the way from the previous flop
  set names [lindex $chains $chain]
  if {$position + 1 < [llength $names]} {
    set successor [$block findInst [chain_name [lindex $names [expr {$position + 1}]]]]
    set successor_pin [$successor findITerm SI]
  } else {
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set successor_pin NULL
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set successor_pin [[$iterm getInst] findITerm A]
      }
    }
  }
  if {$successor_pin eq "NULL" || [$successor_pin getNet] eq "NULL"} {
    error "apply: chain $chain has no scan input after [$previous getName]"
  }
  set link [$successor_pin getNet]
  $successor_pin disconnect
  foreach flop $order {
    [$flop findITerm SI] connect $link
    set link [output_net $flop QN]
  }
  $successor_pin connect $link

  lset chains $chain [linsert $names [expr {$position + 1}] {*}[lmap flop $order {$flop getName}]]
  puts "apply: [llength $order] $port flops join chain $chain after [$previous getName]"
}

set chain_file [open $eco_dir/scan_chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set length [llength [lindex $chains $chain]]
  regexp {^chain \S+ \S+ \S+ \S+} [lindex $chain_heads $chain] head
  puts $chain_file "$head length $length inversions $length"
  foreach name [lindex $chains $chain] {
    puts $chain_file "  $name"
  }
}
close $chain_file

# ----------------------------------------------------------------------------
# Record and database
# ----------------------------------------------------------------------------

set record [open $reports_dir/7_1_patch.txt w]
puts $record "cells_added [llength $new_insts]"
puts $record "flops_added [llength $new_flops]"
puts $record "gates_removed [llength $removed_names]"
foreach name $removed_names {
  puts $record "removed $name"
}
foreach flop $new_flops {
  puts $record "new_flop [$flop getName]"
}
close $record

set new_list [open $eco_dir/new_cells.txt w]
foreach inst $new_insts {
  puts $new_list [$inst getName]
}
close $new_list
