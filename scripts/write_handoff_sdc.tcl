# ============================================================================
# write_handoff_sdc.tcl    Stand-alone SDC for one mode and corner
# ============================================================================

# Run as: HANDOFF_DB=DB HANDOFF_SPEF=SPEF HANDOFF_MODE=func|shift
#         HANDOFF_CORNER=ss|ff HANDOFF_SDC=FILE openroad -exit -no_init write_handoff_sdc.tcl
#
# The project SDC is read as sign-off reads it and every constraint it sets
# is written out with its values, in the order and with the comments of the
# project SDC. A port delay that counts from the mean clock arrival at the
# registers gets that arrival, as timed here, added in as a number.
set project_sdc  constraints/termite_rop.sdc
set corner       $::env(HANDOFF_CORNER)
set handoff_mode $::env(HANDOFF_MODE)
set handoff_file $::env(HANDOFF_SDC)

read_db $::env(HANDOFF_DB)
source [file dirname [info script]]/corner_libraries.tcl
read_spef $::env(HANDOFF_SPEF)

# ============================================================================
# Project SDC
# ============================================================================

set sdc_channel  [open $project_sdc]
set source_lines [split [read $sdc_channel] "\n"]
close $sdc_channel

# Every SDC command that begins a line of the file is traced, so each call
# is kept with its line and its arguments as evaluated
proc record_call {command_line operation} {
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source"} break
  }
  if {[file normalize [dict get $frame file]] ne [file normalize $::project_sdc]} return
  set line [dict get $frame line]
  set command [lindex $command_line 0]
  if {![regexp "^\\s*$command\\M" [lindex $::source_lines $line-1]]} {
    error "write_handoff_sdc: $command came from line $line without being on it"
  }
  lappend ::calls [list $line $command_line]
}

set calls  {}
set traced {}
foreach line $source_lines {
  if {[regexp {^\s*((?:create|set|group|remove|reset)_\w+)} $line -> command] && $command ni $traced} {
    lappend traced $command
    trace add execution $command enter record_call
  }
}

set ::env(SIGNOFF_MODE) $handoff_mode
set ::clock_tree_built  1
source $project_sdc

foreach command $traced {
  trace remove execution $command enter record_call
}

# ============================================================================
# Objects as queries
# ============================================================================

set input_names  [lsort -dictionary [lmap port [all_inputs] {sta::get_full_name $port}]]
set output_names [lsort -dictionary [lmap port [all_outputs] {sta::get_full_name $port}]]
set clock_names  [lsort -dictionary [lmap clock [all_clocks] {sta::get_name $clock}]]
set bus_width    {}
foreach port [get_ports *] {
  if {[regexp {^(.+)\[\d+\]$} [sta::get_full_name $port] -> bus]} {
    dict incr bus_width $bus
  }
}

proc braced {names} {
  if {[llength $names] == 1 && [regexp {^[\w.]+$} [lindex $names 0]]} {
    return [lindex $names 0]
  }
  return "{[join $names]}"
}

# Ports come back as whole buses where every bit is listed, and as
# all_inputs or all_outputs where the list is exactly one of those
proc port_query {ports} {
  set names [lsort -dictionary [lmap port $ports {sta::get_full_name $port}]]
  if {$names eq $::input_names} {
    return {[all_inputs]}
  }
  if {$names eq $::output_names} {
    return {[all_outputs]}
  }
  set listed {}
  foreach name $names {
    if {[regexp {^(.+)\[\d+\]$} $name -> bus]} {
      dict incr listed $bus
    }
  }
  set patterns {}
  foreach name $names {
    if {[regexp {^(.+)\[\d+\]$} $name -> bus] && [dict get $listed $bus] == [dict get $::bus_width $bus]} {
      set name "$bus\[*\]"
    }
    if {$name ni $patterns} {
      lappend patterns $name
    }
  }
  return "\[get_ports [braced $patterns]\]"
}

