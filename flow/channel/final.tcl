source flow/channel/corners.tcl
source flow/channel/checks.tcl
read_db $channel_dir/13_filled.odb
set ::clock_tree_built 1
read_constraints constraints/rra_channel/func.sdc

# final database, DEF and netlist, written before extraction, which drops the router's patches
write_db $channel_dir/final.odb
write_def $channel_dir/final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER*} $channel_dir/final.v

# extracted parasitics, read for each corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $channel_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $channel_dir/final.spef
}

# results
report_design_area
foreach clock {cclk rclk0 rclk1 ring_clk} {
  report_checks -path_delay max -to [get_clocks $clock] -format end -group_path_count 3
}
report_checks -path_delay min -corner fast -format end -group_path_count 5
report_checks -path_delay max -corner slow -group_path_count 1
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
