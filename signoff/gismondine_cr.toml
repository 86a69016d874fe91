# ============================================================================
# gismondine_cr.toml : sign-off configuration of the block
# ============================================================================

include = "signoff/gismondine_cr.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/gismondine_cr/results/asap7/gismondine_cr/base/1_2_yosys.v"
odb   = "build/gismondine_cr/results/asap7/gismondine_cr/base/6_final.odb"
gds   = "build/gismondine_cr/results/asap7/gismondine_cr/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and the eight chains stitched by location after placement"

# ----------------------------------------------------------------------------
# Crossings and asynchronous inputs
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["reg_req"]
to     = ["registers.request_synchronizer.first_stage"]
reason = "four-phase request of the asynchronous register port, two stages into clk_smp"

[[crossing]]
scheme = "synchroniser"
from   = ["buffer.rd_acknowledge", "buffer.rd_count[6]", "buffer.rd_gray", "buffer.rd_request",
          "buffer.wr_acknowledge", "buffer.wr_count[6]", "buffer.wr_gray", "buffer.wr_request",
          "pairing.overflow"]
reason = "Gray pointers of the crossing buffer (synthesis merges each pointer's top bit with its binary count's), flush request and acknowledge levels, and the sticky overflow level, each through two stages"

[[crossing]]
scheme = "qualified"
from   = ["reg_write", "reg_addr", "reg_wdata"]
reason = "held data of the register port, stable from 2 ns before reg_req rises until reg_ack falls, and taken only after the synchronized request has risen"

[[crossing]]
scheme = "reset"
from   = ["rst_smp_n"]
to     = ["smp_reset_synchronizer.first_stage", "smp_reset_synchronizer.reset_out_n"]
reason = "asserted asynchronously, released through the clk_smp reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_ch_n"]
to     = ["ch_reset_synchronizer.first_stage", "ch_reset_synchronizer.reset_out_n"]
reason = "asserted asynchronously, released through the clk_ch reset synchronizer"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]",
          "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]",
          "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]",
          "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a writable bit above bit 12; the port keeps the 32-bit width of the register interface"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The copies under views/ come from the layout that make views last built
# (make refresh-views), so a layout that moves them must be committed with
# them.

[[rebuilt]]
committed = "views/gismondine_cr.lef"
built     = "build/gismondine_cr/views/gismondine_cr.lef"

[[rebuilt]]
committed = "views/gismondine_cr_*.lib"
built     = "build/gismondine_cr/views/gismondine_cr_*.lib"

