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

# in shift mode every register runs on tclk, and every data port is timed against it
[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*", "phy_ch*", "sched_*", "l2_*", "ring_in*", "ring_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
