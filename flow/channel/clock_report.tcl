source flow/channel/libraries.tcl
source flow/channel/checks.tcl
read_db $channel_dir/7_cts.odb
set ::clock_tree_built 1
read_constraints constraints/rra_channel/func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# insertion and skew at the registers at the slow corner, each pin midway between its early and
# late arrival
foreach clock {cclk rclk0 rclk1 ring_clk} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins -edge_triggered] {
    lappend arrivals [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "clock %s: %d registers, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps" $clock \
    [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $mean \
    [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}
report_worst_slack -max
report_worst_slack -min