[[rebuilt]]
committed = "views/gismondine_cr_*.sdc"
built     = "build/gismondine_cr/views/gismondine_cr_*.sdc"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Feed points at the chip's bumps (specification, section 10): a 50 um lattice
# from the block's origin, bump (i, j) at x = 25 + 50 i, y = 25 + 50 j, VDD
# where i + j is even and VSS where it is odd. Under each 16 um pad lie three
# M9 straps of its rail (flow/pdn.tcl centres a VSS and VDD pair on every
# bump column, 3.125 um apart, pairs every 6.25 um), each fed at the pad's
# centre and 6 um above and below.
[power]
sources.VDD = [
  ["M9", 20.3125, 19.0], ["M9", 20.3125, 25.0], ["M9", 20.3125, 31.0],
  ["M9", 20.3125, 119.0], ["M9", 20.3125, 125.0], ["M9", 20.3125, 131.0],
  ["M9", 26.5625, 19.0], ["M9", 26.5625, 25.0], ["M9", 26.5625, 31.0],
  ["M9", 26.5625, 119.0], ["M9", 26.5625, 125.0], ["M9", 26.5625, 131.0],
  ["M9", 32.8125, 19.0], ["M9", 32.8125, 25.0], ["M9", 32.8125, 31.0],
  ["M9", 32.8125, 119.0], ["M9", 32.8125, 125.0], ["M9", 32.8125, 131.0],
  ["M9", 70.3125, 69.0], ["M9", 70.3125, 75.0], ["M9", 70.3125, 81.0],
  ["M9", 76.5625, 69.0], ["M9", 76.5625, 75.0], ["M9", 76.5625, 81.0],
  ["M9", 82.8125, 69.0], ["M9", 82.8125, 75.0], ["M9", 82.8125, 81.0],
  ["M9", 120.3125, 19.0], ["M9", 120.3125, 25.0], ["M9", 120.3125, 31.0],
  ["M9", 120.3125, 119.0], ["M9", 120.3125, 125.0], ["M9", 120.3125, 131.0],
  ["M9", 126.5625, 19.0], ["M9", 126.5625, 25.0], ["M9", 126.5625, 31.0],
  ["M9", 126.5625, 119.0], ["M9", 126.5625, 125.0], ["M9", 126.5625, 131.0],
  ["M9", 132.8125, 19.0], ["M9", 132.8125, 25.0], ["M9", 132.8125, 31.0],
  ["M9", 132.8125, 119.0], ["M9", 132.8125, 125.0], ["M9", 132.8125, 131.0],
  ["M9", 170.3125, 69.0], ["M9", 170.3125, 75.0], ["M9", 170.3125, 81.0],
  ["M9", 176.5625, 69.0], ["M9", 176.5625, 75.0], ["M9", 176.5625, 81.0],
  ["M9", 182.8125, 69.0], ["M9", 182.8125, 75.0], ["M9", 182.8125, 81.0],
  ["M9", 220.3125, 19.0], ["M9", 220.3125, 25.0], ["M9", 220.3125, 31.0],
  ["M9", 220.3125, 119.0], ["M9", 220.3125, 125.0], ["M9", 220.3125, 131.0],
  ["M9", 226.5625, 19.0], ["M9", 226.5625, 25.0], ["M9", 226.5625, 31.0],
  ["M9", 226.5625, 119.0], ["M9", 226.5625, 125.0], ["M9", 226.5625, 131.0],
  ["M9", 232.8125, 19.0], ["M9", 232.8125, 25.0], ["M9", 232.8125, 31.0],
  ["M9", 232.8125, 119.0], ["M9", 232.8125, 125.0], ["M9", 232.8125, 131.0],
]
sources.VSS = [
  ["M9", 17.1875, 69.0], ["M9", 17.1875, 75.0], ["M9", 17.1875, 81.0],
  ["M9", 23.4375, 69.0], ["M9", 23.4375, 75.0], ["M9", 23.4375, 81.0],
  ["M9", 29.6875, 69.0], ["M9", 29.6875, 75.0], ["M9", 29.6875, 81.0],
  ["M9", 67.1875, 19.0], ["M9", 67.1875, 25.0], ["M9", 67.1875, 31.0],
  ["M9", 67.1875, 119.0], ["M9", 67.1875, 125.0], ["M9", 67.1875, 131.0],
  ["M9", 73.4375, 19.0], ["M9", 73.4375, 25.0], ["M9", 73.4375, 31.0],
  ["M9", 73.4375, 119.0], ["M9", 73.4375, 125.0], ["M9", 73.4375, 131.0],
  ["M9", 79.6875, 19.0], ["M9", 79.6875, 25.0], ["M9", 79.6875, 31.0],
  ["M9", 79.6875, 119.0], ["M9", 79.6875, 125.0], ["M9", 79.6875, 131.0],
  ["M9", 117.1875, 69.0], ["M9", 117.1875, 75.0], ["M9", 117.1875, 81.0],
  ["M9", 123.4375, 69.0], ["M9", 123.4375, 75.0], ["M9", 123.4375, 81.0],
  ["M9", 129.6875, 69.0], ["M9", 129.6875, 75.0], ["M9", 129.6875, 81.0],
  ["M9", 167.1875, 19.0], ["M9", 167.1875, 25.0], ["M9", 167.1875, 31.0],
  ["M9", 167.1875, 119.0], ["M9", 167.1875, 125.0], ["M9", 167.1875, 131.0],
  ["M9", 173.4375, 19.0], ["M9", 173.4375, 25.0], ["M9", 173.4375, 31.0],
  ["M9", 173.4375, 119.0], ["M9", 173.4375, 125.0], ["M9", 173.4375, 131.0],
  ["M9", 179.6875, 19.0], ["M9", 179.6875, 25.0], ["M9", 179.6875, 31.0],
  ["M9", 179.6875, 119.0], ["M9", 179.6875, 125.0], ["M9", 179.6875, 131.0],
  ["M9", 217.1875, 69.0], ["M9", 217.1875, 75.0], ["M9", 217.1875, 81.0],
  ["M9", 223.4375, 69.0], ["M9", 223.4375, 75.0], ["M9", 223.4375, 81.0],
  ["M9", 229.6875, 69.0], ["M9", 229.6875, 75.0], ["M9", 229.6875, 81.0],
]
