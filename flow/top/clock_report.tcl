set platform $::env(PLATFORM_DIR)
set corner $::env(CLOCK_CORNER)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $::env(CHANNEL_LEF)

# one corner's libraries alone, since with several loaded a generated latency mixes them
foreach vt {LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
set partition_view [string map [list _SS.lib _$corner.lib] $::env(CHANNEL_LIB)]
read_liberty $partition_view

read_db $::env(TOP_DIR)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the partition's internal clock latency, earliest and latest flop, from its timing view's clock tree
# path tables at the slew that reaches its pin
proc view_table {text pin kind} {
  set start [string first "pin(\"$pin\")" $text]
  set kind_at [string first "timing_type : $kind;" $text $start]
  regexp -start $kind_at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values
  regexp [format {lu_table_template\(%s\)[^\}]*index_1\("([^"]*)"\)} $template] $text -> index
  list [split [string map {" " ""} $index] ,] [split [string map {" " ""} $values] ,]
}
proc interpolate {table slew} {
  lassign $table index values
  for {set i 1} {$i < [llength $index] - 1 && $slew > [lindex $index $i]} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}
set handle [open $partition_view]
set view_text [read $handle]
close $handle

proc middle {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
}

proc spread {values} {
  set values [lsort -real $values]
  list [lindex $values 0] [lindex $values end] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# the top's flops, the partitions' flops and the sram clock pins, each pin midway between its early
# and late arrival
foreach clock {cclk ring_clk} port_pin {cclk ring_clk} {
  set flops {}
  set srams {}
  set slews {0.0}
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master eq "fakeregfile_64x64"} {
      lappend srams [middle $pin]
    } elseif {$master ne "rra_channel"} {
      lappend flops [middle $pin]
    }
    if {$master ne "rra_channel"} {
      lappend slews [get_property $pin slew_max_rise]
    }
  }
  set early_table [view_table $view_text $port_pin min_clock_tree_path]
  set late_table [view_table $view_text $port_pin max_clock_tree_path]
  set inner {}
  set pins {}
  foreach channel {0 1 2 3 4 5 6 7} {
    set pin [get_pins u_ch$channel/$port_pin]
    set slew [get_property $pin slew_max_rise]
    set arrival [middle $pin]
    lappend pins $arrival
    lappend inner [expr {$arrival + [interpolate $early_table $slew]}] [expr {$arrival + [interpolate $late_table $slew]}]
  }
  lassign [spread $flops] first last mean
  puts [format "clock %s %s: %d top registers, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps, slew up to %.1f ps" \
    $clock $corner [llength $flops] $first $last $mean [expr {$last - $first}] [tcl::mathfunc::max {*}$slews]]
  lassign [spread $pins] pin_first pin_last
  lassign [spread $inner] inner_first inner_last inner_mean
  puts [format "partition %s %s: pins %.1f to %.1f ps, registers inside %.1f to %.1f ps (mean %.1f)" $clock $corner \
    $pin_first $pin_last $inner_first $inner_last $inner_mean]
  set all_first [expr {min($first, $inner_first)}]
  set all_last [expr {max($last, $inner_last)}]
  puts [format "clock %s %s over the hierarchy: insertion up to %.1f ps, skew %.1f ps, top mean %+.1f ps from the partitions' mean" \
    $clock $corner $all_last [expr {$all_last - $all_first}] [expr {$mean - $inner_mean}]]
  if {[llength $srams]} {
    lassign [spread $srams] sram_first sram_last sram_mean
    puts [format "sram %s %s: %d clock pins at %.1f to %.1f ps, early by %.1f ps on the top registers' mean (%.1f to %.1f)" \
      $clock $corner [llength $srams] $sram_first $sram_last [expr {$mean - $sram_mean}] \
      [expr {$mean - $sram_last}] [expr {$mean - $sram_first}]]
  }
}

report_worst_slack -max
report_worst_slack -min
