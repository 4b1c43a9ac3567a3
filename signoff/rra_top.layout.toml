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
report = "build/channel/so_full/report.json"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops and their 32 chains (scan_in[95:64] to scan_out[95:64], tied off in the RTL) are added after synthesis, so the netlists are compared with shifting off"

# in shift mode every register runs on tclk, and every data port is timed against it
[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*", "phy_ch*", "sched_*", "l2_*", "ring_in*", "ring_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[allow]]
what = "unread_input"
names = ["ring_in_data[29]", "ring_in_data[30]"]
reason = "the done and error bits of a request frame are response fields, which the ring master sends on as zero whatever the host drives"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.g_top.u_link_core.req", "u_ring_node.g_top.u_link_core.ack"]
reason = "four-phase request and acknowledge levels of the configuration link between ring_clk and cclk"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.g_top.u_link_core.held_write", "u_ring_node.g_top.u_link_core.held_config", "u_ring_node.g_top.u_link_core.held_clear"]
reason = "the ring side holds the request data while req is high, and the core side takes it only when its synchronized req is high and ack is still low"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.g_top.u_link_core.answer_valid", "u_ring_node.g_top.u_link_core.answer_config", "u_ring_node.g_top.u_link_core.answer_status"]
reason = "the core side holds its answer while ack is high, and the ring side takes it on done, which follows the synchronized ack"

[[crossing]]
scheme = "reset"
from = ["cclk_rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2", "u_core_ring_reset_sync.stage1", "u_core_ring_reset_sync.stage2"]
reason = "asynchronous core reset, released through a reset synchronizer in cclk and in the ring domain's copy for the core side of the link"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage1", "u_ring_reset_sync.stage2"]
reason = "asynchronous ring reset, released through the ring domain's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["cclk_rst_n", "ring_rst_n", "phy_rst_ch*_n"]
to = ["u_ch*.cclk_rst_n", "u_ch*.ring_rst_n", "u_ch*.phy_rst_n"]
reason = "asynchronous resets passed straight to the partitions, which release each through reset synchronizers of their own, as the partition's own crossing check shows"
