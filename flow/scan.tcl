# plain flops become mux-scan flops of the same drive and threshold
# Reset synchronizer stages use the set/reset flop and are left alone, as are latches. The scan
# input loops back to the flop's own output until the chains are stitched after global placement,
# so that every data pin is timed from the start.
proc scan_swap_flops {block scan_enable} {
  set db [ord::get_db]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master -> drive vt]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    $inst rename "${name}__plain"
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach pin {CLK D QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    [$scan_inst findITerm SI] connect [scan_output_net $block $scan_inst]
    odb::dbInst_destroy $inst
    incr swapped
  }

  set plain {}
  foreach inst [$block getInsts] {
    if {[regexp {^DFF(H|L)Q} [[$inst getMaster] getName]]} {
      lappend plain [$inst getName]
    }
  }
  if {[llength $plain]} {
    error "flops without a scan twin remain: [lrange $plain 0 9]"
  }
  return $swapped
}

proc scan_output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]__qn"]
    $iterm connect $net
  }
  return $net
}

# the functional clock port behind a clock pin, through the clock muxes, gates and buffers
proc scan_clock_source {net depth clocks} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in $clocks} {
      return [$bterm getName]
    }
  }
  if {$depth == 0} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach input [[$iterm getInst] getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      set found [scan_clock_source [$input getNet] [expr {$depth - 1}] $clocks]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# synchronizer stages paired by instance and bit, since synthesis may give the two stages unlike
# suffixes; the result maps each scanned first stage to its second stage
proc scan_stage_key {name stage} {
  set pattern [string map [list STAGE $stage] {^(.*_sync\.)STAGE(\\?\[\d+\\?\])?(\$|$)}]
  if {[regexp $pattern $name -> owner bit]} {
    return "$owner$bit"
  }
  return ""
}

proc scan_stage_pairs {block} {
  set second_by_key {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set key [scan_stage_key [$inst getName] stage2]
    if {$key ne ""} {
      dict set second_by_key $key [$inst getName]
    }
  }
  set pairs {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set key [scan_stage_key [$inst getName] stage1]
    if {$key eq ""} continue
    if {![dict exists $second_by_key $key]} {
      error "synchronizer stage [$inst getName] has no scanned second stage"
    }
    dict set pairs [$inst getName] [dict get $second_by_key $key]
  }
  return $pairs
}

# scan flops in a serpentine over bands, each band a strip of the given width across the other axis
# Second stages are left out of the walk and ride right behind their first stages, so that a first
# stage drives nothing else in shift mode either.
proc scan_walk {block names band_width axis pairs} {
  set dbu [$block getDbUnitsPerMicron]
  set seconds [dict values $pairs]
  set entries {}
  foreach name $names {
    if {$name in $seconds} continue
    lassign [[$block findInst $name] getLocation] x y
    if {$axis eq "x"} {
      lassign [list $y $x] x y
    }
    set band [expr {int($y / ($band_width * $dbu))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend entries [list $band $along $name]
  }
  set sequence {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $entries]]] {
    set name [lindex $entry 2]
    lappend sequence $name
    if {[dict exists $pairs $name]} {
      lappend sequence [dict get $pairs $name]
    }
  }
  return $sequence
}

# a sequence cut into chains of nearly equal length, a cut that would split a stage pair moved one
# flop later
proc scan_split {sequence count pairs limit} {
  set total [llength $sequence]
  set chains {}
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set end [expr {($chain + 1) * $total / $count}]
    if {$end < $total && [dict exists $pairs [lindex $sequence [expr {$end - 1}]]]} {
      incr end
    }
    set links [lrange $sequence $start [expr {$end - 1}]]
    if {[llength $links] > $limit} {
      error "$total scan flops need more than $count chains of $limit"
    }
    lappend chains $links
    set start $end
  }
  return $chains
}

# one chain from the net that feeds it, with a lockup latch at each change of clock; returns the
# net of the last element
# links are pairs of instance name and clock domain
proc scan_stitch_chain {block label head links chain_file} {
  set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
  set previous $head
  set previous_domain ""
  set previous_inst ""
  set position 0
  set lockups 0
  foreach link $links {
    lassign $link name domain
    set inst [$block findInst $name]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect

    # the latch is open while the launching clock is low
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${label}_$lockups"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set previous [odb::dbNet_create $block "scan_lockup_${label}_${lockups}_q"]
      [$latch findITerm Q] connect $previous
      $latch setLocation {*}[$previous_inst getLocation]
      $latch setPlacementStatus PLACED
      incr lockups
    }

    $scan_input connect $previous
    set previous [scan_output_net $block $inst]
    set previous_domain $domain
    set previous_inst $inst
    puts $chain_file "$label\t$position\t$name\t$domain"
    incr position
  }
  return [list $previous $lockups]
}

# nets left without pins by the loops that the chains replaced
proc scan_remove_empty_nets {block} {
  foreach net [$block getNets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && ![$net isSpecial]} {
      odb::dbNet_destroy $net
    }
  }
}
