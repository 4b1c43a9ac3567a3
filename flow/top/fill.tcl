source [file dirname [info script]]/libraries.tcl
read_db $::env(TOP_DIR)/routed.odb

# plain fillers close every row, in both thresholds since each implant needs its own
# Decap cells are left out, since their M1 can break spacing to wires that are already routed.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $::env(TOP_DIR)/filled.odb
