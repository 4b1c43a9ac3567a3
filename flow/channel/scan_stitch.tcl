source flow/channel/libraries.tcl
source flow/channel/checks.tcl
read_db $channel_dir/4_global.odb

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 8
set chain_limit 1000

# the functional clock behind a clock pin, through the clock muxes and gates
set functional_clocks {cclk rclk0 rclk1 ring_clk}
proc clock_source {net depth} {
  global functional_clocks
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in $functional_clocks} {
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
      set found [clock_source [$input getNet] [expr {$depth - 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# scan flops by clock domain, in a serpentine over bands of rows
set band_height [expr {20 * 270}]
foreach domain $functional_clocks {
  set members($domain) {}
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set domain [clock_source [[$inst findITerm CLK] getNet] 6]
  if {$domain eq ""} {
    error "no functional clock reaches [$inst getName]"
  }
  lassign [$inst getLocation] x y
  set band [expr {$y / $band_height}]
  set along [expr {$band % 2 ? -$x : $x}]
  lappend members($domain) [list $band $along [$inst getName]]
}

# second stages of the synchronizers, which ride behind their first stages
# Stages are paired by instance and bit, since synthesis may give the two stages unlike suffixes.
proc stage_key {name stage} {
  set pattern [string map [list STAGE $stage] {^(.*_sync\.)STAGE(\\?\[\d+\\?\])?(\$|$)}]
  if {[regexp $pattern $name -> owner bit]} {
    return "$owner$bit"
  }
  return ""
}
set second_by_key {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set key [stage_key [$inst getName] stage2]
  if {$key ne ""} {
    dict set second_by_key $key [$inst getName]
  }
}
set partners {}
set second_stages {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set key [stage_key [$inst getName] stage1]
  if {$key eq ""} continue
  if {![dict exists $second_by_key $key]} {
    error "synchronizer stage [$inst getName] has no scanned second stage"
  }
  set second [dict get $second_by_key $key]
  dict set partners [$inst getName] $second
  dict set second_stages $second [$inst getName]
}
proc first_stage_partner {name} {
  global partners
  if {[dict exists $partners $name]} {
    return [dict get $partners $name]
  }
  return ""
}

# one sequence through the domains, ordered so that every change of clock is a crossing the design
# already has (ring to lane 0 configuration, lane 0 to core, core to lane 1)
# A synchronizer's first stage is followed at once by its own second stage, so that the first stage
# drives nothing else in shift mode either.
set sequence {}
foreach domain {ring_clk rclk0 cclk rclk1} {
  puts "scan: $domain has [llength $members($domain)] flops"
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $members($domain)]]] {
    set name [lindex $entry 2]
    if {[dict exists $second_stages $name]} continue
    lappend sequence [list [$block findInst $name] $domain]
    set partner [first_stage_partner $name]
    if {$partner ne ""} {
      lappend sequence [list [$block findInst $partner] $domain]
    }
  }
}
set total [llength $sequence]
puts "scan: [dict size $second_stages] synchronizer stage pairs kept together"

# chains of nearly equal length, with a cut that would split a stage pair moved one flop later
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {($chain + 1) * $total / $chain_count}]
  if {$end < $total && [first_stage_partner [[lindex $sequence [expr {$end - 1}] 0] getName]] ne ""} {
    incr end
  }
  set links [lrange $sequence $start [expr {$end - 1}]]
  if {[llength $links] > $chain_limit} {
    error "$total scan flops need more than $chain_count chains of $chain_limit"
  }
  lappend chains $links
  set start $end
}

proc output_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]__qn"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set chain_file [open $channel_dir/scan_chains.tsv w]
puts $chain_file "chain\tposition\tinstance\tclock"
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set links [lindex $chains $chain]

  set previous [port_net "scan_in\[$chain\]"]
  set previous_domain ""
  set previous_inst ""
  set position 0
  foreach link $links {
    lassign $link inst domain
    set scan_input [$inst findITerm SI]
    $scan_input disconnect

    # a lockup latch, open while the launching clock is low, at each change of clock
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set previous [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
      [$latch findITerm Q] connect $previous
      $latch setLocation {*}[$previous_inst getLocation]
      $latch setPlacementStatus PLACED
      incr lockups
    }

    $scan_input connect $previous
    set previous [output_net $inst]
    set previous_domain $domain
    set previous_inst $inst
    puts $chain_file "$chain\t$position\t[$inst getName]\t$domain"
    incr position
  }

  # the scan output takes the last flop; whatever drove it before goes if nothing else reads it
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set readers 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} { incr readers }
    }
    if {$readers == 0} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }
  puts "scan: chain $chain has [llength $links] flops"
}
close $chain_file
puts "scan: $lockups lockup latches"

# nets left without pins by the loops that the chains replaced
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && ![$net isSpecial]} {
    odb::dbNet_destroy $net
  }
}

global_connect
read_constraints constraints/rra_channel/func.sdc
source $platform/setRC.tcl
check_supplies
check_constrained
write_db $channel_dir/5_stitched.odb
