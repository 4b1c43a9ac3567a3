set platform $::env(PLATFORM_DIR)
set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set wires $::env(CLOCK_WIRES)

# one corner's libraries alone
foreach vt {LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
if {$level eq "top"} {
  read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
}

# estimated wires of a placed database, written as a netlist and parasitics for the next session
if {[info exists ::env(CLOCK_ESTIMATE_DB)]} {
  foreach lef $::env(CLOCK_LEFS) {
    read_lef $lef
  }
  read_db $::env(CLOCK_ESTIMATE_DB)
  read_sdc $::env(CLOCK_SDC)
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5

  # clock nets are estimated only on propagated clocks
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement -spef_file $::env(CLOCK_ESTIMATE_SPEF)
  write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER* DECAP*} $::env(CLOCK_ESTIMATE_NETLIST)
  puts "estimate written: $::env(CLOCK_ESTIMATE_NETLIST) $::env(CLOCK_ESTIMATE_SPEF)"
  exit 0
}

# netlists linked from Liberty alone, the partition below the top as its own module
set design rra_channel
if {$level eq "top"} {
  set design rra_top
  read_verilog $::env(CLOCK_TOP_NETLIST)
}
read_verilog $::env(CLOCK_CHANNEL_NETLIST)
if {![link_design -no_black_boxes $design]} {
  puts "CLOCK FAIL $corner $mode: $design has cells without a Liberty view"
  exit 1
}

# ::clock_tree_built is left unset to skip the port budgets' search of all registers, which clock
# pin arrivals do not need
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

set partitions {}
if {$level eq "top"} {
  read_spef $::env(CLOCK_TOP_SPEF)
  foreach instance [get_cells u_ch*] {
    lappend partitions [get_full_name $instance]
    read_spef -path [get_full_name $instance] $::env(CLOCK_CHANNEL_SPEF)
  }
  if {[llength $partitions] != 8} {
    puts "CLOCK FAIL $design $corner $mode: [llength $partitions] partition instances, planned 8"
    exit 1
  }
} else {
  read_spef $::env(CLOCK_CHANNEL_SPEF)
}

set failed 0
set checks 0
puts "$design $corner $mode, $wires wires"

# clock nets without parasitics would time as ideal wires
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne "" && [sta::is_clock $pin]} {
    lappend bare $name
  }
}
regexp {Found (\d+) unannotated} $annotation -> unannotated
regexp {Found (\d+) partially} $annotation -> partial
puts "parasitics: $unannotated drivers unannotated, $partial partially, [llength $bare] of them on clock nets"
incr checks
if {[llength $bare]} {
  incr failed
  puts "CLOCK FAIL clock nets without parasitics: [lrange $bare 0 4]"
}

proc verdict {name value limit} {
  incr ::checks
  if {$value <= $limit} {
    puts [format "CLOCK PASS %s %.1f ps (limit %.0f ps)" $name $value $limit]
  } else {
    incr ::failed
    puts [format "CLOCK FAIL %s %.1f ps (limit %.0f ps)" $name $value $limit]
  }
}

# each pin midway between its early and late arrival, as the port budgets count it
proc arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
    incr ::checks
    incr ::failed
    puts "CLOCK FAIL no arrival at [get_full_name $pin]"
    return {}
  }
  expr {($late + $early) / 2}
}

# register clock pins by owner (top, partition instance or sram)
proc sinks {clock} {
  set groups {}
  foreach pin [all_registers -rise_clock $clock -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    set owner top
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeregfile_64x64"} {
      set owner sram
    } elseif {[set slash [string first / $name]] > 0 && [string range $name 0 $slash-1] in $::partitions} {
      set owner [string range $name 0 $slash-1]
    }
    set time [arrival $pin]
    if {$time ne ""} {
      dict lappend groups $owner $time
    }
  }
  return $groups
}

proc spread {times} {
  set times [lsort -real $times]
  list [llength $times] [lindex $times 0] [lindex $times end] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [expr {[lindex $times end] - [lindex $times 0]}]
}

proc show {label times pin_time} {
  lassign [spread $times] count first last mean skew
  puts [format "%s: %d registers, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps" $label $count \
    [expr {$first - $pin_time}] [expr {$last - $pin_time}] [expr {$mean - $pin_time}] $skew]
  list [expr {$first - $pin_time}] [expr {$last - $pin_time}] [expr {$mean - $pin_time}] $skew
}

