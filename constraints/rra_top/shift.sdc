# times in ps, loads in fF

# clocks
create_clock -name tclk -period 5000 [get_ports tclk]

set_clock_uncertainty -setup 150 [get_clocks tclk]
set_clock_uncertainty -hold 8 [get_clocks tclk]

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

# shift mode
# scan_mode high puts tclk on every clock entry and holds the reset synchronizers released, and scan_en stays free so that shift and capture paths are both timed
set_case_analysis 1 [get_ports scan_mode]
# the functional clocks are held low while shifting, and the partitions' timing views tie their registers to these pins
set_case_analysis 0 [get_ports {cclk rclk_ch* ring_clk}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# scan ports
set test_clock [at_mean_arrival tclk]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$test_clock -max 2000 $scan_inputs
set_input_delay {*}$test_clock -min 0 $scan_inputs
set_output_delay {*}$test_clock -max 2000 $scan_outputs
set_output_delay {*}$test_clock -min 0 $scan_outputs

# functional ports
# every register runs on tclk here, so the functional ports are timed against it with the scan budget
set functional_inputs [get_ports {phy_ch* sched_ch* sched_reissue_ready l2_ch*_credit ring_in_*}]
set functional_outputs [get_ports {sched_reissue_valid sched_reissue_channel[*] sched_reissue_tag[*] l2_ch*_valid l2_ch*_data[*] l2_ch*_tag[*] l2_ch*_error ring_out_*}]
set_input_delay {*}$test_clock -max 2000 $functional_inputs
set_input_delay {*}$test_clock -min 0 $functional_inputs
set_output_delay {*}$test_clock -max 2000 $functional_outputs
set_output_delay {*}$test_clock -min 0 $functional_outputs

# asynchronous resets
set reset_ports [get_ports {cclk_rst_n ring_rst_n phy_rst_ch*_n}]
# the reset synchronizers still see their reset pins here, although scan_mode holds their outputs released, so the wire to them stays bounded
set_max_delay 941 -ignore_clock_latency -from $reset_ports
# no hold relation exists between an outside reset and tclk
set_false_path -hold -from $reset_ports
