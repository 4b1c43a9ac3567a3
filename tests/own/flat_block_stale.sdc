source [file dirname [info script]]/flat_block.sdc

# a register name that the netlist no longer has
set_max_delay 500 -ignore_clock_latency -from [get_cells lane_register] -to [get_cells core_reg]
