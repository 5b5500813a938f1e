# ------------------------------------------------------------------------------
# termite_rop.toml    Sign-off configuration of the flat block
# ------------------------------------------------------------------------------

include = ["signoff/termite_rop.limits.toml", "signoff/termite_rop.power.toml"]
design  = "design.json"

related_clocks = [["core_clk", "cfg_clk"]]

# ------------------------------------------------------------------------------
# Goals of the project
# ------------------------------------------------------------------------------

# Release 1.2 takes the workload's power at TT to at most 39.0 mW, 10% below
# release 1.1's 43.3 mW (run r27), with the six SRAMs' assumed 21.0 mW
# unchanged, so the standard cells must give up about 4.3 mW of their
# 22.2 mW (datasheet section 16).
[[goal]]
figure = "power_mw"
max    = 39.0

# The flow's results folder; -D results=FOLDER judges another build
[vars]
results = "build/termite_rop"

[files]
synth = "$results/1_synth.v"
odb   = "$results/final.odb"
gds   = "$results/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# The SDC picks its clocks and case analysis from SIGNOFF_MODE.
[[mode]]
name = "func"
sdc  = ["constraints/termite_rop.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/termite_rop.sdc"]

# ------------------------------------------------------------------------------
# Tile buffer SRAM
# ------------------------------------------------------------------------------

[[macro]]
name  = "sram_1r1w_128x64"
lef   = "views/sram_1r1w_128x64.lef"
lib   = { slow = "views/sram_1r1w_128x64_ss.lib", typical = "views/sram_1r1w_128x64_tt.lib", fast = "views/sram_1r1w_128x64_ff.lib" }
model = ["views/sram_1r1w_128x64.v"]

[[rebuilt]]
committed = "views/*"
built     = "build/views/*"

# Feed points under the chip's power bumps, found on the floorplan's straps
[[rebuilt]]
committed = "signoff/termite_rop.power.toml"
built     = "$results/termite_rop.power.toml"

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# The second synchroniser stage also clears the handshake output flops, so
# it is the last stage that must feed only the next flop.
[[crossing]]
scheme = "synchroniser"
from   = ["core_rst_n"]
stages = 2
reason = "asynchronous reset pin, synchronised by three flops in the core_clk domain"

[[crossing]]
scheme = "synchroniser"
from   = ["cfg_rst_n"]
stages = 2
reason = "asynchronous reset pin, synchronised by three flops in the cfg_clk domain"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and their ports are stitched after placement"

# ------------------------------------------------------------------------------
# Constant outputs
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["fab_arlen", "fab_arsize", "fab_arburst"]
reason = "every fabric request is an INCR burst of two 32-byte beats"

[[allow]]
what   = "constant_output"
names  = ["fab_araddr[0]", "fab_araddr[1]", "fab_araddr[2]", "fab_araddr[3]", "fab_araddr[4]", "fab_araddr[5]"]
reason = "fabric requests are whole 64-byte tile rows, so the low address bits are 0"

[[allow]]
what   = "constant_output"
names  = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10)"

# ------------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------------

[[coverage.exclude]]
module = "tile_control"
text   = ["default: begin"]
reason = "a buffer state is reset to EMPTY and loaded only with its seven named codes, so no input reaches the unused code 7"