proc pin_arrival {name} {
  set time [arrival [get_pins -quiet $name]]
  if {$time eq ""} {
    return 0.0
  }
  return $time
}

proc port_arrival {name} {
  set time [arrival [get_ports $name]]
  if {$time eq ""} {
    return 0.0
  }
  return $time
}

# insertion counts from the arrival at the clock's pin, which holds the port driver's delay
if {$mode eq "shift"} {
  set domains {tclk}
} elseif {$level eq "top"} {
  set domains [concat cclk ring_clk [lsort [lmap clock [get_clocks rclk_ch*] {get_name $clock}]]]
} else {
  set domains {cclk rclk0 rclk1 ring_clk}
}

foreach clock $domains {
  set groups [sinks $clock]
  if {![dict size $groups]} {
    incr checks
    incr failed
    puts "CLOCK FAIL $clock reaches no register"
    continue
  }
  set port_time [port_arrival $clock]

  # lane clocks enter one partition each and are measured from its pin
  if {[regexp {^rclk_ch(\d)_l(\d)$} $clock -> channel lane]} {
    set partition u_ch$channel
    set pin_time [pin_arrival $partition/rclk$lane]
    if {[dict keys $groups] ne [list $partition]} {
      incr checks
      incr failed
      puts "CLOCK FAIL $clock reaches [dict keys $groups], expected $partition alone"
      continue
    }
    lassign [show "clock $clock in $partition from its pin" [dict get $groups $partition] $pin_time] first last mean skew
    verdict "$clock insertion from the partition pin" $last 350
    verdict "$clock skew in the domain" $skew 80
    continue
  }
  if {[string match rclk* $clock]} {
    lassign [show "clock $clock" [dict get $groups top] $port_time] first last mean skew
    verdict "$clock insertion from the partition pin" $last 350
    verdict "$clock skew in the domain" $skew 80
    continue
  }

  # partition level, cclk and ring_clk against the partition budget and tclk only reported
  if {$level ne "top"} {
    lassign [show "clock $clock" [dict get $groups top] $port_time] first last mean skew
    if {$clock ne "tclk"} {
      verdict "$clock skew in the partition" $skew 80
    }
    continue
  }

  # top level, by owner and over the hierarchy
  set flops {}
  if {[dict exists $groups top]} {
    set flops [dict get $groups top]
    lassign [show "clock $clock top registers" $flops $port_time] top_first top_last top_mean
  }
  foreach partition $partitions {
    if {![dict exists $groups $partition]} {
      incr checks
      incr failed
      puts "CLOCK FAIL $clock reaches no register in $partition"
      continue
    }
    set times [dict get $groups $partition]
    lappend flops {*}$times
    set pin_time [pin_arrival $partition/$clock]
    lassign [show "clock $clock in $partition" $times $port_time] first last mean skew
    puts [format "clock %s at the pin of %s: %.1f ps, %.1f ps from the pin to its last register" $clock $partition \
      [expr {$pin_time - $port_time}] [expr {$last + $port_time - $pin_time}]]
    if {$clock ne "tclk"} {
      verdict "$clock skew in $partition" $skew 80
    }
  }
  lassign [show "clock $clock over the hierarchy" $flops $port_time] first last mean skew
  if {$clock eq "cclk"} {
    verdict "cclk insertion from the block pin" $last 595
    verdict "cclk skew over the hierarchy" $skew 100
  }

  # early offset of the sram clock pins against the top's registers
  if {[dict exists $groups sram] && [info exists top_mean]} {
    lassign [spread [dict get $groups sram]] count first last mean
    puts [format "sram offset %s %s: %d clock pins, %.1f ps early on the top registers' mean (%.1f to %.1f)" \
      $clock $corner $count [expr {$top_mean + $port_time - $mean}] \
      [expr {$top_mean + $port_time - $last}] [expr {$top_mean + $port_time - $first}]]
  }
  unset -nocomplain top_mean
}

puts "clock tree $design $corner $mode: $checks checks, $failed failed"
if {$failed} {
  exit 1
}
