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
# Power
# ----------------------------------------------------------------------------
# Feed points at the chip's bumps (specification, section 10): a 50 um lattice
# from the block's origin, bump (i, j) at x = 25 + 50 i, y = 25 + 50 j, VDD
# where i + j is even and VSS where it is odd. Each 16 um pad lands on its
# rail's M9 strap of the pair beside its column (VSS centred 2.4 um west of
# it, VDD 0.8 um east, as flow/pdn.tcl sets them), fed at the pad's centre and
# 6 um above and below.

[power]
sources.VDD = [
  ["M9", 25.8, 19.0], ["M9", 25.8, 25.0], ["M9", 25.8, 31.0],
  ["M9", 25.8, 119.0], ["M9", 25.8, 125.0], ["M9", 25.8, 131.0],
  ["M9", 75.8, 69.0], ["M9", 75.8, 75.0], ["M9", 75.8, 81.0],
  ["M9", 125.8, 19.0], ["M9", 125.8, 25.0], ["M9", 125.8, 31.0],
  ["M9", 125.8, 119.0], ["M9", 125.8, 125.0], ["M9", 125.8, 131.0],
  ["M9", 175.8, 69.0], ["M9", 175.8, 75.0], ["M9", 175.8, 81.0],
  ["M9", 225.8, 19.0], ["M9", 225.8, 25.0], ["M9", 225.8, 31.0],
  ["M9", 225.8, 119.0], ["M9", 225.8, 125.0], ["M9", 225.8, 131.0],
]
sources.VSS = [
  ["M9", 22.6, 69.0], ["M9", 22.6, 75.0], ["M9", 22.6, 81.0],
  ["M9", 72.6, 19.0], ["M9", 72.6, 25.0], ["M9", 72.6, 31.0],
  ["M9", 72.6, 119.0], ["M9", 72.6, 125.0], ["M9", 72.6, 131.0],
  ["M9", 122.6, 69.0], ["M9", 122.6, 75.0], ["M9", 122.6, 81.0],
  ["M9", 172.6, 19.0], ["M9", 172.6, 25.0], ["M9", 172.6, 31.0],
  ["M9", 172.6, 119.0], ["M9", 172.6, 125.0], ["M9", 172.6, 131.0],
  ["M9", 222.6, 69.0], ["M9", 222.6, 75.0], ["M9", 222.6, 81.0],
]
