# times in ps, loads in fF

# clocks
create_clock -name cclk -period 941 [get_ports cclk]
foreach channel {0 1 2 3 4 5 6 7} {
  foreach lane {0 1} {
    create_clock -name rclk_ch${channel}_l${lane} -period 1000 [get_ports rclk_ch${channel}_l${lane}]
  }
}
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [get_clocks {cclk rclk_ch*}]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the srams have only a typical view, so their arcs carry twice the cell derate and their setup and hold
# checks a margin of 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_64x64]

# functional mode
# scan_mode low keeps every clock mux on its own clock, and scan_en low keeps the flops on their functional inputs
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
# the test clock is held low, as the functional clocks are in shift mode, which keeps the partitions' shift-mode arcs in their timing views idle
set_case_analysis 0 [get_ports tclk]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# phy lanes
foreach channel {0 1 2 3 4 5 6 7} {
  foreach lane {0 1} {
    set lane_clock [at_mean_arrival rclk_ch${channel}_l${lane}]
    set lane_ports [get_ports "phy_ch${channel}_l${lane}_*"]
    set_input_delay {*}$lane_clock -max 400 $lane_ports
    set_input_delay {*}$lane_clock -min 0 $lane_ports
  }
}

# scheduler
set core_clock [at_mean_arrival cclk]
set scheduler_inputs [get_ports {sched_ch*_tag_valid sched_ch*_tag[*] sched_reissue_ready}]
set scheduler_outputs [get_ports {sched_reissue_valid sched_reissue_channel[*] sched_reissue_tag[*]}]
set_input_delay {*}$core_clock -max 425 $scheduler_inputs
set_input_delay {*}$core_clock -min 0 $scheduler_inputs
set_output_delay {*}$core_clock -max 425 $scheduler_outputs
set_output_delay {*}$core_clock -min 0 $scheduler_outputs

# l2 return
set l2_inputs [get_ports l2_ch*_credit]
set l2_outputs [get_ports {l2_ch*_valid l2_ch*_data[*] l2_ch*_tag[*] l2_ch*_error}]
set_input_delay {*}$core_clock -max 515 $l2_inputs
set_input_delay {*}$core_clock -min 0 $l2_inputs
set_output_delay {*}$core_clock -max 515 $l2_outputs
set_output_delay {*}$core_clock -min 0 $l2_outputs

# scan ports
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
# the chains carry nothing in this mode and each ends in whichever domain its last flop is in, so the scan ports are bounded as asynchronous ports
set_max_delay 941 -ignore_clock_latency -from $scan_inputs
# no hold relation exists between an idle scan input and any clock
set_false_path -hold -from $scan_inputs
# bounded as above, for the chain ends
set_max_delay 941 -ignore_clock_latency -to $scan_outputs
# no hold relation exists between an idle chain end and any clock
set_false_path -hold -to $scan_outputs

# configuration ring
set ring_clock [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_clock -max 2000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 2000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# asynchronous resets
set reset_ports [get_ports {cclk_rst_n ring_rst_n phy_rst_ch*_n}]
# each reset is asserted at any time and released through rra_reset_sync, so only the wire to the synchronizers is bounded
set_max_delay 941 -ignore_clock_latency -from $reset_ports
# no hold relation exists between an outside reset and any clock
set_false_path -hold -from $reset_ports

# crossings between the ring and the core
# configuration and status move by request and acknowledge through rra_sync, and the data stays stable for the whole handshake
set_max_delay 941 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks cclk]
# the handshake gives the destination no hold relation to the source clock
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks cclk]
# the acknowledge and status words return under the same handshake
set_max_delay 941 -ignore_clock_latency -from [get_clocks cclk] -to [get_clocks ring_clk]
# as above, the handshake gives no hold relation
set_false_path -hold -from [get_clocks cclk] -to [get_clocks ring_clk]
