source [file dirname [info script]]/corners.tcl
read_db $::env(TOP_DIR)/placed.odb
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}
set_routing_layers -signal M2-M7 -clock M2-M7

# clock wires are estimated on M5 instead of by the platform's default, which is more than twice as
# resistive
set_wire_rc -clock -layer M5

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_cells {}

proc microns {value} {
  expr {$value / double($::dbu)}
}

proc place_cell {master name x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::trunk_cells $inst
  return $inst
}

# a buffer on a net; returns the new net that it drives
proc drive {master name x y input} {
  set inst [place_cell $master $name $x $y]
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_out]
  [$inst findITerm Y] connect $output
  return $output
}

# a wire from a net at x y to a buffer input at its end, cut by repeaters into spans of at most span um
proc wire_to {net x y inst span name} {
  lassign [$inst getLocation] end_x end_y
  set end_x [microns $end_x]
  set end_y [microns $end_y]
  set pieces [expr {max(1, int(ceil((abs($end_x - $x) + abs($end_y - $y)) / $span)))}]
  for {set piece 1} {$piece < $pieces} {incr piece} {
    set net [drive BUFx12f_ASAP7_75t_L ${name}_repeater$piece [expr {$x + ($end_x - $x) * $piece / $pieces}] \
      [expr {$y + ($end_y - $y) * $piece / $pieces}] $net]
  }
  [$inst findITerm A] connect $net
}

# balanced binary trunk over leaves in a row, each leaf {x y pins}; branch points lie on the line at
# y, and both halves of every branch get the same wire length and cell count, since the leaves of
# each level are evenly spaced; returns the head buffer and its place
proc trunk {name leaves y span} {
  if {[llength $leaves] == 1} {
    lassign [lindex $leaves 0] x leaf_y pins
    set inst [place_cell BUFx6f_ASAP7_75t_L $name $x $leaf_y]
    set output [odb::dbNet_create $::block ${name}_out]
    [$inst findITerm Y] connect $output
    foreach pin $pins {
      $pin disconnect
      $pin connect $output
    }
    return [list $inst $x $leaf_y]
  }
  set leaves [lsort -real -index 0 $leaves]
  set half [expr {[llength $leaves] / 2}]
  lassign [trunk ${name}_0 [lrange $leaves 0 [expr {$half - 1}]] $y $span] west_inst west_x
  lassign [trunk ${name}_1 [lrange $leaves $half end] $y $span] east_inst east_x
  set x [expr {($west_x + $east_x) / 2}]
  set inst [place_cell BUFx12f_ASAP7_75t_L $name $x $y]
  set output [odb::dbNet_create $::block ${name}_out]
  [$inst findITerm Y] connect $output
  wire_to $output $x $y $west_inst $span ${name}_0
  wire_to $output $x $y $east_inst $span ${name}_1
  return [list $inst $x $y]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# cclk root
# The root buffer sits below the north edge pin and feeds both the partition trunk and the top's
# clock mux, which is moved beside it, so that the top's tree and the partitions part right at the
# root.
set cclk_port [$block findBTerm cclk]
set box [[lindex [$cclk_port getBPins] 0] getBBox]
set root_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
set root_y [expr {[microns [[$block getCoreArea] yMax]] - 2.0}]
set port_net [$cclk_port getNet]
set root_net [drive BUFx12f_ASAP7_75t_L cclk_root $root_x $root_y $port_net]
set mux [$block findInst u_cclk_mux.u_mux]
[$mux findITerm A1] disconnect
[$mux findITerm A1] connect $root_net
$mux setLocation [expr {round(($root_x + 2.0) * $dbu)}] [expr {round(($root_y - 1.0) * $dbu)}]
set core_clock_net [[$mux findITerm Y] getNet]

# the top's register tree starts later
# A trunk across the die to the partitions' pins takes about 290 ps at the slow corner, against about
# 190 ps that would line the partitions' flops (about 185 ps behind their pins) up with the top's.
# So the top's trees are delayed at their root by a chain of buffers beside the mux.
set register_delay_stages 5
lassign [$mux getLocation] mux_x mux_y
set mux_x [microns $mux_x]
set mux_y [microns $mux_y]
set tree_root $core_clock_net
for {set stage 0} {$stage < $register_delay_stages} {incr stage} {
  set loads [$tree_root getITerms]
  set feed [drive BUFx4_ASAP7_75t_L cclk_register_delay$stage [expr {$mux_x - 1.0 - $stage}] [expr {$mux_y - 1.0}] \
    $tree_root]
  foreach iterm $loads {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $feed
    }
  }
  set tree_root $feed
}

