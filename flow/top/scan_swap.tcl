source [file dirname [info script]]/libraries.tcl
source flow/scan.tcl
read_db $::env(TOP_DIR)/floorplan.odb

set block [ord::get_db_block]
set swapped [scan_swap_flops $block [[$block findBTerm scan_en] getNet]]
puts "scan: $swapped flops swapped"

global_connect
write_db $::env(TOP_DIR)/scan.odb
