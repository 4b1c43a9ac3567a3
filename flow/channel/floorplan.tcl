source flow/channel/libraries.tcl
source flow/channel/checks.tcl

read_verilog $channel_dir/synth/synth.v
link_design rra_channel
read_sdc constraints/rra_channel/func.sdc

# outline
# 85 um wide for the 95 um partition pitch, and 89 um tall so that the placed design (scan flops
# included) stays near 53% and the clock tree and hold repair end below 58%
# both edges sit on the row and site grid
set site_width 0.054
set row_height 0.270
set die_width [expr {1575 * $site_width}]
set die_height [expr {330 * $row_height}]
set margin [expr {2 * $row_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list [expr {10 * $site_width}] $margin [expr {$die_width - 10 * $site_width}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# pins
source flow/channel/pins.tcl

# well taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# power grid
source flow/channel/grid.tcl

write_db $channel_dir/2_floorplan.odb
