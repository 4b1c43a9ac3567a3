set platform $::env(PLATFORM_DIR)
set corner $::env(PATH_CORNER)

# one corner's libraries alone, the partition as its timing view
foreach vt {LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $::env(PATH_CHANNEL_LIB)
read_verilog $::env(PATH_TOP_NETLIST)
if {![link_design -no_black_boxes rra_top]} {
  puts "SRAM CLOCK PATH FAIL $corner: rra_top has cells without a Liberty view"
  exit 1
}
read_sdc $::env(PATH_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PATH_TOP_SPEF)

proc late {pin} {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    puts "SRAM CLOCK PATH FAIL no clock arrival at [get_full_name $pin]"
    exit 1
  }
  return $time
}

# the clock input of a stage: the pin that the clock takes through a buffer, the gate or the mux
proc clock_input {cell} {
  foreach name {A CLK A1} {
    set pin [get_pins -quiet [get_full_name $cell]/$name]
    if {[llength $pin]} {
      return $pin
    }
  }
  puts "SRAM CLOCK PATH FAIL [get_full_name $cell] ([get_property $cell ref_name]) has no known clock input"
  exit 1
}

# stages from the block pin to one SRAM's read clock, walked back from the SRAM
set sram u_buffer_ch0.u_sram0.u_macro
set pin [get_pins $sram/rclk]
set stages {}
while {1} {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {![llength $driver]} {
    break
  }
  set cell [get_cells -of_objects $driver]
  set input [clock_input $cell]
  set stages [linsert $stages 0 [list [get_full_name $cell] [get_property $cell ref_name] [late $input] [late $driver]]]
  set pin $input
}
puts [format "sram clock path %s: block pin to %s/rclk, %d stages" $corner $sram [llength $stages]]
foreach stage $stages {
  lassign $stage name cell input_time output_time
  puts [format "  %-36s %-22s in %6.1f ps  out %6.1f ps  stage %5.1f ps" $name $cell $input_time $output_time \
    [expr {$output_time - $input_time}]]
}
puts [format "  %-36s %-22s at %6.1f ps  slew %5.1f ps" $sram/rclk fakeregfile_64x64 [late [get_pins $sram/rclk]] \
  [get_property [get_pins $sram/rclk] slew_max_rise]]

# every SRAM clock pin, with the gate ahead of it
set times {}
set slews {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64"] -filter "name == rclk || name == wclk"] {
  lappend times [late $pin]
  lappend slews [get_property $pin slew_max_rise]
}
set times [lsort -real $times]
puts [format "sram clock pins %s: %d pins at %.1f to %.1f ps, slew up to %.1f ps" $corner [llength $times] \
  [lindex $times 0] [lindex $times end] [lindex [lsort -real $slews] end]]
