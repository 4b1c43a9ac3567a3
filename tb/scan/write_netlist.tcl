foreach lib $::env(SCAN_LIBS) {
  read_liberty $lib
}
read_db $::env(SCAN_DB)
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER*} $::env(SCAN_NETLIST_OUT)
