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

# the loads that a port reaches through repair buffers, which are removed; returns the port's own
# buffer and those loads, disconnected
proc unbuffer {port} {
  set loads {}
  set buffers {}
  set pending [list [[$::block findBTerm $port] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  set old_nets [lmap inst [lrange $buffers 1 end] { [$inst findITerm Y] getNet }]
  foreach inst [lrange $buffers 1 end] {
    odb::dbInst_destroy $inst
  }
  foreach net $old_nets {
    odb::dbNet_destroy $net
  }
  puts "cts: $port reached [llength $loads] loads through [expr {[llength $buffers] - 1}] buffers, now removed"
  list [lindex $buffers 0] $loads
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

# sram clock gates
# Each holding buffer's write and read gates drive their four SRAM clock pins through a leaf buffer,
# and take their own clock from a tree of their own off the mux output, ahead of the delay chain. The
# chain, the gate and the deeper tree of the top's flops make the SRAMs' early offset.
set sram_gates {}
foreach iterm [$tree_root getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "ICGx8DC_ASAP7_75t_L"} {
    lappend sram_gates $iterm
  }
}
if {[llength $sram_gates] != 16} {
  error "cclk reaches [llength $sram_gates] sram clock gates, 16 planned"
}
# The root is as small as the delay chain's first stage, since a larger input on the mux output slowed
# it by 7 ps and moved every top register 12 ps later, which cost about 5,000 more hold buffers.
set sram_net [drive BUFx4_ASAP7_75t_L sram_clock_root [expr {$mux_x - 1.0}] [expr {$mux_y - 2.0}] $core_clock_net]
foreach iterm $sram_gates {
  $iterm disconnect
  $iterm connect $sram_net
}
puts "cts: [llength $sram_gates] sram clock gates on a tree of their own"

# Placement leaves a gate near its enable logic, up to 50 um from its farthest SRAM pin, which gave
# 460 ps of clock slew there at the slow corner. Each gate goes to the middle of its four pins, in
# the rows above the SRAM row, so that no pin is more than about 30 um away.
foreach iterm $sram_gates {
  set gate [$iterm getInst]
  set xs {}
  set top 0
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$load isOutputSignal]} continue
    lassign [pin_centre $load] x
    lappend xs $x
    set top [expr {max($top, [microns [[[$load getInst] getBBox] yMax]])}]
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  $gate setLocation [expr {round($x * $dbu)}] [expr {round(($top + 0.54) * $dbu)}]
}

