source [file dirname [info script]]/libraries.tcl
source flow/scan.tcl
read_db $::env(TOP_DIR)/global.odb

set block [ord::get_db_block]
set first_chain 64
set chain_count 32
set chain_limit 1000

# scan flops by clock entry
set functional_clocks {cclk ring_clk}
foreach domain $functional_clocks {
  set members($domain) {}
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set domain [scan_clock_source [[$inst findITerm CLK] getNet] 6 $functional_clocks]
  if {$domain eq ""} {
    error "no functional clock reaches [$inst getName]"
  }
  lappend members($domain) [$inst getName]
}
set total 0
foreach domain $functional_clocks {
  puts "scan: $domain has [llength $members($domain)] flops"
  incr total [llength $members($domain)]
}

# chains shared out between the domains by flop count, so that no chain changes clock
# The die is wide and short, so each chain walks columns 5.4 um wide up and down.
set pairs [scan_stage_pairs $block]
puts "scan: [dict size $pairs] synchronizer stage pairs kept together"
set by_size {}
foreach domain $functional_clocks {
  lappend by_size [list [llength $members($domain)] $domain]
}
set by_size [lsort -integer -index 0 $by_size]
set chains {}
set left $chain_count
foreach entry $by_size {
  lassign $entry count domain
  if {$domain eq [lindex $by_size end 1]} {
    set share $left
  } else {
    set share [expr {max(1, round(double($chain_count) * $count / $total))}]
  }
  set sequence [scan_walk $block $members($domain) 5.4 x $pairs]
  foreach links [scan_split $sequence $share $pairs $chain_limit] {
    set chain {}
    foreach name $links {
      lappend chain [list $name $domain]
    }
    lappend chains $chain
  }
  incr left -$share
}
if {[llength $chains] != $chain_count} {
  error "[llength $chains] chains made, $chain_count planned"
}

# a buffer beside a west edge scan pin, left for detailed placement to legalize
proc port_buffer {port input output} {
  global block
  set bterm [$block findBTerm $port]
  set box [$bterm getBBox]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] \
    "port_buffer_[string map {[ _ ] {}} $port]"]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [[$block getCoreArea] xMin] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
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

# stitching, each chain from its scan input port buffer to its scan output port buffer
set chain_file [open $::env(TOP_DIR)/scan_chains.tsv w]
puts $chain_file "chain\tposition\tinstance\tclock"
set lockups 0
set old_drivers {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set index [expr {$first_chain + $chain}]
  set links [lindex $chains $chain]

  set head [odb::dbNet_create $block "scan_in_buffered_$index"]
  port_buffer "scan_in\[$index\]" [port_net "scan_in\[$index\]"] $head
  lassign [scan_stitch_chain $block $index $head $links $chain_file] tail latches
  incr lockups $latches

  # the scan output drops its tie-off and takes the last flop through a buffer
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    foreach iterm [$old getITerms] {
      lappend old_drivers [$iterm getInst]
    }
    if {[llength [$old getITerms]] + [llength [$old getBTerms]] <= 1} {
      odb::dbNet_destroy $old
    }
  }
  set out_net [odb::dbNet_create $block "scan_out_buffered_$index"]
  $scan_out connect $out_net
  port_buffer "scan_out\[$index\]" $tail $out_net
  puts "scan: chain $index has [llength $links] flops"
}
close $chain_file
puts "scan: $lockups lockup latches"

# the tie-offs and their port buffers, once their outputs reach nothing
proc remove_if_unread {inst} {
  global block
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      lappend inputs $net
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      return
    }
  }
  puts "scan: [$inst getName] ([[$inst getMaster] getName]) removed"
  odb::dbInst_destroy $inst
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        remove_if_unread [$iterm getInst]
      }
    }
  }
}
foreach inst [lsort -unique $old_drivers] {
  remove_if_unread $inst
}
scan_remove_empty_nets $block

global_connect
write_db $::env(TOP_DIR)/stitched.odb
