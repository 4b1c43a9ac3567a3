source flow/channel/libraries.tcl
read_db $channel_dir/2_floorplan.odb

# plain flops become mux-scan flops of the same drive and threshold
# Reset synchronizer stages use the set/reset flop and are left alone, as are latches.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master -> drive vt]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set location [$inst getLocation]
  $inst rename "${name}__plain"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  # the scan input loops back to the flop's own output until the chains are stitched after global
  # placement, so that every data pin is timed from the start
  set output [[$scan_inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}__qn"]
    [$scan_inst findITerm QN] connect $output
  }
  [$scan_inst findITerm SI] connect $output
  odb::dbInst_destroy $inst
  incr swapped
}
puts "scan: $swapped flops swapped"

set plain {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF(H|L)Q} [[$inst getMaster] getName]]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  error "flops without a scan twin remain: [lrange $plain 0 9]"
}

global_connect
write_db $channel_dir/3_scan.odb
