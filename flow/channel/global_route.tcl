source flow/channel/corners.tcl
source flow/channel/checks.tcl
read_db $channel_dir/7_cts.odb
set ::clock_tree_built 1
read_constraints constraints/rra_channel/func.sdc
source $platform/setRC.tcl

# layers and capacity
# Signals route on M2 to M6 and clocks on M4 to M6. M1 carries only pin access and the rails.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

file mkdir $channel_dir/reports
global_route -congestion_report_file $channel_dir/reports/congestion.rpt -verbose

# timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $channel_dir/8_groute.odb
