source [file dirname [info script]]/corners.tcl
read_db $::env(TOP_DIR)/eco_shift.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# final database, DEF and netlist, written before extraction, which drops the router's patches
write_db $::env(TOP_DIR)/final.odb
write_def $::env(TOP_DIR)/final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER*} $::env(TOP_DIR)/final.v

# extracted parasitics, read for each corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(TOP_DIR)/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(TOP_DIR)/final.spef
}

# results
report_design_area
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