proc word_text {word} {
  if {$word eq [current_design]} {
    return {[current_design]}
  }
  if {$word ne "" && [string is list $word]} {
    set kinds [lsort -unique [lmap element $word {
      expr {[regexp {^_[0-9a-f]+_p_(\w+)$} $element -> kind] ? $kind : "value"}
    }]]
    switch $kinds {
      Port {
        return [port_query $word]
      }
      Clock {
        set names [lsort -dictionary [lmap clock $word {sta::get_name $clock}]]
        return [expr {$names eq $::clock_names ? {[all_clocks]} : "\[get_clocks [braced $names]\]"}]
      }
      Pin {
        return "\[get_pins [braced [lmap pin $word {sta::get_full_name $pin}]]\]"
      }
      Instance {
        return "\[get_cells [braced [lmap inst $word {sta::get_full_name $inst}]]\]"
      }
      Net {
        return "\[get_nets [braced [lmap net $word {sta::get_full_name $net}]]\]"
      }
      value {}
      default {
        error "write_handoff_sdc: no query for the objects $kinds"
      }
    }
  }
  if {$word eq "" || [regexp {[\s\[\]$;"\\{}]} $word]} {
    return "{$word}"
  }
  return $word
}

# ============================================================================
# Reference pins as numbers
# ============================================================================

# A delay with -reference_pin counts from the clock's arrival at that pin:
# late for -max and early for -min, as OpenSTA takes it. Input delays add
# the arrival and output delays subtract it.
set arrivals {}

proc resolve_reference {words} {
  set at    [lsearch -exact $words -reference_pin]
  set pin   [lindex $words $at+1]
  set words [lreplace $words $at [expr {$at + 1}]]
  set clock [lindex $words [lsearch -exact $words -clock]+1]
  foreach option {-clock_fall -rise -fall -source_latency_included -network_latency_included} {
    if {$option in $words} {
      error "write_handoff_sdc: $option with -reference_pin is not resolved"
    }
  }
  if {[lmap pin_clock [get_property $pin clocks] {sta::get_name $pin_clock}] ne [list $clock]} {
    error "write_handoff_sdc: [sta::get_full_name $pin] is not clocked by $clock alone"
  }
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  dict set ::arrivals $clock [list $early $late]

  for {set index 1} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {![string is double -strict $word]} {
      if {$word eq "-clock"} {
        incr index
      }
      continue
    }
    break
  }
  set delay [lindex $words $index]
  set sign  [expr {[lindex $words 0] eq "set_input_delay" ? 1 : -1}]

  set resolved {}
  foreach {side arrival} [list -max $late -min $early] {
    if {"-max" ni $words && "-min" ni $words} {
      set command [linsert $words 1 $side]
      set place   [expr {$index + 1}]
    } elseif {$side in $words} {
      set command $words
      set place   $index
    } else {
      continue
    }
    lappend resolved [lreplace $command $place $place [format %.3f [expr {$delay + $sign * $arrival}]]]
  }
  return $resolved
}

# ============================================================================
# Sections and comments of the project SDC
# ============================================================================

# Ruled titles start sections. A call takes the nearest comment run above
# it in its section that is not indented deeper than its own line, so
# comments in branches that were not taken are left out.
set ruler {^\s*#\s*[=-]{20,}\s*$}
set sections {}
set runs     {}
set count    [llength $source_lines]
for {set index 0} {$index < $count} {incr index} {
  set text [lindex $source_lines $index]
  if {[regexp $ruler $text] && [regexp $ruler [lindex $source_lines $index+2]]} {
    if {$index > 0} {
      lappend sections [list [expr {$index + 1}] [string trim [string range [lindex $source_lines $index+1] 1 end]]]
    }
    incr index 2
    continue
  }
  if {[regexp {^(\s*)#} $text -> indent]} {
    set first $index
    while {$index + 1 < $count && [regexp {^\s*#} [lindex $source_lines $index+1]]
           && ![regexp $ruler [lindex $source_lines $index+1]]} {
      incr index
    }
    lappend runs [list [expr {$first + 1}] [expr {$index + 1}] [string length $indent]]
  }
}

# ============================================================================
# Hand-off SDC
# ============================================================================

# Paragraphs of lines, a blank line between each
set paragraphs   {}
set paragraph    {}
set shown_title  ""
set shown_runs   {}
set shown_note   0
set previous     0

proc close_paragraph {} {
  if {[llength $::paragraph]} {
    lappend ::paragraphs $::paragraph
    set ::paragraph {}
  }
}

set resolved_calls {}
foreach call $calls {
  lassign $call line command_line
  set words [lrange $command_line 0 end]
  if {"-reference_pin" in $words} {
    lappend resolved_calls [list $line 1 [resolve_reference $words]]
  } else {
    lappend resolved_calls [list $line 0 [list $words]]
  }
}

foreach call $resolved_calls {
  lassign $call line referenced commands

  set title ""
  set section_start 0
  foreach section $sections {
    if {[lindex $section 0] < $line} {
      lassign $section section_start title
    }
  }
  if {$title ne $shown_title} {
    close_paragraph
    lappend paragraphs [list "# [string repeat = 76]" "# $title" "# [string repeat = 76]"]
    set shown_title $title
  }

  if {$referenced && !$shown_note} {
    close_paragraph
    lappend paragraph "# Input delays include the clock arrival at the register nearest the mean"
    lappend paragraph "# arrival and output delays have it taken off, early for -min and late"
    lappend paragraph "# for -max, as timed on the routed layout at [string toupper $corner]:"
    foreach clock [lsort [dict keys $arrivals]] {
      lassign [dict get $arrivals $clock] early late
      lappend paragraph [format "#   %-9s %9.3f ps early %9.3f ps late" $clock $early $late]
    }
    set shown_note 1
  }

  set comment ""
  set indent  [string length [lindex [regexp -inline {^\s*} [lindex $source_lines $line-1]] 0]]
  foreach run $runs {
    lassign $run first last run_indent
    if {$first > $section_start && $last < $line && $run_indent <= $indent} {
      set comment $run
    }
  }
  if {$comment ne "" && $comment ni $shown_runs} {
    close_paragraph
    lassign $comment first last run_indent
    for {set index $first} {$index <= $last} {incr index} {
      lappend paragraph [string range [lindex $source_lines $index-1] $run_indent end]
    }
    lappend shown_runs $comment
  } elseif {[lsearch -regexp [lrange $source_lines $previous [expr {$line - 2}]] {^\s*$}] >= 0} {
    close_paragraph
  }

  foreach command $commands {
    lappend paragraph [join [lmap word $command {word_text $word}]]
  }
  set previous $line
}
close_paragraph

# Command names padded to one width in each paragraph
set file_name [file tail $handoff_file]
set channel   [open $handoff_file w]
puts $channel "# [string repeat = 76]"
puts $channel [format "# %s    Stand-alone %s mode constraints at %s" $file_name $handoff_mode [string toupper $corner]]
puts $channel "# [string repeat = 76]"
puts $channel ""
puts $channel "# Generated by scripts/write_handoff_sdc.tcl from $project_sdc,"
puts $channel "# timed on the routed database with its extracted parasitics. Units are"
puts $channel "# ps and fF, as in the ASAP7 libraries."
foreach lines $paragraphs {
  set width 0
  foreach text $lines {
    if {[string index $text 0] ne "#"} {
      set width [expr {max($width, [string length [lindex [split $text] 0]])}]
    }
  }
  puts $channel ""
  foreach text $lines {
    if {[string index $text 0] ne "#"} {
      set first [lindex [split $text] 0]
      set text  [format "%-*s %s" $width $first [string range $text [string length $first]+1 end]]
    }
    puts $channel $text
  }
}
close $channel
puts "write_handoff_sdc: $handoff_file, [llength $calls] constraints from $project_sdc"
