source [file dirname [info script]]/libraries.tcl
read_db $::env(TOP_DIR)/scan.odb
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}
set_routing_layers -signal M2-M7 -clock M2-M7

# port buffers
# buffer_ports leaves out clock inputs and ports under case analysis, so those get a buffer by hand
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
foreach port {scan_mode scan_en tclk} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [[[ord::get_db_block] findBTerm $port] getNet] \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# lane clocks
# each lane clock enters its partition through one strip buffer below its pin, since the top builds no tree for it
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![regexp {^rclk_ch\d_l\d$} [$bterm getName]]} continue
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$bterm getNet] -location [list $x 3.0] \
    -buffer_name [$bterm getName]_buffer -net_name [$bterm getName]_buffered]
  set_dont_touch $buffer
}

# global placement
global_placement -timing_driven -density 0.6
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(TOP_DIR)/global.odb
