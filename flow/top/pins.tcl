set pin_depth 0.3

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^($pattern)\$" [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  lsort -dictionary $names
}

# a pin lies inside the die against its edge, centred on the nearest track of its layer
# inward names the direction from the edge into the die
proc place_port {name layer x y inward} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer_object [[ord::get_db_tech] findLayer $layer]
  set width [microns [$layer_object getWidth]]
  set grid [$block findTrackGrid $layer_object]
  set half [expr {$::pin_depth / 2}]
  if {$inward in {north south}} {
    lassign [$grid getGridPatternX 0] origin count step
    set x [microns [expr {$origin + round(($x * $dbu - $origin) / $step) * $step}]]
    set y [expr {$inward eq "north" ? $y + $half : $y - $half}]
    set size [list $width $::pin_depth]
  } else {
    lassign [$grid getGridPatternY 0] origin count step
    set y [microns [expr {$origin + round(($y * $dbu - $origin) / $step) * $step}]]
    set x [expr {$inward eq "east" ? $x + $half : $x - $half}]
    set size [list $::pin_depth $width]
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
}

# even spacing along a segment of the outline
proc spread_ports {names layer from to inward} {
  lassign $from x0 y0
  lassign $to x1 y1
  set count [llength $names]
  set i 0
  foreach name $names {
    set share [expr {($i + 0.5) / $count}]
    place_port $name $layer [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}] $inward
    incr i
  }
}

# phy, phy reset and partition scan ports
# a port that runs straight to a partition pin on the south edge goes right below that pin
set south_ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "rra_channel"} continue
    set pin_box [$iterm getBBox]
    if {[$pin_box yMin] != [[[$iterm getInst] getBBox] yMin]} continue
    place_port [$bterm getName] M5 [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] 0 north
    lappend south_ports [$bterm getName]
    break
  }
}
puts "pins: [llength $south_ports] ports below partition pins"
foreach name [port_names {phy_ch.*|phy_rst_ch.*|rclk_ch.*|scan_in\[[0-5]?[0-9]\]|scan_in\[6[0-3]\]|scan_out\[[0-5]?[0-9]\]|scan_out\[6[0-3]\]}] {
  if {$name ni $south_ports} {
    error "port $name meets no partition pin on the south edge"
  }
}

# l2 return above each channel's group, and channel 0 on the west edge
set band_bottom [expr {$partition_y + $partition_height}]
for {set channel 1} {$channel < 8} {incr channel} {
  set x0 [expr {$m + $channel * $group_width}]
  spread_ports [port_names "l2_ch${channel}_.*"] M5 [list [expr {$x0 + 1}] $die_height] \
    [list [expr {$x0 + $group_width - 1}] $die_height] south
}
spread_ports [port_names "l2_ch0_.*"] M4 [list 0 [expr {$band_bottom + 1}]] [list 0 [expr {$die_height - 2}]] east

# ring, test and core reset on the west edge
set west_ports [concat [port_names {ring_in_.*}] ring_rst_n ring_clk [port_names {ring_out_.*}] \
  scan_mode scan_en cclk_rst_n [port_names {scan_in\[(6[4-9]|[7-9][0-9])\]}] \
  [port_names {scan_out\[(6[4-9]|[7-9][0-9])\]}]]
spread_ports $west_ports M4 [list 0 [expr {$partition_y + 2}]] [list 0 [expr {$band_bottom - 2}]] east

# scheduler ports on the notch
spread_ports [port_names {sched_ch.*}] M5 [list [expr {$notch_x + 2}] $notch_y] [list [expr {$die_width - 2}] $notch_y] south
spread_ports [port_names {sched_reissue_.*}] M4 [list $notch_x [expr {$notch_y + 2}]] [list $notch_x [expr {$die_height - 2}]] west

# core clock near the middle of the north edge, in the gap between the l2 pins of channels 4 and 5
place_port cclk M5 [expr {$m + 5 * $group_width}] $die_height south
# test clock beside it, so that its feed to the root beside cclk's is as short
place_port tclk M5 [expr {$m + 5 * $group_width - 0.55}] $die_height south

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a pin: [lrange $unplaced 0 9]"
}
