# ============================================================================
# corner_libraries.tcl    Liberty of one corner, as the flow reads it
# ============================================================================

# Sourced with corner set to ss or ff. The files are those of
# flow/scripts/libraries.tcl, but only this corner's, so that the session
# times one corner alone, as sign-off does.
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
set corner_tag  [string toupper $corner]

# Output pins with timing groups, and the FF corner's extra half-adder and
# XOR arcs, are known faults of the kit's Liberty and do not affect timing.
suppress_message STA 1212
suppress_message STA 1111

foreach flavour $::env(ASAP7_VT_FLAVOURS) {
  set vt [expr {$flavour eq "R" ? "RVT" : $flavour eq "L" ? "LVT" : "SLVT"}]
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $library_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_$release.lib.gz
  }
  read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib
}
read_liberty $::env(VIEWS_DIR)/sram_1r1w_128x64_$corner.lib
