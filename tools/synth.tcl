# usage: gatesyn tools/synth.tcl TOP OUT_DIR SDC_FILE SOURCES..
# environment: THREADS, SYNTH_PARAMETERS (NAME=VALUE words), SYNTH_MACRO_LIBS

lassign $argv top out_dir sdc_file
set sources [lrange $argv 3 end]
file mkdir $out_dir

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# slow corner libraries
# LVT is read first, so flops and clock buffers come out LVT and SLVT only serves late paths.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
  }
}
if {[info exists ::env(SYNTH_MACRO_LIBS)]} {
  foreach lib $::env(SYNTH_MACRO_LIBS) { read_liberty $lib }
}

# cells kept out of the netlist
# DFFHQx4 and DFFLQx4 have no scan twin, and SDF* come in only at the scan swap after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach word $::env(SYNTH_PARAMETERS) { lappend parameters -parameter $word }
}
read_rtl -top $top {*}$parameters $sources
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages
report_results
report_cell_usage
write_netlist $out_dir/synth.v
write_register_record $out_dir/registers.tsv
