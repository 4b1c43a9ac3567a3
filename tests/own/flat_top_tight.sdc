source [file dirname [info script]]/flat_top.sdc

# an uncertainty that no core clock path can meet
set_clock_uncertainty -setup 900 [get_clocks cclk]
