source flow/channel/libraries.tcl
read_db $::env(EQUIV_DATABASE)
set block [ord::get_db_block]

# scan outputs leave the compared netlist, whose chains are checked apart from it
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

# taps have no function and no timing view
file mkdir [file dirname $::env(EQUIV_NETLIST)]
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $::env(EQUIV_NETLIST)
