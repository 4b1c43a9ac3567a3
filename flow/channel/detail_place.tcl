source flow/channel/libraries.tcl
source flow/channel/checks.tcl
read_db $channel_dir/5_stitched.odb
read_constraints constraints/rra_channel/func.sdc
source $platform/setRC.tcl
set block [ord::get_db_block]

# a buffer next to every pin
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
# clock ports and the test inputs under case analysis are left out above, so they get theirs here
set held_ports {cclk rclk0 rclk1 ring_clk tclk scan_mode scan_en}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend held_ports "scan_in\[$chain\]"
}
foreach port $held_ports {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  set name [string map {[ _ ] {}} $port]
  insert_buffer -net [get_nets -of_objects [get_ports $port]] -buffer_cell BUFx4_ASAP7_75t_L \
    -location [list $x $y] -buffer_name port_buffer_$name -net_name ${name}_buffered
}
# kept through repair, which took out the one of tclk as a buffer that it did not need
set_dont_touch [get_cells port_buffer_*]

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
