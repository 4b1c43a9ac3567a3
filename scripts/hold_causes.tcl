read_db $::env(HOLD_ODB)
set block [ord::get_db_block]
set out [open $::env(HOLD_REPORT) w]

proc buffer_like {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# chain source, the port or cell output ahead of its first buffer
proc source_of {inst} {
  set seen 0
  while {[incr seen] < 1000} {
    set net [input_net $inst]
    if {$net eq "NULL"} {
      return "unconnected"
    }
    foreach bterm [$net getBTerms] {
      return "port [port_group [$bterm getName]]"
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return "undriven"
    }
    set inst [$driver getInst]
    if {![buffer_like $inst]} {
      return [source_kind $driver]
    }
  }
  return "loop"
}

# chain sinks, the first pins past its last buffer
proc sinks_of {inst} {
  set kinds {}
  set waiting [list $inst]
  set seen 0
  while {[llength $waiting] && [incr seen] < 10000} {
    set waiting [lassign $waiting inst]
    set net [output_net $inst]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      dict set kinds "port [port_group [$bterm getName]]" 1
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set next [$iterm getInst]
      if {[buffer_like $next]} {
        lappend waiting $next
      } else {
        dict set kinds [sink_kind $iterm] 1
      }
    }
  }
  lsort [dict keys $kinds]
}

proc port_group {name} {
  foreach {pattern group} {
    {^phy_rst} {phy reset} {^phy_} phy {^sched_} scheduler {^l2_} l2 {^ring_} ring {^scan_} scan
    {^(cclk_rst_n|ring_rst_n)$} reset {^tclk$} tclk {^(cclk|rclk_.*|ring_clk)$} clock
  } {
    if {[regexp $pattern $name]} {
      return $group
    }
  }
  return other
}

proc source_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  set name [$master getName]
  if {$name eq "rra_channel"} {
    return "partition [regsub {\[.*} [[$iterm getMTerm] getName] {}]"
  }
  if {[string match fakeregfile* $name]} {
    return "sram"
  }
  if {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
    return "top register"
  }
  return "top logic"
}

proc sink_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  set name [$master getName]
  set pin [[$iterm getMTerm] getName]
  if {$name eq "rra_channel"} {
    return "partition [port_group $pin]"
  }
  if {[string match fakeregfile* $name]} {
    return "sram $pin"
  }
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $name]} {
    return "top register [expr {$pin in {SI SE} ? "scan" : "data"}]"
  }
  return "top logic"
}

set causes {}
set total 0
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
  incr total
  set cause "[source_of $inst] -> [join [sinks_of $inst] {, }]"
  dict incr causes $cause
}
puts $out "hold buffers: $total"
foreach {cause count} [lsort -stride 2 -index 1 -integer -decreasing $causes] {
  puts $out [format "%7d  %s" $count $cause]
}
close $out
