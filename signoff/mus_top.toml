include = "signoff/mus_top.limits.toml"
design = "designs/mus_top.json"
patience = 4

# The partitions' Liberty views carry their own 5% of on-chip variation (10% on
# the SRAMs), measured port by port in the session that writes each view, so
# the top's constraints set the derate of those cells to 1.0.
timing.depth_derates = "the partitions' timing views are measured with their own 5% OCV (10% on the SRAMs), so the top derates those cells by 1.0"

[files]
synth = "build/mus_top/synth.v"
odb = "build/mus_top/final.odb"
gds = "build/mus_top/final.gds"

# Parallel signatures of unequal norms, each pair excluded by the exact test
# P = Nc Nm alone. The design's bench has parallel pairs of equal norms, and
# one of unequal norms that the logarithms exclude as well.
[[extra_bench]]
top = "parallel_tb"
files = ["model/mus_model_pkg.sv", "tb/mus_bench_pkg.sv", "tests/parallel_tb.sv"]
inc = ["tests"]
plusargs = [""]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# hardened partitions, from their own routed runs; the fast corner, where
# hold binds, takes the early view
[[macro]]
name = "sig_bank"
lef = "build/sig_bank/sig_bank.lef"
gds = "build/sig_bank/final.gds"
lib = { slow = "build/sig_bank/sig_bank_slow.lib", typical = "build/sig_bank/sig_bank_typical.lib", fast = "build/sig_bank/sig_bank_fast_early.lib" }

[[macro]]
name = "correlator"
lef = "build/correlator/correlator.lef"
gds = "build/correlator/final.gds"
lib = { slow = "build/correlator/correlator_slow.lib", typical = "build/correlator/correlator_typical.lib", fast = "build/correlator/correlator_fast_early.lib" }

