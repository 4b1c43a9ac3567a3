# clock
# scan_mode selects tclk at every clock entry, so this one clock reaches every register
create_clock -name tclk -period 5000 [get_ports tclk]
set_clock_uncertainty -setup 150 [get_clocks tclk]
set_clock_uncertainty -hold 8 [get_clocks tclk]

# shift mode
# tclk at every clock mux and every reset synchronizer held released
set_case_analysis 1 [get_ports scan_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port loads and drivers
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# every data port against tclk, with the ring's budget on the 5 ns shift clock
set test [at_mean_arrival tclk]
set data_inputs [get_ports -filter "direction == input" {phy_l* sched_tag* ring_in* scan_in[*] scan_en}]
set_input_delay {*}$test -max 2000 $data_inputs
set_input_delay {*}$test -min 0 $data_inputs
set_output_delay {*}$test -max 2000 [all_outputs]
set_output_delay {*}$test -min 0 [all_outputs]

# resets
# each reset is held released while the chains shift and is asserted asynchronously otherwise, so as in the functional mode only a bound applies
set_max_delay 300 -ignore_clock_latency -from [get_ports {cclk_rst_n phy_rst_n ring_rst_n}]
# no hold check on an asynchronous reset input
set_false_path -hold -from [get_ports {cclk_rst_n phy_rst_n ring_rst_n}]
