source [file dirname [info script]]/corners.tcl
read_db $::env(TOP_DIR)/$::env(ECO_INPUT).odb
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}

# timing on the routed wires, extracted
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(TOP_DIR)/$::env(ECO_INPUT).spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(TOP_DIR)/$::env(ECO_INPUT).spef
}
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end

# repair of the last misses, then the changed nets are routed again
# New and moved cells get estimated wires. The others keep their extracted parasitics, so hold is
# aimed a few ps past zero.
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_antennas

write_db $::env(TOP_DIR)/$::env(ECO_OUTPUT).odb
