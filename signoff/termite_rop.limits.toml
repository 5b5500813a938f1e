# ------------------------------------------------------------------------------
# termite_rop.limits.toml    Sign-off limits from the partition hand-off sheet
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000                       # ceiling: twice the 50,000-cell estimate

[limits]
ir_drop_pct = 3                      # per rail, static, with 3.5 mW per SRAM

[routing]
top_layer        = "M7"              # signal and clock on M1 to M7
top_supply_layer = "M9"              # M8 and M9 carry power from the top

[power.macro_mw]
sram_1r1w_128x64 = 3.5               # assumed power of each tile-buffer SRAM

[timing]
max_fanout = 32

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 0.938               # 1,066 MHz
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name           = ["cfg_clk"]
modes          = ["func"]
period_ns      = 1.876               # 533 MHz, core_clk divided by two
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0                # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.028]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

[[timing.port]]
name      = ["quad_*"]
modes     = ["func"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name      = ["drain_*"]
modes     = ["func"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name      = ["fab_*"]
modes     = ["func"]
input_ns  = [0.0, 0.515]
output_ns = [0.0, 0.515]

[[timing.port]]
name      = ["axil_*"]
modes     = ["func"]
input_ns  = [0.0, 0.940]
output_ns = [0.0, 0.940]

[[timing.port]]
name       = ["scan_*"]
modes      = ["func", "shift"]
input_pct  = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ------------------------------------------------------------------------------
# Throughput, from the sustained workload
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_opaque_quads_per_kcycle"
min    = 1000                        # one opaque, fully covered quad a cycle

[[goal]]
figure = "bench_merge_quads_per_kcycle"
min    = 500                         # one read-convert-merge quad per two cycles

# ------------------------------------------------------------------------------
# Outline, frozen with the RTL from the 54% starting utilisation
# ------------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 24682                       # bounding box 198.720 x 124.200 um
