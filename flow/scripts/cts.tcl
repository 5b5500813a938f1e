# ============================================================================
# cts.tcl    Clock trees, port budgets and timing repair
# ============================================================================

set script_dir  [file dirname [info script]]
set results_dir $::env(RESULTS_DIR)

read_db $results_dir/3_place.odb
source $script_dir/stage_setup.tcl
source $script_dir/port_registers.tcl
read_constraints $::env(SDC_FILE)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------

# A constant net is never buffered, and placement left tie cells that feed
# up to 1,900 inputs. Each load gets its own tie cell beside it.
set tie_ports {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match TIE* [$master getName]]} continue
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      lappend tie_ports [$master getName]/[$mterm getName]
    }
  }
}
foreach tie_port [lsort -unique $tie_ports] {
  repair_tie_fanout -separation 0.5 $tie_port
}

# ----------------------------------------------------------------------------
# Clock nets
# ----------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Net at the head of a run of buffers: a port's net or a clock gate's output
proc clock_origin {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which clocks them well
# ahead of their registers. Their clock pins are taken off before the trees
# are built and hung on the nearest leaf of their register tree afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
    lappend sram_clock_pins [list $iterm [clock_origin [$iterm getNet]]]
    $iterm disconnect
  }
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins taken off their nets"

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# BUFx12 buffers on M5 keep the insertion delay near 300 ps at this size.
# Clusters of at most 12 sinks within 20 um left 8 ps more setup slack after
# the repair than the default clusters did (run r09).
set tree_buffer BUFx12f_ASAP7_75t_L
clock_tree_synthesis \
  -buf_list $tree_buffer \
  -root_buf $tree_buffer \
  -sink_clustering_enable \
  -sink_clustering_size 12 \
  -sink_clustering_max_diameter 20 \
  -dont_use_dummy_load \
  -repair_clock_nets

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc centre_of {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [pin_centre $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}


# Leaves are tree buffers that drive flops and lead back to the SRAM's own
# clock net through buffers alone, so no clock gate is crossed
set leaves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tree_buffer} continue
  set output [$inst findITerm Y]
  set net [$output getNet]
  set drives_flops 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      set drives_flops 1
      break
    }
  }
  if {$drives_flops} {
    lappend leaves [list $inst $net [clock_origin $net]]
  }
}

