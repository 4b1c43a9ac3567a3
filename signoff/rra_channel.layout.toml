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

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
reason = "the scan outputs carry nothing in the functional mode, where the last flop of a chain may be in any domain. In shift mode every chain runs on tclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_buffer_l0.write_gray", "u_buffer_l0.read_gray", "u_buffer_l1.write_gray", "u_buffer_l1.read_gray"]
reason = "elastic buffer pointers cross in a Gray code, cyclic at a depth that is not a power of two, so at most one bit changes per write or read clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_buffer_l0.write_open", "u_buffer_l1.write_open"]
reason = "the write side's open flag is a level that is set only after the write pointers have been reset by a running rclk, and it opens the read side once it has crossed"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.g_channel.u_link_*.req", "u_ring_node.g_channel.u_link_*.ack"]
reason = "four-phase request and acknowledge levels of the configuration links between ring_clk and each destination clock"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.g_channel.u_link_*.held_write", "u_ring_node.g_channel.u_link_*.held_config", "u_ring_node.g_channel.u_link_*.held_clear"]
reason = "the ring side holds the request data while req is high, and the destination takes it only when its synchronized req is high and ack is still low"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.g_channel.u_link_*.answer_valid", "u_ring_node.g_channel.u_link_*.answer_config", "u_ring_node.g_channel.u_link_*.answer_status"]
reason = "the destination holds its answer while ack is high, and the ring side takes it on done, which follows the synchronized ack"

[[crossing]]
scheme = "qualified"
from = ["u_buffer_l0.g_entry[*].value", "u_buffer_l1.g_entry[*].value"]
reason = "elastic buffer entries are written in rclk and read in cclk only once the synchronized Gray write pointer shows them written, and they do not change until the synchronized read pointer has passed them"

[[crossing]]
scheme = "reset"
from = ["cclk_rst_n"]
reason = "asynchronous core reset, released through a reset synchronizer in the cclk domain, in both rclk domains and in the ring domain's copy for the destinations"

[[crossing]]
scheme = "reset"
from = ["phy_rst_n"]
reason = "asynchronous lane reset, released through a reset synchronizer in both rclk domains, in cclk and in the ring domain"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
reason = "asynchronous ring reset, released through the ring domain's reset synchronizer"
