source flow/channel/libraries.tcl
read_db $channel_dir/10_shift_repaired.odb

# antenna check on the global routes
# The kit's technology LEF states no antenna rules and its libraries hold no diode cell, so a
# violation here means that rules were added, and the run stops rather than guess a repair.
set violations [check_antennas -verbose]
if {$violations > 0} {
  error "$violations antenna violations on the global routes, and the kit offers no diode"
}

write_db $channel_dir/11_antenna.odb
