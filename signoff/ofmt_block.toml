# ============================================================================
# ofmt_block.toml : sign-off settings that both speed grades share
# ============================================================================

# Included by signoff/ofmt.toml (800 MHz) and signoff/ofmt_900.toml (900 MHz),
# which add the grade's limits, design file, databases and modes.

# Macro models
# The platform's fakeram models OR a write into the old word, so every
# simulation uses the behavioural models that replace the word.

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

# ============================================================================
# Clock timing
# ============================================================================

# In shift mode clk still clocks the two divider flops, which test_mode holds.
[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.038]

# ============================================================================
# Port timing
# ============================================================================

# div_align comes from the SoC clock controller, synchronous to clk.
[[timing.port]]
name     = "div_align"
input_ns = [0.1, 0.5]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# The tester drives and strobes the functional pins on scan_clk in shift mode.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ============================================================================
# Power
# ============================================================================

# Feed points stand in for the chip's bumps, one on every M9 strap at the
# 40 um pitch of each rail. Both source lists are copied from the flow's
# feed_points.rpt, written by flow/feed_points.tcl at the floorplan. Every
# row buffer macro is taken as active.
[power]
sources.VDD = [["M9", 24.160, 22.160], ["M9", 24.160, 62.160], ["M9", 24.160, 102.160], ["M9", 24.160, 142.160], ["M9", 64.160, 22.160], ["M9", 64.160, 62.160], ["M9", 64.160, 102.160], ["M9", 64.160, 142.160], ["M9", 104.160, 22.160], ["M9", 104.160, 62.160], ["M9", 104.160, 102.160], ["M9", 104.160, 142.160], ["M9", 144.160, 22.160], ["M9", 144.160, 62.160], ["M9", 144.160, 102.160], ["M9", 144.160, 142.160], ["M9", 184.160, 22.160], ["M9", 184.160, 62.160], ["M9", 184.160, 102.160], ["M9", 184.160, 142.160]]
sources.VSS = [["M9", 4.160, 22.160], ["M9", 4.160, 62.160], ["M9", 4.160, 102.160], ["M9", 4.160, 142.160], ["M9", 44.160, 22.160], ["M9", 44.160, 62.160], ["M9", 44.160, 102.160], ["M9", 44.160, 142.160], ["M9", 84.160, 22.160], ["M9", 84.160, 62.160], ["M9", 84.160, 102.160], ["M9", 84.160, 142.160], ["M9", 124.160, 22.160], ["M9", 124.160, 62.160], ["M9", 124.160, 102.160], ["M9", 124.160, 142.160], ["M9", 164.160, 22.160], ["M9", 164.160, 62.160], ["M9", 164.160, 102.160], ["M9", 164.160, 142.160], ["M9", 204.160, 22.160], ["M9", 204.160, 62.160], ["M9", 204.160, 102.160], ["M9", 204.160, 142.160]]
macro_mw.fakeram_256x128 = 1.5
macro_mw.fakeram7_256x32 = 0.4

# ============================================================================
# Crossings
# ============================================================================

# The reset pins are asynchronous. In func mode each reaches only the first
# stage of a two-flop synchronizer in its own domain.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "rst_h_n", "rst_q_n"]
modes  = ["func"]
reason = "asynchronous reset pins, synchronized for assertion and release in their own domains"

# In shift mode test_mode bypasses the synchronizers and the pins, held high
# through a shift, reach the reset logic directly.
[[crossing]]
scheme = "other"
from   = ["rst_n", "rst_h_n", "rst_q_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers in shift mode, and the reset pins are held high through every shift"

# ============================================================================
# Goals
# ============================================================================

# Hold margin for chip integration, over every mode and corner
[[goal]]
figure = "hold_slack_ns"
min    = 0.010

# ============================================================================
# Inserted logic
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops after floorplan, and the eight chains are stitched by location after global placement"

# ============================================================================
# Allowed structures
# ============================================================================

[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp", "s_axil_rresp"]
reason = "the control port answers every access with OKAY, so both response fields are tied to 0"

# No register is wider than SURFACES (16 bits) and unlisted bits read 0.
[[allow]]
what   = "constant_output"
names  = ["s_axil_rdata[16]", "s_axil_rdata[17]", "s_axil_rdata[18]", "s_axil_rdata[19]", "s_axil_rdata[20]", "s_axil_rdata[21]", "s_axil_rdata[22]", "s_axil_rdata[23]", "s_axil_rdata[24]", "s_axil_rdata[25]", "s_axil_rdata[26]", "s_axil_rdata[27]", "s_axil_rdata[28]", "s_axil_rdata[29]", "s_axil_rdata[30]", "s_axil_rdata[31]"]
reason = "read data bits 31:16 belong to no register field and always read 0"

# Address bits 1:0 are ignored, and the widest writable field is HEIGHT_M1
# (bits 9:0), so the upper write data bits and byte enables are never used.
[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "word addressing ignores address bits 1:0, and no register field lies above write data bit 9"
