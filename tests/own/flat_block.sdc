create_clock -name cclk -period 941 [get_ports cclk]
create_clock -name rclk0 -period 1000 [get_ports rclk0]

set_input_delay -clock rclk0 400 [get_ports phy_in]
set_input_delay -clock cclk 400 [get_ports core_in]
set_output_delay -clock cclk 400 [get_ports core_out]

# lane register into the core register, bounded as the partition's pointer crossings are
set_max_delay 500 -ignore_clock_latency -from [get_cells lane_reg] -to [get_cells core_reg]
set_max_delay 900 -ignore_clock_latency -from [get_clocks rclk0] -to [get_clocks cclk]
set_false_path -hold -from [get_clocks rclk0] -to [get_clocks cclk]