[[mode]]
name = "func"
sdc = ["flow/mus_top/mus_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/mus_top/mus_top.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the top's flops for their scan twins and stitches 16 chains by location on the placed database; the RTL ties scan_out[15:0] low and leaves scan_in[15:0] unread"

# resets: each port reaches its own synchronizers, whose first stage takes it
# asynchronously, and the gates of its domain's valid and ready outputs
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["rst_sync_n_reg", "u_reset.u_core_sync.stage1_reg"]
modes = ["func"]
reason = "rst_n asserts asynchronously and is released through the two-stage synchronizer u_core_sync on clk"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["axi_rst_sync_n_reg", "u_reset.axi_rst_clk_sync_n_reg", "u_reset.u_axi_clk_sync.stage1_reg", "u_reset.u_axi_sync.stage1_reg"]
modes = ["func"]
reason = "axi_rst_n asserts asynchronously and is released through its synchronizers on clk, one for the AXI registers and one that holds the divider"

# In functional mode scan_en is held low by case analysis, so no register
# captures scan_in, and the top's constraints leave its setup unchecked there.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_bank*.scan_in", "u_corr.scan_in"]
modes = ["func"]
reason = "scan_en is held low in functional mode, so the partitions' first chain flops never capture scan_in; the testbench fails a functional run that raises scan_en, and shift mode times scan_in at 100 MHz"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI4-Lite response is OKAY (0), as the interface specifies"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the registers are 32 bits wide and word aligned, so address bits 1:0 are ignored, as the interface specifies"

# Scan ports give the tester 40% of the period on either side. In shift mode
# the functional ports keep their functional budgets, and the paths from the
# functional inputs are false there, since with scan_en high no chain depends
# on them (the top's constraints and the scan shift check).
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "csi_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "fb_*"
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# The supply bumps are 16 um pads, each rail's 43.2 um apart across the die
# (every other M9 strap of the net) and 50 um apart in height, with VDD and
# VSS columns interleaved. Each pad feeds the strap under it at three points.
[power]
sources.VDD = [
  ["M9", 30.96, 17.5], ["M9", 30.96, 25.0], ["M9", 30.96, 32.5], ["M9", 74.16, 17.5], ["M9", 74.16, 25.0], ["M9", 74.16, 32.5],
  ["M9", 117.36, 17.5], ["M9", 117.36, 25.0], ["M9", 117.36, 32.5], ["M9", 160.56, 17.5], ["M9", 160.56, 25.0], ["M9", 160.56, 32.5],
  ["M9", 203.76, 17.5], ["M9", 203.76, 25.0], ["M9", 203.76, 32.5], ["M9", 246.96, 17.5], ["M9", 246.96, 25.0], ["M9", 246.96, 32.5],
  ["M9", 30.96, 67.5], ["M9", 30.96, 75.0], ["M9", 30.96, 82.5], ["M9", 74.16, 67.5], ["M9", 74.16, 75.0], ["M9", 74.16, 82.5],
  ["M9", 117.36, 67.5], ["M9", 117.36, 75.0], ["M9", 117.36, 82.5], ["M9", 160.56, 67.5], ["M9", 160.56, 75.0], ["M9", 160.56, 82.5],
  ["M9", 203.76, 67.5], ["M9", 203.76, 75.0], ["M9", 203.76, 82.5], ["M9", 246.96, 67.5], ["M9", 246.96, 75.0], ["M9", 246.96, 82.5],
  ["M9", 30.96, 117.5], ["M9", 30.96, 125.0], ["M9", 30.96, 132.5], ["M9", 74.16, 117.5], ["M9", 74.16, 125.0], ["M9", 74.16, 132.5],
  ["M9", 117.36, 117.5], ["M9", 117.36, 125.0], ["M9", 117.36, 132.5], ["M9", 160.56, 117.5], ["M9", 160.56, 125.0], ["M9", 160.56, 132.5],
  ["M9", 203.76, 117.5], ["M9", 203.76, 125.0], ["M9", 203.76, 132.5], ["M9", 246.96, 117.5], ["M9", 246.96, 125.0], ["M9", 246.96, 132.5],
  ["M9", 30.96, 167.5], ["M9", 30.96, 175.0], ["M9", 30.96, 182.5], ["M9", 74.16, 167.5], ["M9", 74.16, 175.0], ["M9", 74.16, 182.5],
  ["M9", 117.36, 167.5], ["M9", 117.36, 175.0], ["M9", 117.36, 182.5], ["M9", 160.56, 167.5], ["M9", 160.56, 175.0], ["M9", 160.56, 182.5],
  ["M9", 203.76, 167.5], ["M9", 203.76, 175.0], ["M9", 203.76, 182.5], ["M9", 246.96, 167.5], ["M9", 246.96, 175.0], ["M9", 246.96, 182.5],
  ["M9", 30.96, 217.5], ["M9", 30.96, 225.0], ["M9", 30.96, 232.5], ["M9", 74.16, 217.5], ["M9", 74.16, 225.0], ["M9", 74.16, 232.5],
  ["M9", 117.36, 217.5], ["M9", 117.36, 225.0], ["M9", 117.36, 232.5], ["M9", 160.56, 217.5], ["M9", 160.56, 225.0], ["M9", 160.56, 232.5],
  ["M9", 203.76, 217.5], ["M9", 203.76, 225.0], ["M9", 203.76, 232.5], ["M9", 246.96, 217.5], ["M9", 246.96, 225.0], ["M9", 246.96, 232.5],
]
sources.VSS = [
  ["M9", 6.16, 17.5], ["M9", 6.16, 25.0], ["M9", 6.16, 32.5], ["M9", 49.36, 17.5], ["M9", 49.36, 25.0], ["M9", 49.36, 32.5],
  ["M9", 92.56, 17.5], ["M9", 92.56, 25.0], ["M9", 92.56, 32.5], ["M9", 135.76, 17.5], ["M9", 135.76, 25.0], ["M9", 135.76, 32.5],
  ["M9", 178.96, 17.5], ["M9", 178.96, 25.0], ["M9", 178.96, 32.5], ["M9", 222.16, 17.5], ["M9", 222.16, 25.0], ["M9", 222.16, 32.5],
  ["M9", 6.16, 67.5], ["M9", 6.16, 75.0], ["M9", 6.16, 82.5], ["M9", 49.36, 67.5], ["M9", 49.36, 75.0], ["M9", 49.36, 82.5],
  ["M9", 92.56, 67.5], ["M9", 92.56, 75.0], ["M9", 92.56, 82.5], ["M9", 135.76, 67.5], ["M9", 135.76, 75.0], ["M9", 135.76, 82.5],
  ["M9", 178.96, 67.5], ["M9", 178.96, 75.0], ["M9", 178.96, 82.5], ["M9", 222.16, 67.5], ["M9", 222.16, 75.0], ["M9", 222.16, 82.5],
  ["M9", 6.16, 117.5], ["M9", 6.16, 125.0], ["M9", 6.16, 132.5], ["M9", 49.36, 117.5], ["M9", 49.36, 125.0], ["M9", 49.36, 132.5],
  ["M9", 92.56, 117.5], ["M9", 92.56, 125.0], ["M9", 92.56, 132.5], ["M9", 135.76, 117.5], ["M9", 135.76, 125.0], ["M9", 135.76, 132.5],
  ["M9", 178.96, 117.5], ["M9", 178.96, 125.0], ["M9", 178.96, 132.5], ["M9", 222.16, 117.5], ["M9", 222.16, 125.0], ["M9", 222.16, 132.5],
  ["M9", 6.16, 167.5], ["M9", 6.16, 175.0], ["M9", 6.16, 182.5], ["M9", 49.36, 167.5], ["M9", 49.36, 175.0], ["M9", 49.36, 182.5],
  ["M9", 92.56, 167.5], ["M9", 92.56, 175.0], ["M9", 92.56, 182.5], ["M9", 135.76, 167.5], ["M9", 135.76, 175.0], ["M9", 135.76, 182.5],
  ["M9", 178.96, 167.5], ["M9", 178.96, 175.0], ["M9", 178.96, 182.5], ["M9", 222.16, 167.5], ["M9", 222.16, 175.0], ["M9", 222.16, 182.5],
  ["M9", 6.16, 217.5], ["M9", 6.16, 225.0], ["M9", 6.16, 232.5], ["M9", 49.36, 217.5], ["M9", 49.36, 225.0], ["M9", 49.36, 232.5],
  ["M9", 92.56, 217.5], ["M9", 92.56, 225.0], ["M9", 92.56, 232.5], ["M9", 135.76, 217.5], ["M9", 135.76, 225.0], ["M9", 135.76, 232.5],
  ["M9", 178.96, 217.5], ["M9", 178.96, 225.0], ["M9", 178.96, 232.5], ["M9", 222.16, 217.5], ["M9", 222.16, 225.0], ["M9", 222.16, 232.5],
]
