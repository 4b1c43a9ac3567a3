# the block's clocks without its crossing bounds, so that the lane to core path is timed as synchronous
create_clock -name cclk -period 941 [get_ports cclk]
create_clock -name rclk0 -period 1000 [get_ports rclk0]
