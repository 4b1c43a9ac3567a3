[files]
synth = "build/channel/synth/synth.v"
def = "build/channel/final.def"
gds = "build/channel/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rra_channel/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rra_channel/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, their chains and the lockup latches are added after synthesis, so the chains are compared with shifting off"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes from one clock domain to the next"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["phy_l0_*", "phy_l1_*"]
modes = ["func"]
input_ns = [0.0, 0.430]

[[timing.port]]
name = "sched_tag*"
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "burst_*"
modes = ["func"]
output_ns = [0.0, 0.650]

[[timing.port]]
name = ["ring_in*", "ring_out*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
