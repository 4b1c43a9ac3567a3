[files]
synth = "build/top/synth/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rra_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rra_top/shift.sdc"]

[[macro]]
name = "rra_channel"
lef = "build/channel/views/rra_channel.lef"
gds = "build/channel/final.gds"
lib = { slow = "build/channel/views/rra_channel_SS.lib", typical = "build/channel/views/rra_channel_TT.lib", fast = "build/channel/views/rra_channel_FF.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops and their 32 chains (scan_in[95:64] to scan_out[95:64], tied off in the RTL) are added after synthesis, so the netlists are compared with shifting off"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
reason = "the scan outputs carry nothing in the functional mode, where a chain ends in a cclk or ring_clk flop of the top or of a partition. In shift mode every chain runs on tclk"

# in shift mode every register runs on tclk, and every data port is timed against it
[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*", "phy_ch*", "sched_*", "l2_*", "ring_in*", "ring_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
