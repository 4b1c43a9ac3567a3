# clocks
create_clock -name cclk -period 941 [get_ports cclk]
create_clock -name rclk0 -period 1000 [get_ports rclk0]
create_clock -name rclk1 -period 1000 [get_ports rclk1]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {cclk rclk0 rclk1}]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# scan held off in functional mode
set_case_analysis 0 [get_ports scan_mode]
# shift enable is low outside shift mode
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port loads and drivers
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# phy lanes
set lane0 [at_mean_arrival rclk0]
set_input_delay {*}$lane0 -max 430 [get_ports {phy_l0_valid phy_l0_data[*] phy_l0_dbi[*] phy_l0_edc[*]}]
set_input_delay {*}$lane0 -min 0 [get_ports {phy_l0_valid phy_l0_data[*] phy_l0_dbi[*] phy_l0_edc[*]}]
set lane1 [at_mean_arrival rclk1]
set_input_delay {*}$lane1 -max 430 [get_ports {phy_l1_valid phy_l1_data[*] phy_l1_dbi[*] phy_l1_edc[*]}]
set_input_delay {*}$lane1 -min 0 [get_ports {phy_l1_valid phy_l1_data[*] phy_l1_dbi[*] phy_l1_edc[*]}]

# read tags and bursts
set core [at_mean_arrival cclk]
set_input_delay {*}$core -max 500 [get_ports {sched_tag_valid sched_tag[*]}]
set_input_delay {*}$core -min 0 [get_ports {sched_tag_valid sched_tag[*]}]
set_output_delay {*}$core -max 650 [get_ports {burst_valid burst_data[*] burst_tag[*] burst_status[*] burst_hold}]
set_output_delay {*}$core -min 0 [get_ports {burst_valid burst_data[*] burst_tag[*] burst_status[*] burst_hold}]

# configuration ring
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 2000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 2000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# scan ports
# scan_in only feeds the chains, which scan_en (held low above) keeps out of functional paths
set_case_analysis 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 470 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# resets
# each reset is asserted asynchronously and released through its synchronizers, so only a bound applies
# The partition takes 300 ps of the top's 941 ps from its reset ports to every synchronizer.
set_max_delay 300 -ignore_clock_latency -from [get_ports {cclk_rst_n phy_rst_n ring_rst_n}]
# no hold check on an asynchronous reset input
set_false_path -hold -from [get_ports {cclk_rst_n phy_rst_n ring_rst_n}]

# gray pointers
# write pointers into the core domain, each bus within 500 ps from source to first synchronizer stage
set_max_delay 500 -ignore_clock_latency -from [get_cells {u_buffer_l0.write_gray[*}] -to [get_cells {u_buffer_l0.u_write_pointer_sync.stage1[*}]
# the same for lane 1
set_max_delay 500 -ignore_clock_latency -from [get_cells {u_buffer_l1.write_gray[*}] -to [get_cells {u_buffer_l1.u_write_pointer_sync.stage1[*}]
# read pointers back into each lane domain, for the full check
set_max_delay 500 -ignore_clock_latency -from [get_cells {u_buffer_l0.read_gray[*}] -to [get_cells {u_buffer_l0.u_read_pointer_sync.stage1[*}]
# the same for lane 1
set_max_delay 500 -ignore_clock_latency -from [get_cells {u_buffer_l1.read_gray[*}] -to [get_cells {u_buffer_l1.u_read_pointer_sync.stage1[*}]

# lane to core
# the write-side open flag into its synchronizer, and buffer entries that the core reads only after
# the write pointer has passed both synchronizer stages
set_max_delay 900 -ignore_clock_latency -from [get_clocks rclk0] -to [get_clocks cclk]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks rclk0] -to [get_clocks cclk]
# the same for lane 1
set_max_delay 900 -ignore_clock_latency -from [get_clocks rclk1] -to [get_clocks cclk]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks rclk1] -to [get_clocks cclk]

# core to lane
# read pointers only, bounded above
set_max_delay 900 -ignore_clock_latency -from [get_clocks cclk] -to [get_clocks rclk0]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks cclk] -to [get_clocks rclk0]
# the same for lane 1
set_max_delay 900 -ignore_clock_latency -from [get_clocks cclk] -to [get_clocks rclk1]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks cclk] -to [get_clocks rclk1]

# ring to destinations
# configuration handshakes, whose data is held while the request is high
set_max_delay 900 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks cclk]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks cclk]
# the same into lane 0
set_max_delay 900 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks rclk0]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks rclk0]
# the same into lane 1
set_max_delay 900 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks rclk1]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks rclk1]

# destinations to ring
# acknowledges and the answers that they qualify, held while the acknowledge is high
set_max_delay 900 -ignore_clock_latency -from [get_clocks cclk] -to [get_clocks ring_clk]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks cclk] -to [get_clocks ring_clk]
# the same from lane 0
set_max_delay 900 -ignore_clock_latency -from [get_clocks rclk0] -to [get_clocks ring_clk]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks rclk0] -to [get_clocks ring_clk]
# the same from lane 1
set_max_delay 900 -ignore_clock_latency -from [get_clocks rclk1] -to [get_clocks ring_clk]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks rclk1] -to [get_clocks ring_clk]