foreach entry $sram_clock_pins {
  lassign $entry iterm origin
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf inst net leaf_origin
    if {$leaf_origin ne $origin} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no register leaf for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  $iterm connect $best
  puts [format "cts: %s/%s on %s, %.1f um from its buffer" [[$iterm getInst] getName] \
          [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Each SRAM's clock pins then get a leaf of their own beside them, fed from
# the net that feeds their nearest register leaf, so that they sit at the
# depth of the register leaves and no register leaf carries their load
set sram_leaves 0
set sram_groups [dict create]
foreach entry $sram_clock_pins {
  set iterm [lindex $entry 0]
  dict lappend sram_groups [[$iterm getInst] getName] $iterm
}
dict for {sram iterms} $sram_groups {
  set leaf_net [[lindex $iterms 0] getNet]
  set parent [[[driver_of $leaf_net] getInst] findITerm A]
  set pins {}
  foreach iterm $iterms {
    if {[$iterm getNet] ne $leaf_net} {
      error "cts: the clock pins of $sram are on different leaves"
    }
    $iterm disconnect
    $iterm connect [$parent getNet]
    lappend pins [get_pins $sram/[[$iterm getMTerm] getName]]
  }
  lassign [centre_of $iterms] pin_x pin_y
  insert_buffer -load_pins $pins -buffer_cell $tree_buffer \
    -location [list [expr {$pin_x / [$block getDbUnitsPerMicron]}] [expr {$pin_y / [$block getDbUnitsPerMicron]}]] \
    -buffer_name clkleaf_sram_$sram_leaves -net_name clkleaf_sram_net_$sram_leaves
  incr sram_leaves
}
puts "cts: $sram_leaves SRAM leaves"

# ----------------------------------------------------------------------------
# Leaf nets
# ----------------------------------------------------------------------------

# The tree builder left some leaf buffers far from their sinks: a drain
# word gate's leaf buffer 35 um from its nine flops, and a cfg_clk leaf
# whose twelve sinks span 93 um of the west edge, with 60 to 78 ps of
# estimated slew at SS on their clock pins (run r10), and the SRAM clock
# pins of the short leg hung 42 to 51 um from their leaf buffer with 70 to
# 74 ps. With the SRAMs on their leaves, a leaf buffer more
# than leaf_offset_um from the centre of its sinks moves to that centre,
# and the sinks still more than leaf_reach_um away are grouped, farthest
# first, each group with a buffer of its own at its centre.
set leaf_offset_um 10.0
set leaf_reach_um  25.0
set dbu [$block getDbUnitsPerMicron]

proc leaf_sinks {inst} {
  set sinks {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[is_buffer [$iterm getInst]]} {
      return {}
    }
    lappend sinks $iterm
  }
  return $sinks
}

set leaves_moved 0
set leaves_split 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tree_buffer || ![string match clkbuf_* [$inst getName]]} continue
  set sinks [leaf_sinks $inst]
  if {![llength $sinks]} continue
  lassign [centre_of $sinks] sink_x sink_y
  lassign [inst_centre $inst] buffer_x buffer_y
  if {abs($sink_x - $buffer_x) + abs($sink_y - $buffer_y) > $leaf_offset_um * $dbu} {
    set master [$inst getMaster]
    $inst setLocation [expr {int($sink_x - [$master getWidth] / 2)}] \
                      [expr {int($sink_y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
    set buffer_x $sink_x
    set buffer_y $sink_y
    incr leaves_moved
  }
  # Sinks out of reach, split farthest first into groups that each lie
  # within reach of their farthest sink, every group with its own buffer
  set far {}
  foreach iterm $sinks {
    lassign [pin_centre $iterm] x y
    set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
    if {$distance > $leaf_reach_um * $dbu} {
      lappend far [list $distance $iterm $x $y]
    }
  }
  set far [lsort -real -decreasing -index 0 $far]
  while {[llength $far]} {
    lassign [lindex $far 0] - - seed_x seed_y
    set group {}
    set rest {}
    foreach entry $far {
      lassign $entry - iterm x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $leaf_reach_um * $dbu} {
        lappend group $iterm
      } else {
        lappend rest $entry
      }
    }
    set far $rest
    lassign [centre_of $group] group_x group_y
    set pins {}
    foreach iterm $group {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    insert_buffer -load_pins $pins -buffer_cell $tree_buffer \
      -location [list [expr {$group_x / $dbu}] [expr {$group_y / $dbu}]] \
      -buffer_name clkleaf_split_$leaves_split -net_name clkleaf_split_net_$leaves_split
    incr leaves_split
  }
}
puts "cts: $leaves_moved leaf buffers moved to their sinks, $leaves_split split buffers"
detailed_placement

# ----------------------------------------------------------------------------
# Port budgets on the built tree
# ----------------------------------------------------------------------------

# The SDC takes the propagated clocks and the ports' reference pins from
# the tree. scan_en stays free from here on, and its case analysis from the
# first reading is undone.
read_tree_constraints
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Leaf sizes
# ----------------------------------------------------------------------------

# A BUFx12f leaf costs 5.9 uW whatever its load, and most leaves drive four
# to twelve clock pins (run r28). Each leaf takes the smallest buffer that
# keeps its sinks' slew within leaf_slew_ps at the slowest corner on the
# placement estimate, which leaves margin to the 60 ps limit at TT.
set leaf_sizes   {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set leaf_slew_ps 45.0

proc sink_slew {inst} {
  set worst 0.0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

set leaf_count [dict create]
set leaf_worst 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tree_buffer || ![llength [leaf_sinks $inst]]} continue
  foreach size $leaf_sizes {
    replace_cell [get_cells [$inst getName]] $size
    set slew [sink_slew $inst]
    if {$slew <= $leaf_slew_ps} break
  }
  dict incr leaf_count $size
  set leaf_worst [expr {max($leaf_worst, $slew)}]
}
puts [format "cts: leaf sizes %s, worst sink slew %.1f ps" $leaf_count $leaf_worst]
detailed_placement
estimate_parasitics -placement

# Placement saw scan_en as a constant and left its net unbuffered
repair_design

# ----------------------------------------------------------------------------
# Gated subtrees against the rest of the tree
# ----------------------------------------------------------------------------

# The tree builder balances a clock gate's subtree against the rest of its
# clock only coarsely. On the placement of run r33, with the leaves sized,
# the registers behind three of the load beat's quarter gates were clocked
# 37 to 39 ps before core_clk's mean register arrival at SS, those of the
# skid buffer's first slot 29 ps and those of the input stage 21 ps before
# it. All of them take input ports, and port register skew on the estimate
# was 40.9 ps at SS against the 41.7 ps that release 1.1 kept. A gate whose
# registers' mean arrival at SS is more than gate_early_ps before its
# clock's mean gets delay buffers in front of its clock pin, one for each
# gate_step_ps of the gap and at most gate_delay_max. Later subtrees are
# left as they are: the mean moves with the delayed ones.
set balance_buffer BUFx4f_ASAP7_75t_L
set gate_early_ps  12.0
set gate_step_ps   16.0
set gate_delay_max 3

# {gate {offset count port_latest}}: the mean arrival at SS of the
# registers behind each clock gate of the clock, in ps from the mean of all
# its registers, and the latest of those among them that are on port paths
# (dict ports), or "none"
proc gate_offsets {clock {ports {}}} {
  lassign [::clock_arrival::measure $clock] name pins means
  set mean [dict get $means ss]
  set sums [dict create]
  set counts [dict create]
  set latest [dict create]
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set driver [driver_of [clock_origin [$iterm getNet]]]
    if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} continue
    set gate [[$driver getInst] getName]
    dict incr counts $gate
    set offset [expr {[dict get $corners ss] - $mean}]
    dict set sums $gate [expr {([dict exists $sums $gate] ? [dict get $sums $gate] : 0.0) + $offset}]
    if {[dict exists $ports [[$iterm getInst] getName]]} {
      dict set latest $gate [expr {[dict exists $latest $gate] ? max([dict get $latest $gate], $offset) : $offset}]
    }
  }
  set offsets [dict create]
  dict for {gate count} $counts {
    set port_latest [expr {[dict exists $latest $gate] ? [sta::time_sta_ui [dict get $latest $gate]] : "none"}]
    dict set offsets $gate [list [sta::time_sta_ui [expr {[dict get $sums $gate] / $count}]] $count $port_latest]
  }
  return $offsets
}

# Later subtrees. The tree builder balances each gate's subtree against
# the rest with delay buffers of its own (delaybuf_*) in front of the gate,
# on its own estimate before the leaves are resized here. On run r34 the
# write stage's copy gate was fed through four of them and a leaf, and its
# registers came up to 58.7 ps after core_clk's mean at SS on the routed
# database; the last of them ends a scan chain, so it is on a port path,
# and sign-off holds such registers within 46.9 ps of the mean (the tree
# stage's estimate read 56.2 ps). A gate with a register on a port path
# more than port_late_ps after its clock's mean at SS has its clock pin
# moved up its feed, through buffers only, to the net whose arrival brings
# its registers' mean nearest the clock's; buffers left with no load go.
# This is done once: moving every late gate, in rounds, put 64 gates on the
# trunk nets, whose added wire made their other subtrees late in turn. A
# gate that comes out early gets delay buffers in the next step.
set port_late_ps 30.0
set ports [port_registers $block]

# Clock arrival at SS of an instance pin, in ps
proc pin_arrival_ss {clock iterm} {
  set pin [lindex [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] 0]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $arrivals $clock ss]]
}

