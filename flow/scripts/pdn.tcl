# ============================================================================
# pdn.tcl    Supply grid from M1 rails to M9 straps
# ============================================================================

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, fed from M9. The core outline is the L, so every layer stops
# at the notch.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 pairs every 2.7 um: the worst drop sat on a clock buffer's own rails,
# 21.3 mV against a mean of 5.6 mV within 3 um (run r11), so the rails
# reach a via stack in half the length
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 21.6 -offset 2.0
# M8 and M9 pairs every 7.2 um: a 16 um bump pad then covers two straps of
# its net, and the top mesh has three times the width of the 21.6 um pitch,
# which gave 4.24% of VSS drop (run r07)
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 7.2  -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 7.2  -offset 4.0

# Cut pitches above M6 keep the via arrays within the deck's V6 and V8 spacing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM grid: M5 stripes across the macros' M4 supply stripes. Its halo
# (left, bottom, right, top) is where the core grid stops. Below and above
# an SRAM it is zero, so the core M5 straps reach the macro's edge: with the
# placement halo there as well, they stopped at y = 16.76 um under an SRAM
# that starts at 19.44 um, and the rows up to 17.28 um reached a via stack
# only past the SRAM's ends (3.00% of VSS drop on a clock buffer there, run
# r12). The sides keep the halo, clear for the SRAM's pins on M4.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells sram_1r1w_128x64 \
  -halo [list $macro_halo 0 $macro_halo 0]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "pdn: $net has unconnected shapes or instances"
  }
}
