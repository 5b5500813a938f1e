# ============================================================================
# termite_rop.sdc    Timing constraints for the func and shift modes
# ============================================================================

# Units are ps and fF, as in the ASAP7 libraries. Sign-off sets
# SIGNOFF_MODE to func or shift. The flow leaves it unset and gets the func
# clocks with scan_en free.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "termite_rop.sdc: unknown mode $mode"
}
set shift [expr {$mode eq "shift"}]

# ============================================================================
# Clocks
# ============================================================================

# cfg_clk is core_clk divided by two outside the block, with aligned rising
# edges, so both are created at their ports with edges at 0.
if {$shift} {
  set core_period 10000.0
  set cfg_period  10000.0
} else {
  set core_period 938.0
  set cfg_period  1876.0
}

create_clock -name core_clk -period $core_period -waveform [list 0 [expr {$core_period / 2}]] [get_ports core_clk]
create_clock -name cfg_clk  -period $cfg_period  -waveform [list 0 [expr {$cfg_period / 2}]]  [get_ports cfg_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ============================================================================
# Test mode
# ============================================================================

# The flow holds scan_en at 0 until the clock tree is built, so placement
# optimises the functional paths, and leaves it free afterwards, so that
# shift paths get their hold repair too. Sign-off holds it at 0 in func
# mode. In shift mode it is left free: scan_en switches between shift and
# capture cycles at the shift clock, so its net into every scan flop's SE
# pin and every clock gate's test enable is timed from its port, with the
# scan ports' 30% outside budget, for setup and hold, together with the
# shift paths (SE at 1) and the capture paths (SE at 0) at 100 MHz.
if {$mode eq "func" || ($mode eq "flow" && !([info exists ::clock_tree_built] && $::clock_tree_built))} {
  # Functional mode: scan flops take their data input and clock gates
  # follow their enables.
  set_case_analysis 0 [get_ports scan_en]
}

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_max_fanout 32 [current_design]

# ============================================================================
# Port budgets
# ============================================================================

# Delays count from the mean clock arrival at the registers once the tree
# is built. In shift every port has 30% of the period outside.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside  [at_mean_arrival cfg_clk]

set scan_core_delay [expr {0.3 * $core_period}]
set scan_cfg_delay  [expr {0.3 * $cfg_period}]

# Quad input, core_clk
set quad_delay [expr {$shift ? $scan_core_delay : 375}]
set quad_inputs  [get_ports -filter "direction == input"  quad_*]
set quad_outputs [get_ports -filter "direction == output" quad_*]
set_input_delay  {*}$core_outside -max $quad_delay $quad_inputs
set_input_delay  {*}$core_outside -min 0           $quad_inputs
set_output_delay {*}$core_outside -max $quad_delay $quad_outputs
set_output_delay {*}$core_outside -min 0           $quad_outputs

# Drain link, core_clk
set drain_delay [expr {$shift ? $scan_core_delay : 330}]
set drain_inputs  [get_ports -filter "direction == input"  drain_*]
set drain_outputs [get_ports -filter "direction == output" drain_*]
set_input_delay  {*}$core_outside -max $drain_delay $drain_inputs
set_input_delay  {*}$core_outside -min 0            $drain_inputs
set_output_delay {*}$core_outside -max $drain_delay $drain_outputs
set_output_delay {*}$core_outside -min 0            $drain_outputs

# Fabric read master, core_clk
set fabric_delay [expr {$shift ? $scan_core_delay : 515}]
set fabric_inputs  [get_ports -filter "direction == input"  fab_*]
set fabric_outputs [get_ports -filter "direction == output" fab_*]
set_input_delay  {*}$core_outside -max $fabric_delay $fabric_inputs
set_input_delay  {*}$core_outside -min 0             $fabric_inputs
set_output_delay {*}$core_outside -max $fabric_delay $fabric_outputs
set_output_delay {*}$core_outside -min 0             $fabric_outputs

# AXI4-Lite slave, cfg_clk
set axil_delay [expr {$shift ? $scan_cfg_delay : 940}]
set axil_inputs  [get_ports -filter "direction == input"  axil_*]
set axil_outputs [get_ports -filter "direction == output" axil_*]
set_input_delay  {*}$cfg_outside -max $axil_delay $axil_inputs
set_input_delay  {*}$cfg_outside -min 0           $axil_inputs
set_output_delay {*}$cfg_outside -max $axil_delay $axil_outputs
set_output_delay {*}$cfg_outside -min 0           $axil_outputs

# Scan ports
# Chains 0 to 6 hold the core_clk flops and chain 7 the cfg_clk flops.
# scan_en reaches the scan flops and clock gates of both domains.
set scan_core_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set scan_cfg_inputs   [get_ports {scan_in[7]}]
set scan_cfg_outputs  [get_ports {scan_out[7]}]
set_input_delay  {*}$core_outside -max $scan_core_delay $scan_core_inputs
set_input_delay  {*}$core_outside -min 0                $scan_core_inputs
set_output_delay {*}$core_outside -max $scan_core_delay $scan_core_outputs
set_output_delay {*}$core_outside -min 0                $scan_core_outputs
set_input_delay  {*}$cfg_outside  -max $scan_cfg_delay  $scan_cfg_inputs
set_input_delay  {*}$cfg_outside  -min 0                $scan_cfg_inputs
set_output_delay {*}$cfg_outside  -max $scan_cfg_delay  $scan_cfg_outputs
set_output_delay {*}$cfg_outside  -min 0                $scan_cfg_outputs
set_input_delay  {*}$core_outside -max $scan_core_delay [get_ports scan_en]
set_input_delay  {*}$core_outside -min 0                [get_ports scan_en]
set_input_delay  {*}$cfg_outside  -max $scan_cfg_delay  [get_ports scan_en] -add_delay
set_input_delay  {*}$cfg_outside  -min 0                [get_ports scan_en] -add_delay

# ============================================================================
# Resets
# ============================================================================

# core_rst_n is asynchronous and reaches only the first stage of its
# synchroniser. The wire is bounded to one core_clk period and has no hold
# check, because the synchroniser takes it at any time.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# No hold check on the asynchronous core reset, as above.
set_false_path -hold -from [get_ports core_rst_n]

# cfg_rst_n is asynchronous and reaches only the first stage of its
# synchroniser. The wire is bounded to one cfg_clk period and has no hold
# check, because the synchroniser takes it at any time.
set_max_delay $cfg_period -ignore_clock_latency -from [get_ports cfg_rst_n]
# No hold check on the asynchronous cfg reset, as above.
set_false_path -hold -from [get_ports cfg_rst_n]