# {net arrival}: each net up the pin's feed through buffers, with the
# arrival at SS at the input of the buffer that it drives on the way
proc feed_nets {clock iterm} {
  set nets {}
  set net [$iterm getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} break
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
    lappend nets [list $net [pin_arrival_ss $clock $input]]
  }
  return $nets
}

# Buffers whose output net is left with no load go, up the feed
proc remove_unloaded {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} return
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} return
    set inst [$driver getInst]
    set up [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $up
  }
}

set gate_moves 0
foreach clock {core_clk cfg_clk} {
  dict for {gate entry} [gate_offsets $clock $ports] {
    lassign $entry offset count port_latest
    if {$port_latest eq "none" || $port_latest <= $port_late_ps} continue
    set clock_pin [[$block findInst $gate] findITerm CLK]
    set now [pin_arrival_ss $clock $clock_pin]
    set best ""
    set best_offset $offset
    foreach entry [feed_nets $clock $clock_pin] {
      lassign $entry net arrival
      set predicted [expr {$offset - ($now - $arrival)}]
      if {abs($predicted) < abs($best_offset)} {
        set best $net
        set best_offset $predicted
      }
    }
    if {$best eq ""} {
      puts [format "cts: %s %s, %d registers %.1f ps after the mean at ss, port register %.1f, left" \
              $clock $gate $count $offset $port_latest]
      continue
    }
    puts [format "cts: %s %s, %d registers %.1f ps after the mean at ss, port register %.1f, moved to %s (%.1f ps predicted)" \
            $clock $gate $count $offset $port_latest [$best getName] $best_offset]
    set old_net [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $best
    remove_unloaded $old_net
    incr gate_moves
  }
}
estimate_parasitics -placement
puts "cts: $gate_moves late clock gates moved up their feed"

set gate_delays 0
foreach clock {core_clk cfg_clk} {
  for {set round 0} {$round < 2} {incr round} {
    set added 0
    dict for {gate entry} [gate_offsets $clock] {
      lassign $entry offset count
      if {$offset >= -$gate_early_ps} continue
      set delays [expr {min($gate_delay_max, int(round(-$offset / $gate_step_ps)))}]
      set inst [$block findInst $gate]
      set clock_pin [get_pins [$inst getName]/CLK]
      if {[llength $clock_pin] != 1} {
        error "cts: no clock pin found for the gate $gate"
      }
      lassign [inst_centre $inst] gate_x gate_y
      puts [format "cts: %s %s, %d registers %.1f ps before the mean at ss, %d delay buffers" \
              $clock $gate $count [expr {-$offset}] $delays]
      for {set index 0} {$index < $delays} {incr index} {
        insert_buffer -load_pins $clock_pin -buffer_cell $balance_buffer \
          -location [list [expr {$gate_x / $dbu}] [expr {$gate_y / $dbu}]] \
          -buffer_name gate_delay_$gate_delays -net_name gate_delay_net_$gate_delays
        incr gate_delays
        incr added
      }
    }
    estimate_parasitics -placement
    if {!$added} break
  }
  set worst 0.0
  dict for {gate entry} [gate_offsets $clock] {
    set worst [expr {min($worst, [lindex $entry 0])}]
  }
  puts [format "cts: %s gated subtrees, earliest mean %.1f ps from the clock's mean at ss" $clock $worst]
}
puts "cts: $gate_delays delay buffers in front of clock gates"

# ----------------------------------------------------------------------------
# Tree balance between the clocks
# ----------------------------------------------------------------------------

# core_clk and cfg_clk are timed as synchronous, so their mean arrivals are
# matched at SS by a chain of buffers at the root of the earlier tree, to
# within half a buffer's delay. Each buffer of the chain adds about 16 ps.
set balance_step   16.0
set balance_count  0
for {set round 0} {$round < 4} {incr round} {
  set core_arrival [mean_clock_arrival core_clk ss]
  set cfg_arrival  [mean_clock_arrival cfg_clk ss]
  set gap [expr {$core_arrival - $cfg_arrival}]
  puts [format "cts: mean arrival at ss, core_clk %.1f ps, cfg_clk %.1f ps" $core_arrival $cfg_arrival]
  set count [expr {int(round(abs($gap) / $balance_step))}]
  if {$count == 0} break
  set early_clock [expr {$gap > 0 ? "cfg_clk" : "core_clk"}]
  set port [$block findBTerm $early_clock]
  set pin_box [$port getBBox]
  set location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}] 3.0]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $balance_buffer -net [[$port getNet] getName] -location $location \
      -buffer_name ${early_clock}_balance_$balance_count
    incr balance_count
  }
  estimate_parasitics -placement
}
puts "cts: $balance_count balance buffers"

