source [file dirname [info script]]/corners.tcl
read_db $::env(TOP_DIR)/groute.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}

# repair on the global routes, which are then updated where cells changed
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 3
detailed_placement
check_placement -verbose
global_route -end_incremental

# results
global_connect
estimate_parasitics -global_routing
report_design_area
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(TOP_DIR)/groute_repaired.odb
