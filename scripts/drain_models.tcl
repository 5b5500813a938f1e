# ============================================================================
# drain_models.tcl    Block timing model at one corner
# ============================================================================

# Run as: CHECK_DB=DB CHECK_CORNER=ss|ff CHECK_SDC=SDC CHECK_MODEL=LIB
#         [CHECK_SPEF=SPEF] openroad -exit -no_init drain_models.tcl
#
# Only the one corner's Liberty is read, because with several corners loaded
# the fast model gets the slow clock-to-output. The SDC must have no
# set_driving_cell, which write_timing_model would count into every arc.
set platform_dir $::env(PLATFORM_DIR)
set corner       $::env(CHECK_CORNER)
set tag          [string toupper $corner]
set library_dir  $platform_dir/lib/NLDM

suppress_message STA 1212
suppress_message STA 1111

read_db $::env(CHECK_DB)

# Timing views of this corner only
foreach flavour $::env(ASAP7_VT_FLAVOURS) {
  set vt [expr {$flavour eq "R" ? "RVT" : $flavour eq "L" ? "LVT" : "SLVT"}]
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $library_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release.lib.gz
  }
  read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_liberty $::env(VIEWS_DIR)/sram_1r1w_128x64_$corner.lib

set ::env(SIGNOFF_MODE) func
read_sdc $::env(CHECK_SDC)

# Parasitics: extracted when given, else estimated from placement
set spef ""
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  set spef $::env(CHECK_SPEF)
  read_spef $spef
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# ============================================================================
# Clock insertion
# ============================================================================

# The drain budget counts from the mean core_clk arrival at the registers,
# as in the SDC's port budgets, so that mean is taken here from the same
# timing graph as the model. The SRAM macros are left out of it, as there.
set macros {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend macros [$master getName]
    }
  }
}
set registers 0
foreach pin [all_registers -clock_pins -clock core_clk] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ni $macros} {
    incr registers
  }
}
if {$registers == 0} {
  error "drain_models: no register clock pin of core_clk"
}
if {[info commands mean_clock_arrival] eq ""} {
  error "drain_models: no mean_clock_arrival, the SDC did not source /opt/signoff/sdc.tcl"
}
set insertion [mean_clock_arrival core_clk]
if {![string is double -strict $insertion] || $insertion <= 0} {
  error "drain_models: no mean arrival of core_clk ($insertion)"
}
puts [format "drain_models: %s core_clk insertion %.3f ps, mean arrival at %d register clock pins" \
  $corner $insertion $registers]

# Ports held at a constant, which the model leaves without arcs
set constants {}
foreach port [get_ports *] {
  if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
    lappend constants [get_full_name $port]
  }
}
puts "drain_models: $corner constant ports: [join $constants]"

# ============================================================================
# Model
# ============================================================================

# The design must be timed before the model is written, as it is above.
# Written straight after read_spef, the clock-to-output arcs came out 30 to
# 40 ps under report_checks at SS.
write_timing_model -library_name termite_rop_$corner -cell_name termite_rop $::env(CHECK_MODEL)

# Generator note in the library's comment
set model_file [open $::env(CHECK_MODEL)]
set model [read $model_file]
close $model_file
set inputs [file tail $::env(CHECK_DB)]
if {$spef ne ""} {
  append inputs " and [file tail $spef]"
}
set note [format "Written by scripts/drain_models.tcl (write_timing_model) from %s, func mode, %s, core_clk mean register arrival %.1f ps" \
  $inputs $tag $insertion]
if {![regexp -indices {comment\s*:\s*"";} $model comment]} {
  error "drain_models: no empty comment in the written model"
}
set model [string replace $model {*}$comment "comment : \"$note\";"]
set model_file [open $::env(CHECK_MODEL) w]
puts -nonewline $model_file $model
close $model_file
