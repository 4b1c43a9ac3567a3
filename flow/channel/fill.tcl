source flow/channel/libraries.tcl
source flow/channel/checks.tcl
read_db $channel_dir/12_routed.odb

# plain fillers close every row, in both thresholds since each implant needs its own
# Decap cells are left out, since their M1 can break spacing to wires that are already routed.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_supplies

write_db $channel_dir/13_filled.odb
