# ============================================================================
# port_registers.tcl    Registers on the block's port paths
# ============================================================================

# Sourced by flow/scripts/cts.tcl and scripts/clock_figures.tcl. The
# registers that sign-off's clock check holds within 5% of the period of
# their clock's mean arrival are those on paths from and to the ports,
# scan_in and scan_out included: the last flop of a scan chain drives
# scan_out, and on run r34 one such flop was the check's only miss.
# scan_en is left out, since each mode holds it constant.

# Registers on port paths: from an input through logic to a register's
# data pin, or from a register through logic to an output
proc port_registers {block} {
  set found [dict create]
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {$port eq "scan_en" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [get_clocks -quiet $port]]} continue
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set todo [list $net]
    set seen [dict create]
    while {[llength $todo]} {
      set next {}
      foreach net $todo {
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[[$inst getMaster] isBlock] || [string match ICG* $master]} continue
          set register [regexp {^(DFF|SDF)} $master]
          if {$input && [$iterm isInputSignal]} {
            if {$register} { dict set found [$inst getName] $port; continue }
            foreach out [$inst getITerms] {
              if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
            }
          } elseif {!$input && [$iterm isOutputSignal]} {
            if {$register} { dict set found [$inst getName] $port; continue }
            foreach in [$inst getITerms] {
              if {[$in isInputSignal] && [$in getNet] ne "NULL"} { lappend next [$in getNet] }
            }
          }
        }
      }
      set todo $next
    }
  }
  return $found
}
