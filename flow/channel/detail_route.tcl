source flow/channel/corners.tcl
source flow/channel/checks.tcl
read_db $channel_dir/11_antenna.odb
set ::clock_tree_built 1
read_constraints constraints/rra_channel/func.sdc
source $platform/setRC.tcl

# detailed routing on M2 to M6, along the global routes
file mkdir $channel_dir/reports
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
  -output_drc $channel_dir/reports/route_drc.rpt -verbose 1

# results
detailed_route -check_only
check_antennas
write_db $channel_dir/12_routed.odb
