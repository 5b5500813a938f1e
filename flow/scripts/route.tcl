# ============================================================================
# route.tcl    Detailed routing, antennas and fill
# ============================================================================

set script_dir  [file dirname [info script]]
set results_dir $::env(RESULTS_DIR)

read_db $results_dir/5_1_grt.odb
source $script_dir/stage_setup.tcl
read_tree_constraints

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route \
  -output_drc $reports_dir/5_route_drc.rpt \
  -drc_report_iter_step 5 \
  -droute_end_iter 64 \
  -verbose 1

check_antennas -report_file $reports_dir/5_route_antennas.rpt

# Detailed routing takes over an hour, so its result is kept before fill
write_db $results_dir/5_route_unfilled.odb

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

# Plain fillers only: the decap cells carry M1 obstructions that can break
# spacing to wires already routed. Each gap takes the flavour of its
# neighbours' implant, so every flavour is offered.
set fillers {}
foreach flavour $vt_flavours {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose
global_connect

write_db $results_dir/5_route.odb

extract_routed $results_dir/5_route.spef
report_stage 5_route
