source flow/channel/libraries.tcl
source flow/channel/checks.tcl
read_db $channel_dir/5_stitched.odb
read_constraints constraints/rra_channel/func.sdc
source $platform/setRC.tcl
set block [ord::get_db_block]

# a buffer next to every pin
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
# clock ports and the test controls under case analysis are left out above, so they get theirs here
foreach port {cclk rclk0 rclk1 ring_clk tclk scan_mode scan_en} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_L -location [list $x $y] \
    -buffer_name port_buffer_$port -net_name ${port}_buffered
}

# electrical repair, which also gives scan_en its buffer tree
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring

# setup repair on placed wires, ideal clocks
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# results
global_connect
check_supplies
check_grid
check_macros
check_constrained
estimate_parasitics -placement
report_design_area
foreach clock {cclk rclk0 rclk1 ring_clk} {
  report_checks -path_delay max -to [get_clocks $clock] -format end -group_path_count 3
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $channel_dir/6_placed.odb
write_def $channel_dir/placed.def
write_verilog $channel_dir/placed.v