# A clock gate may drive 92 fF, less than four SRAM clock pins with their wire (108 fF at sign-off),
# so a BUFx12f beside each gate drives the pins.
foreach iterm $sram_gates {
  set gate [$iterm getInst]
  set gated_net [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach load [$gated_net getITerms] {
    if {[$load isInputSignal]} {
      lappend loads $load
    }
  }
  lassign [$gate getLocation] x y
  set leaf [place_cell BUFx12f_ASAP7_75t_L [string map {. _} [$gate getName]]_leaf [expr {[microns $x] + 2.0}] [microns $y]]
  set leaf_net [odb::dbNet_create $block [$leaf getName]_out]
  foreach load $loads {
    $load disconnect
    $load connect $leaf_net
  }
  [$leaf findITerm A] connect $gated_net
  [$leaf findITerm Y] connect $leaf_net
}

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

# the sram gates and their nets are kept as they are, the leaves with the trunks below
foreach iterm $sram_gates {
  set gate [$iterm getInst]
  set_dont_touch [get_cells [$gate getName]]
  set_dont_touch [get_nets [[$gate findITerm GCLK] getNet]]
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

# test clock
# In shift mode tclk must reach every register at about the time that cclk does in the functional
# mode, or the port registers of the ring and the core part by a nanosecond and every crossing
# misses hold by as much. So tclk runs from its port buffer beside the cclk pin to a root beside the
# cclk root, which feeds the top's clock mux, and from there along a trunk of its own, a row above
# the cclk trunk, to each partition's tclk pin. The ring mux takes tclk from partition 0's leaf,
# which puts the top's ring registers near the partitions' flops. Three buffers ahead of the ring mux
# take up the rest, about 70 ps at the slow corner and 90 ps at the fast one, by which the ring's
# registers still came before the core's and the crossings between them took hold buffers that the
# functional paths through the same pins then carried.
set ring_tclk_delay_stages 3
lassign [unbuffer tclk] port_buffer tclk_loads
set tclk_port_net [[$port_buffer findITerm Y] getNet]

set tclk_root [place_cell BUFx12f_ASAP7_75t_L tclk_root [expr {$root_x - 4.0}] $root_y]
[$tclk_root findITerm Y] connect [odb::dbNet_create $block tclk_root_out]
set tclk_root_net [$block findNet tclk_root_out]
lassign [$port_buffer getLocation] port_x port_y
wire_to $tclk_port_net [microns $port_x] [microns $port_y] $tclk_root 100.0 tclk_feed
[$mux findITerm B1] connect $tclk_root_net

set leaves {}
set ring_mux_pin ""
foreach iterm $tclk_loads {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "rra_channel"} {
    lassign [pin_centre $iterm] x y
    lappend leaves [list $x [expr {$y + 1.0}] [list $iterm]]
  } elseif {[$inst getName] eq "u_ring_clk_mux.u_mux"} {
    set ring_mux_pin $iterm
  } elseif {[$inst getName] ne "u_cclk_mux.u_mux"} {
    error "tclk reaches [$inst getName], which the test clock plan does not know"
  }
}
if {[llength $leaves] != 8 || $ring_mux_pin eq ""} {
  error "tclk reaches [llength $leaves] partition pins and the ring mux [expr {$ring_mux_pin eq {} ? {not} : {}}], 8 and 1 planned"
}
lassign [trunk tclk_trunk $leaves [expr {$trunk_y + 1.08}] 100.0] tclk_head
wire_to $tclk_root_net [expr {$root_x - 4.0}] $root_y $tclk_head 100.0 tclk_trunk_feed
set first_leaf [lindex [lsort -real -index 0 $leaves] 0 2 0]
set ring_tclk [$first_leaf getNet]
lassign [[$ring_mux_pin getInst] getLocation] ring_mux_x ring_mux_y
for {set stage 0} {$stage < $ring_tclk_delay_stages} {incr stage} {
  set ring_tclk [drive BUFx4_ASAP7_75t_L tclk_ring_delay$stage [expr {[microns $ring_mux_x] + 1.0 + $stage}] \
    [expr {[microns $ring_mux_y] + 1.0}] $ring_tclk]
}
$ring_mux_pin connect $ring_tclk

# core reset trunk
# cclk_rst_n enters on the west edge and must reach every partition's synchronizers within 941 ps.
# Repair had strung about 40 small buffers across the die, 820 ps to the far partition's pin, so the
# reset gets a repeated feed and a trunk of its own, a row above tclk's, to the partitions' pins.
# The top's own synchronizers stay on the port buffer.
lassign [unbuffer cclk_rst_n] reset_buffer reset_loads
set reset_port_net [[$reset_buffer findITerm Y] getNet]
set leaves {}
foreach iterm $reset_loads {
  if {[[[$iterm getInst] getMaster] getName] eq "rra_channel"} {
    lassign [pin_centre $iterm] x y
    lappend leaves [list $x [expr {$y + 1.0}] [list $iterm]]
  } else {
    $iterm connect $reset_port_net
  }
}
if {[llength $leaves] != 8} {
  error "cclk_rst_n reaches [llength $leaves] partition pins, 8 planned"
}
lassign [trunk cclk_rst_n_trunk $leaves [expr {$trunk_y + 2.16}] 100.0] reset_head reset_head_x reset_head_y
lassign [$reset_buffer getLocation] reset_x reset_y
wire_to $reset_port_net [microns $reset_x] [microns $reset_y] $reset_head 100.0 cclk_rst_n_feed

# the trunks are legalized with the rest and kept through repair
# Their nets are kept too, and the clocks' marked as clock nets, since repair on the global routes
# had put slew buffers into the cclk trunk and moved the partitions' pins about 200 ps later.
detailed_placement
foreach inst $trunk_cells {
  set_dont_touch [get_cells [$inst getName]]
  set output [[$inst findITerm Y] getNet]
  if {![string match cclk_rst_n* [$output getName]]} {
    $output setSigType CLOCK
  }
  set_dont_touch [get_nets [$output getName]]
}
set_dont_touch [get_cells {u_cclk_mux.u_mux u_ring_clk_mux.u_mux}]
puts "cts: [llength $trunk_cells] trunk cells placed"

# port budgets now count from the mean clock arrival, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the PHY inputs need hold delay
# The partition's timing view asks for about 100 ps of hold at its PHY pins at the slow corner, because
# its registers see rclk after the partition's own tree, while the top counts the PHY input delay
# from the rclk port. Hold repair pads those inputs, and may use the kit's hold buffers for it.
set hold_buffers {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# electrical repair
repair_design
detailed_placement

# timing repair on the built trees, setup at the slow corner and hold at both
repair_timing -setup -setup_margin 10
unset_dont_use $hold_buffers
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
