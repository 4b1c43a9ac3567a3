source flow/channel/corners.tcl
source flow/channel/checks.tcl
read_db $channel_dir/6_placed.odb
read_constraints constraints/rra_channel/func.sdc
source $platform/setRC.tcl

# clock wires are estimated on M5, amid the clock layers M4 to M6, instead of by the platform's
# default, which is more than twice as resistive
set_wire_rc -clock -layer M5

# trees of LVT buffers for every clock
# The router's own tree options come from its hooks.
source $::env(PNR_HOOKS)
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L \
  -sink_clustering_buffer BUFx4_ASAP7_75t_L {*}$cts_tool_options

# later launch of the read pointers
# In shift mode tclk reaches each read pointer's Gray register through the core tree about 20 ps
# before it reaches the first synchronizer stage through the lane tree, which missed hold by 11 ps
# at the fast corner. Two buffers ahead of the register's clock pins, which the tree had spread over
# several leaves, delay its launch instead of its data, and put every bit on one leaf. The pointer's
# other paths are crossings in the functional mode.
foreach lane {0 1} {
  set pins [get_pins [format {u_buffer_l%d.read_gray[*/CLK} $lane]]
  foreach stage {0 1} {
    insert_buffer -load_pins $pins -load_pins_on_diff_nets -buffer_cell BUFx2_ASAP7_75t_L \
      -buffer_name read_gray_clock_l${lane}_$stage -net_name read_gray_clock_l${lane}_$stage
  }
}
detailed_placement

# the Gray pointer paths take no buffers in any repair, which would widen their spread
foreach lane {0 1} {
  foreach pointer {read write} {
    foreach pin [get_pins [format {u_buffer_l%d.%s_gray[*/QN u_buffer_l%d.u_%s_pointer_sync.stage1[*/D} $lane $pointer $lane $pointer]] {
      set_dont_touch [get_nets -of_objects $pin]
    }
  }
}

# port budgets now count from the mean clock arrival, so the constraints are read again
set ::clock_tree_built 1
read_constraints constraints/rra_channel/func.sdc
estimate_parasitics -placement

# timing repair on the built tree, setup at the slow corner and hold at both
repair_timing -setup
repair_timing -hold
detailed_placement
check_placement -verbose

# results
global_connect
check_supplies
check_grid
check_constrained
estimate_parasitics -placement
report_design_area

foreach clock {cclk rclk0 rclk1 ring_clk} {
  report_checks -path_delay max -to [get_clocks $clock] -format end -group_path_count 3
}
report_checks -path_delay min -corner fast -format end -group_path_count 5
report_clock_latency -corner slow
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

set clock_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match clkbuf* [$inst getName]]} {
    dict incr clock_cells $master
  }
}
puts "clock tree cells: $clock_cells"

write_db $channel_dir/7_cts.odb
write_def $channel_dir/cts.def
