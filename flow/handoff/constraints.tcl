source $::env(HANDOFF_LIBRARIES)
read_db $::env(HANDOFF_DATABASE)

# the mode's constraints on the built trees, written back with every object resolved
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# nanoseconds and femtofarads, the units of the sign-off runs' own constraints
set_cmd_units -time ns -capacitance fF
write_sdc $::env(HANDOFF_OUTPUT)