# ----------------------------------------------------------------------------
# Read registers against the SRAM read clocks
# ----------------------------------------------------------------------------

# The destination read registers take SRAM read data, the worst setup path
# of release 1.0, and sit behind their own clock gate. With the SRAMs hung
# on a register leaf, the gated read registers were clocked 51 ps before
# the SRAMs' read clocks at SS (run r30, -23.2 ps); with leaves of their
# own the registers came 11.6 ps after them. Should the registers lead, a
# chain of buffers in front of the gate's clock pin brings their mean
# arrival to that of the read clocks.
proc arrival_ss {pin_name} {
  set pin [lindex [get_pins $pin_name] 0]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $arrivals core_clk ss]]
}

proc mean_arrival_ss {pin_names} {
  set sum 0.0
  foreach pin_name $pin_names {
    set sum [expr {$sum + [arrival_ss $pin_name]}]
  }
  return [expr {$sum / [llength $pin_names]}]
}

set read_clocks {}
set read_registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend read_clocks [$inst getName]/clk1
  } elseif {[regexp {^pipeline\.read\.quad_(luma|cb|cr)\\?\[} [$inst getName]]} {
    lappend read_registers [$inst getName]/CLK
  }
}
set read_gate [$block findInst pipeline.read.merged_reads.read_gate.gate]
if {$read_gate eq "NULL" || ![llength $read_clocks] || ![llength $read_registers]} {
  error "cts: the read gate, the SRAM read clocks or the read registers are missing"
}
set read_delays 0
for {set index 0} {$index < 8} {incr index} {
  set gap [expr {[mean_arrival_ss $read_clocks] - [mean_arrival_ss $read_registers]}]
  puts [format "cts: read registers %.1f ps before the SRAM read clocks at ss" $gap]
  if {$gap < $balance_step / 2} break
  lassign [inst_centre $read_gate] gate_x gate_y
  insert_buffer -load_pins [get_pins [$read_gate getName]/CLK] -buffer_cell $balance_buffer \
    -location [list [expr {$gate_x / $dbu}] [expr {$gate_y / $dbu}]] \
    -buffer_name read_gate_delay_$read_delays -net_name read_gate_delay_net_$read_delays
  incr read_delays
  estimate_parasitics -placement
}
puts "cts: $read_delays delay buffers in front of the read gate"

