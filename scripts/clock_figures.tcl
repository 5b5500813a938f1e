# ============================================================================
# clock_figures.tcl    Figures of the clock tree on a database
# ============================================================================

# Run as:
#   FIGURES_DB=DB [FIGURES_SPEF=SPEF] FIGURES_OUT=FILE \
#   PLATFORM_DIR=... VIEWS_DIR=views ASAP7_VT_FLAVOURS='R L SL' \
#   openroad -exit -no_init scripts/clock_figures.tcl
#
# Prints, at SS and FF, each clock's mean register arrival, the spread of
# its registers about that mean, the port register skew (the registers on
# paths from and to the ports, scan_in and scan_out included, scan_en, held
# constant in each mode, aside; run r34's sign-off counted a scan chain's
# end that a count without the scan ports missed), the worst clock pin slew, the SRAM clock pins' slew and the mean
# arrival of the SRAM read clocks against that of the read registers that
# take their data. Without FIGURES_SPEF the placement estimate is used.
# The tree's cells are counted by master. Stops with an error where a
# figure has nothing to measure.

set script_dir [file dirname [info script]]
set views_dir  $::env(VIEWS_DIR)
read_db $::env(FIGURES_DB)
source [file join $script_dir .. flow scripts libraries.tcl]
source [file join $script_dir .. flow scripts constraints.tcl]
set ::clock_tree_built 1
read_constraints [file join $script_dir .. constraints termite_rop.sdc]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(FIGURES_SPEF)]} {
  read_spef -corner ss $::env(FIGURES_SPEF)
  read_spef -corner ff $::env(FIGURES_SPEF)
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set lines {}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

source [file join $script_dir .. flow scripts port_registers.tcl]

set ports [port_registers $block]
if {![dict size $ports]} {
  error "clock_figures: no register on a port path"
}

foreach clock {core_clk cfg_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    error "clock_figures: $clock reaches no register"
  }
  foreach corner {ss ff} {
    set mean [dict get $means $corner]
    set low 1.0
    set high -1.0
    set port_low 1.0
    set port_high -1.0
    set port_count 0
    dict for {pin corners} $pins {
      set offset [expr {[dict get $corners $corner] - $mean}]
      set low [expr {min($low, $offset)}]
      set high [expr {max($high, $offset)}]
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {[dict exists $ports [$inst getName]]} {
        incr port_count
        set port_low [expr {min($port_low, $offset)}]
        set port_high [expr {max($port_high, $offset)}]
      }
    }
    lappend lines "$clock $corner mean_register_arrival_ps [ps $mean]"
    lappend lines "$clock $corner register_offsets_ps [ps $low] [ps $high]"
    if {$port_count} {
      lappend lines "$clock $corner port_registers $port_count"
      lappend lines "$clock $corner port_register_offsets_ps [ps $port_low] [ps $port_high]"
      lappend lines "$clock $corner port_register_skew_ps [ps [expr {max(-$port_low, $port_high)}]]"
    }
  }
}

# Clock pin slew of every register, gate and SRAM
set sram_clocks {}
set read_registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin {clk0 clk1} { lappend sram_clocks [$inst getName]/$pin }
  } elseif {[regexp {^pipeline\.read\.quad_(luma|cb|cr)\\?\[} [$inst getName]]} {
    lappend read_registers [$inst getName]/CLK
  }
}
if {[llength $sram_clocks] != 12 || ![llength $read_registers]} {
  error "clock_figures: [llength $sram_clocks] SRAM clock pins and [llength $read_registers] read registers found"
}

# slew_max is the worst over the corners loaded, SS here
set worst 0.0
set worst_pin ""
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew eq "INF"} continue
  if {$slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
}
lappend lines [format "all clock_pin_slew_ps %.1f %s" $worst $worst_pin]
set worst 0.0
foreach name $sram_clocks {
  set worst [expr {max($worst, [get_property [get_pins $name] slew_max])}]
}
lappend lines [format "sram clock_pin_slew_ps %.1f" $worst]

# SRAM read clocks against the read registers, at each corner
proc mean_arrival {pin_names corner} {
  set sum 0.0
  foreach pin_name $pin_names {
    set pin [lindex [get_pins $pin_name] 0]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set sum [expr {$sum + [dict get $arrivals core_clk $corner]}]
  }
  return [expr {$sum / [llength $pin_names]}]
}
set read_clocks [lsearch -all -inline $sram_clocks */clk1]
foreach corner {ss ff} {
  set sram [mean_arrival $read_clocks $corner]
  set registers [mean_arrival $read_registers $corner]
  lappend lines "sram $corner read_clock_arrival_ps [ps $sram]"
  lappend lines "sram $corner read_register_arrival_ps [ps $registers]"
  lappend lines "sram $corner read_registers_after_read_clocks_ps [ps [expr {$registers - $sram}]]"
}

# Tree cells by master: buffers and inverters on clock nets, and the gates
set masters [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    dict incr masters $master
    continue
  }
  if {![regexp {^(BUF|INV)} $master]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  if {[[$output getNet] getSigType] eq "CLOCK"} {
    dict incr masters $master
  }
}
dict for {master count} $masters {
  lappend lines "tree cells $master $count"
}

set out [open $::env(FIGURES_OUT) w]
puts $out "# generated by scripts/clock_figures.tcl from $::env(FIGURES_DB)"
puts $out [join $lines "\n"]
close $out
puts [join $lines "\n"]
