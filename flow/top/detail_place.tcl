source [file dirname [info script]]/libraries.tcl
read_db $::env(TOP_DIR)/stitched.odb
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}
set_routing_layers -signal M2-M7 -clock M2-M7
set reports $::env(TOP_DIR)/reports
file mkdir $reports

# electrical repair, which also gives scan_en its buffer tree, then legal rows
estimate_parasitics -placement
repair_design
detailed_placement

# setup repair with ideal clocks
repair_timing -setup -setup_margin 10
detailed_placement
improve_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt
report_tns > $reports/place_summary.rpt
report_wns >> $reports/place_summary.rpt
foreach clock [all_clocks] {
  report_checks -path_delay max -path_group [get_name $clock] -format end -digits 1 >> $reports/place_summary.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/place_summary.rpt
report_design_area
report_design_area >> $reports/place_summary.rpt

# supplies of the new cells
global_connect

write_db $::env(TOP_DIR)/placed.odb
write_def $::env(TOP_DIR)/placed.def