# The port registers' spread about each clock's mean at SS, for the record
foreach clock {core_clk cfg_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  set mean [dict get $means ss]
  set low 1.0
  set high -1.0
  dict for {pin corners} $pins {
    if {![dict exists $ports [[[sta::sta_to_db_pin $pin] getInst] getName]]} continue
    set offset [expr {[dict get $corners ss] - $mean}]
    set low [expr {min($low, $offset)}]
    set high [expr {max($high, $offset)}]
  }
  puts [format "cts: %s port registers %.1f to %.1f ps about the mean at ss" \
          $clock [sta::time_sta_ui $low] [sta::time_sta_ui $high]]
}

# ----------------------------------------------------------------------------
# Timing repair at SS and FF
# ----------------------------------------------------------------------------

# The hold margin covers the fast corner's extraction and the flat timing
# of the top, each a few ps worse than the estimate here.
report_stage 4_cts_before_repair

# fab_rvalid's paths to the load buffers' clock gates read 40 ps worse at
# global route than on these estimates, and the repair can't change a
# clock gate, so every gate within that margin takes LVT here (run r14)
puts "cts: [swap_gate_vt 40] clock gates to LVT"
estimate_parasitics -placement

repair_timing -setup -setup_margin 0 -repair_tns 100
repair_hold 15

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 4_cts

write_db $results_dir/4_cts.odb