# sram clock pins
# They get a tree of their own from the mux output, ahead of the delay chain. The chain and the
# deeper tree of the 16,910 flops against the 64 SRAM pins make the SRAMs' early offset.
set sram_pins {}
foreach iterm [$tree_root getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "fakeregfile_64x64"} {
    lappend sram_pins $iterm
  }
}
# One buffer ahead of the tree's root holds the offset near the planned 150 ps at the slow corner,
# since the SRAMs' read data reaches the flops earlier by as much and needs hold buffers beyond it.
set sram_feed [drive BUFx4_ASAP7_75t_L sram_clock_delay [expr {$mux_x - 2.0}] [expr {$mux_y - 2.0}] $core_clock_net]
set sram_net [drive BUFx12f_ASAP7_75t_L sram_clock_root [expr {$mux_x - 1.0}] [expr {$mux_y - 2.0}] $sram_feed]
foreach iterm $sram_pins {
  $iterm disconnect
  $iterm connect $sram_net
}
puts "cts: [llength $sram_pins] sram clock pins on a tree of their own"

# trees of the top's flops and SRAMs behind the clock muxes, and of the ring clock
# The router's own tree options come from its hooks.
source $::env(PNR_HOOKS)
detailed_placement
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set ring_mux [$block findInst u_ring_clk_mux.u_mux]
set ring_net [[$ring_mux findITerm Y] getNet]
set ring_port_net [[$block findBTerm ring_clk] getNet]
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L \
  -sink_clustering_buffer BUFx4_ASAP7_75t_L \
  -clk_nets [list [$tree_root getName] [$sram_net getName] [$ring_net getName] [$ring_port_net getName]] \
  {*}$top_cts_tool_options

# each SRAM clock pin is 25 fF, which the tree's smallest leaf buffer drives with about 85 ps of slew
# at the slow corner, so the SRAM leaves are swapped for the strongest buffer
set sram_leaf [$db findMaster BUFx12f_ASAP7_75t_L]
foreach iterm $sram_pins {
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] ne "BUFx12f_ASAP7_75t_L"} {
      [$driver getInst] swapMaster $sram_leaf
    }
  }
}

# partition trunk
# Along the bottom of the band, just above the partitions, down to a leaf buffer over each cclk pin.
set leaves {}
foreach iterm [$port_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] ne "rra_channel"} continue
  lassign [pin_centre $iterm] x y
  lappend leaves [list $x [expr {$y + 1.0}] [list $iterm]]
}
if {[llength $leaves] != 8} {
  error "cclk reaches [llength $leaves] partition pins, 8 planned"
}
set trunk_y [expr {[lindex $leaves 0 1] + 2.0}]
lassign [trunk cclk_trunk $leaves $trunk_y 100.0] head head_x head_y
wire_to $root_net $root_x $root_y $head 100.0 cclk_trunk_feed

# the trunks are legalized with the rest and kept through repair
detailed_placement
foreach inst $trunk_cells {
  set_dont_touch [get_cells [$inst getName]]
}
set_dont_touch [get_cells {u_cclk_mux.u_mux u_ring_clk_mux.u_mux}]
puts "cts: [llength $trunk_cells] trunk cells placed"

# port budgets now count from the mean clock arrival, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the PHY inputs are left out of hold repair
# The partition's timing view asks for about 140 ps of hold at its PHY pins, because its registers
# see rclk after the partition's own tree, while the top counts the PHY input delay from the rclk
# port. Padding those 2,560 inputs would take thousands of buffers for a question of the constraints.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rra_channel"} continue
  foreach iterm [$inst getITerms] {
    if {![regexp {^phy_l[01]_} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set_dont_touch [get_nets [$net getName]]
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set_dont_touch [get_cells [[$driver getInst] getName]]
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set_dont_touch [get_nets [[$input getNet] getName]]
        }
      }
    }
  }
}

# electrical repair, which also buffers tclk again on its way to the moved mux
repair_design
detailed_placement

# timing repair on the built trees, setup at the slow corner and hold at both
repair_timing -setup -setup_margin 10
repair_timing -hold
detailed_placement

# hold again on the legal rows, where the moves of the first pass left a few ends short; the small
# margin takes in the partitions' burst outputs straight into their aligners, which missed by 1 ps
estimate_parasitics -placement
repair_timing -hold -hold_margin 2
detailed_placement
improve_placement
check_placement -verbose

# results
global_connect
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

set clock_cells {}
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] || [string match *trunk* [$inst getName]] || [$inst getName] eq "cclk_root"} {
    dict incr clock_cells [[$inst getMaster] getName]
  }
}
puts "clock tree cells: $clock_cells"

write_db $::env(TOP_DIR)/cts.odb
write_def $::env(TOP_DIR)/cts.def
