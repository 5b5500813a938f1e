# ============================================================================
# grt.tcl    Global route, repair on its parasitics, antennas
# ============================================================================

set script_dir  [file dirname [info script]]
set results_dir $::env(RESULTS_DIR)

read_db $results_dir/4_cts.odb
source $script_dir/stage_setup.tcl
read_tree_constraints

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Stops with an error when overflow remains after the congestion iterations
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route \
  -congestion_iterations 50 \
  -congestion_report_file $reports_dir/5_congestion.rpt \
  -verbose

estimate_parasitics -global_routing
report_stage 5_1_grt_before_repair

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

# The tree stage repairs on placement estimates, which read 26 to 27 ps
# better than the global route (runs r10 and r13), and detailed routing
# lost another 15.6 ps (r13). The setup margin keeps that loss off the ECO.
set grt_setup_margin $::env(GRT_SETUP_MARGIN_PS)
set grt_hold_margin  $::env(GRT_HOLD_MARGIN_PS)

global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/5_congestion_repair_design.rpt

estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $grt_setup_margin -repair_tns 100
repair_hold $grt_hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports_dir/5_congestion_repair_timing.rpt

estimate_parasitics -global_routing
report_stage 5_1_grt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The kit has no antenna rules, so this finds nothing today
repair_antennas -iterations 3
check_antennas -report_file $reports_dir/5_1_grt_antennas.rpt

write_db $results_dir/5_1_grt.odb
