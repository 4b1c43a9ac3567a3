source [file dirname [info script]]/libraries.tcl
read_db $::env(TOP_DIR)/shift_repaired.odb

# antenna check on the global routes
# The kit's technology LEF states no antenna rules and its libraries hold no diode cell, so a
# violation here means that rules were added, and the run stops rather than guess a repair.
set violations [check_antennas -verbose]
if {$violations > 0} {
  error "$violations antenna violations on the global routes, and the kit offers no diode"
}

# detailed routing on M2 to M7, along the global routes
file mkdir $::env(TOP_DIR)/reports
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $::env(TOP_DIR)/reports/route_drc.rpt -verbose 1

# results
detailed_route -check_only
check_antennas
write_db $::env(TOP_DIR)/routed.odb
