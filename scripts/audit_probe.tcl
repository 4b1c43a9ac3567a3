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

note "probe: $::env(PROBE_MODE) at SS on $::env(PROBE_ODB)"
note "load: [seconds {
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
}] s"

set ::clock_tree_built 1
note "constraints: [seconds {
  read_sdc $::env(PROBE_SDC)
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set_operating_conditions -analysis_type on_chip_variation
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1
}] s"
note "cells: [llength [get_cells *]], pins: [llength [get_pins -hierarchical *]]"
note "first full timing update: [seconds {sta::worst_slack_cmd max}] s"

# one search from each sampled input, as the audit makes it, with the ends it finds
proc from_port {port} {
  set ends {}
  set time [seconds {set ends [sta::find_timing_paths -path_delay min_max -from [get_ports $port]]}]
  set clocks [lsort -unique [lmap end $ends {get_full_name [$end target_clk]}]]
  note "  from $port: $time s, [llength $ends] ends, capture [join $clocks ,]"
}

proc to_port {port} {
  set ends {}
  set time [seconds {set ends [sta::find_timing_paths -path_delay min_max -to [get_ports $port]]}]
  note "  to $port: $time s, [llength $ends] ends"
}

foreach {label pattern} $::env(PROBE_GROUPS) {
  set ports [lsort [lmap port [get_ports $pattern] {get_full_name $port}]]
  note "$label: [llength $ports] ports"
  set step [expr {max(1, [llength $ports] / $::env(PROBE_SAMPLES))}]
  for {set index 0} {$index < [llength $ports]} {incr index $step} {
    set port [lindex $ports $index]
    if {[get_property [lindex [get_ports $port] 0] direction] eq "input"} {
      from_port $port
    } else {
      to_port $port
    }
  }
}

# searches between each pair of clocks, with all ends, as the audit makes them
foreach from [all_clocks] {
  foreach to [all_clocks] {
    set ends {}
    set time [seconds {set ends [sta::find_timing_paths -path_delay max -group_path_count 10000000 -from $from -to $to]}]
    note "clocks [get_full_name $from] to [get_full_name $to]: $time s, [llength $ends] ends"
  }
}
close $out
