# ============================================================================
# handoff_slack.tcl    Worst and port slacks of the netlist under one SDC
# ============================================================================

# Run as: CHECK_NETLIST=V CHECK_SPEF=SPEF CHECK_CORNER=ss|ff CHECK_MODE=func|shift
#         CHECK_SDC=SDC CHECK_SLACK=TSV openroad -exit -no_init handoff_slack.tcl
#
# Writes the worst setup and hold slack, then each port's, one line each.
set platform_dir $::env(PLATFORM_DIR)
set corner       $::env(CHECK_CORNER)

# Physical views, which OpenROAD needs to link the netlist
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $::env(ASAP7_VT_FLAVOURS) {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $::env(VIEWS_DIR)/sram_1r1w_128x64.lef
source [file dirname [info script]]/corner_libraries.tcl

read_verilog $::env(CHECK_NETLIST)
link_design termite_rop
read_spef $::env(CHECK_SPEF)

# The project SDC takes its mode from SIGNOFF_MODE and propagates its
# clocks once the tree is built. A stand-alone SDC needs neither.
set ::env(SIGNOFF_MODE) $::env(CHECK_MODE)
set ::clock_tree_built  1
read_sdc $::env(CHECK_SDC)

set channel [open $::env(CHECK_SLACK) w]
puts $channel [format "worst\t%.3f\t%.3f" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set ports [lmap port [get_ports *] {list [sta::get_full_name $port] $port}]
foreach pair [lsort -dictionary -index 0 $ports] {
  lassign $pair name port
  puts $channel "$name\t[get_property $port slack_max]\t[get_property $port slack_min]"
}
close $channel
