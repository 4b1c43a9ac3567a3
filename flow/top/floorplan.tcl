source [file dirname [info script]]/libraries.tcl
read_verilog $::env(TOP_NETLIST)
link_design rra_top
read_sdc $::env(TOP_SDC)

set block [ord::get_db_block]

# placement grid
# partitions sit on multiples of 0.432 um in x (sites and M5 tracks) and every macro on multiples of
# 2.16 um in y (rows and M4 tracks), so that the macro pins line up with the top's tracks
set x_grid 0.432
set y_grid 2.16
proc snap_up {value grid} {
  expr {round(ceil($value / $grid - 1e-6) * $grid * 1000) / 1000.0}
}
proc snap_down {value grid} {
  expr {round(floor($value / $grid + 1e-6) * $grid * 1000) / 1000.0}
}
proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# partition pitch from its abstract
set partition_master [[ord::get_db] findMaster rra_channel]
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]
set partition_pitch [snap_up [expr {$partition_width + 10.0}] $x_grid]
set channel_width [expr {$partition_pitch - $partition_width}]
if {$channel_width > 12.0} {
  error "channels between partitions would be $channel_width um wide"
}

# die outline
# the scheduler's block takes the north-east corner, so the die is an L with a notch of about 190 x 30 um
set core_margin 1.08
set partition_x0 [snap_up $channel_width $x_grid]
set partition_y [snap_up [expr {$core_margin + 5.0}] $y_grid]
set die_width [snap_up [expr {2 * $partition_x0 + 8 * $partition_pitch - $channel_width}] $x_grid]
set die_height [snap_up [expr {$partition_y + $partition_height + 60.0}] $y_grid]
set notch_x [snap_down [expr {$die_width - 190.0}] $x_grid]
set notch_y [snap_down [expr {$die_height - 30.0}] $y_grid]
set m $core_margin
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height] \
  -core_area [list $m $m [expr {$die_width - $m}] $m [expr {$die_width - $m}] [expr {$notch_y - $m}] \
                [expr {$notch_x - $m}] [expr {$notch_y - $m}] [expr {$notch_x - $m}] [expr {$die_height - $m}] \
                $m [expr {$die_height - $m}]]
source $platform/openRoad/make_tracks.tcl
puts "floorplan: die $die_width x $die_height um, notch from x $notch_x y $notch_y, partition pitch $partition_pitch um, channels $channel_width um"

# partitions along the south edge in channel order
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rra_channel"} continue
  if {![regexp {u_ch(\d+)} [$inst getName] -> channel]} {
    error "partition [$inst getName] has no channel number"
  }
  set x [expr {$partition_x0 + $channel * $partition_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $partition_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# sram groups
# an SRAM has its pins on its west edge in R0, so SRAMs 0 and 2 are mirrored and each pair faces one logic
# gap with its pins; neighbouring SRAMs stand back to back, which leaves no short rows without taps
set sram_master [[ord::get_db] findMaster fakeregfile_64x64]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]
set group_width [expr {($notch_x - 2 * $m) / 8.0}]
set logic_gap [expr {($group_width - 4 * $sram_width) / 2.0}]
set sram_y [snap_down [expr {$die_height - $m - 4.32 - $sram_height}] $y_grid]
set sram_offsets [list 0 [expr {$sram_width + $logic_gap}] [expr {2 * $sram_width + $logic_gap}] \
                    [expr {3 * $sram_width + 2 * $logic_gap}]]
puts "sram groups: $group_width um wide, logic gaps $logic_gap um, row at y $sram_y"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  if {![regexp {ch(\d+)\..*sram(\d+)} [$inst getName] -> channel sram]} {
    error "sram [$inst getName] has no channel or index"
  }
  set x [expr {round(($m + $channel * $group_width + [lindex $sram_offsets $sram]) * 1000) / 1000.0}]
  set orientation [expr {$sram % 2 == 0 ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 0.54 -halo_width_y 0.54

source [file dirname [info script]]/pins.tcl
source [file dirname [info script]]/power.tcl

write_db $::env(TOP_DIR)/floorplan.odb
write_def $::env(TOP_DIR)/floorplan.def
