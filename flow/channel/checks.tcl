# constraints are read so that a name that matches nothing stops the run
proc read_constraints {file} {
  with_output_to_variable messages { read_sdc $file }
  puts -nonewline $messages
  foreach line [split $messages "\n"] {
    if {[regexp {not found|does nothing|matches nothing} $line]} {
      error "constraint in $file matches nothing: $line"
    }
  }
}

# every data pin and output is timed
proc check_constrained {} {
  with_output_to_variable report { check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks }
  puts -nonewline $report
  if {[string trim $report] ne ""} {
    error "timing setup is incomplete, see the report above"
  }
}

# every supply pin is on its net
proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are unconnected, such as [lrange $open 0 4]"
  }
}

# the grid reaches every placed cell; cells of a global placement are not on their rows yet
proc check_grid {} {
  check_power_grid -net VDD
  check_power_grid -net VSS
}

# macros lie inside the core, placed and fixed, on the manufacturing grid and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros $name and $other overlap"
      }
    }
    lappend boxes $name $box
  }
}
