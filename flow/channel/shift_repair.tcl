source flow/channel/corners.tcl
source flow/channel/checks.tcl
read_db $channel_dir/9_groute_repaired.odb
set ::clock_tree_built 1
read_constraints constraints/rra_channel/shift.sdc
source $platform/setRC.tcl
estimate_parasitics -global_routing

# hold in shift mode, where every tree carries tclk
# Ports and crossings become tclk paths between trees of different insertion. The Gray pointer
# nets were kept out of repair at the clock tree stage.
report_worst_slack -min
global_route -start_incremental

# scan_en enters through a hold buffer behind its port buffer
# The flow times the slow and fast corners only, and sign-off found a scan enable pin 2.5 ps short
# of hold at the typical corner. A wider margin for all of shift mode took 4,150 buffers and 3 points
# of utilization, so the enable alone is delayed, which its 2 ns budget allows.
set scan_enable_driver [get_pins -of_objects [get_cells port_buffer_scan_en*] -filter "direction == output"]
set scan_enable_loads [get_pins -of_objects [get_nets -of_objects $scan_enable_driver] -filter "direction == input"]
insert_buffer -load_pins $scan_enable_loads -buffer_cell HB4xp67_ASAP7_75t_L \
  -buffer_name scan_enable_delay -net_name scan_enable_delayed
repair_timing -hold -hold_margin 3
detailed_placement
check_placement -verbose
global_route -end_incremental

# results
global_connect
check_supplies
check_constrained
estimate_parasitics -global_routing
report_design_area
report_checks -path_delay min -format end -group_path_count 5
report_worst_slack -max
report_worst_slack -min
report_tns -min

write_db $channel_dir/10_shift_repaired.odb
