source [file dirname [info script]]/corners.tcl
read_db $::env(TOP_DIR)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# layers and capacity
# Signals route on M2 to M7 and clocks on M4 to M7. Over the partitions only M7 is free, since their
# abstracts block M1 to M6.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

file mkdir $::env(TOP_DIR)/reports
global_route -congestion_report_file $::env(TOP_DIR)/reports/congestion.rpt -verbose

# timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(TOP_DIR)/groute.odb
