set out [open $::env(PROBE_REPORT) w]
set_thread_count 1

proc note {text} {
  puts $text
  puts $::out $text
  flush $::out
}

proc seconds {script} {
  set start [clock microseconds]
  uplevel 1 $script
  format %.2f [expr {([clock microseconds] - $start) / 1e6}]
}

foreach lib $::env(PROBE_LIBS) {
  read_liberty $lib
}
if {[string match *.def $::env(PROBE_ODB)]} {
  foreach lef $::env(PROBE_LEFS) {
    read_lef $lef
  }
  read_def $::env(PROBE_ODB)
} else {
  read_db $::env(PROBE_ODB)
}
read_spef $::env(PROBE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PROBE_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
sta::worst_slack_cmd max
note "probe factors: $::env(PROBE_MODE) at SS on $::env(PROBE_ODB)"
note "endpoints: [llength [sta::endpoints]]"
set kinds {}
foreach pin [sta::endpoints] {
  set name [get_full_name $pin]
  if {[$pin is_top_level_port]} {
    dict incr kinds port
  } else {
    dict incr kinds [lindex [split $name /] end]
  }
}
note "endpoint pins by name: [lrange [lsort -stride 2 -index 1 -integer -decreasing $kinds] 0 29]"

proc from_port {label port} {
  set ends {}
  set time [seconds {set ends [sta::find_timing_paths -path_delay min_max -from [get_ports $port]]}]
  note "  $label, from $port: $time s, [llength $ends] ends"
}
set ports {phy_ch0_l0_data[0] phy_ch5_l1_data[7]}
foreach port $ports { from_port default $port }
sta::set_gated_clk_checks_enabled 0
foreach port $ports { from_port "gated clock checks off" $port }
sta::set_gated_clk_checks_enabled 1
set sta_crpr_enabled 0
sta::worst_slack_cmd max
foreach port $ports { from_port "reconvergence pessimism removal off" $port }
set sta_crpr_enabled 1
sta::worst_slack_cmd max
foreach port $ports { from_port "default again" $port }
close $out
