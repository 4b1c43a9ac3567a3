add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# the rails and the M5 and M6 straps stop at the partitions, over which the top owns M7 and up only
# M5 and M6 straps come every 5.4 um and M5's are 0.312 um wide, since at 10.8 um and 0.12 um the
# static drop at the cells of the SRAM row reached 7 to 9% at sign-off. With those, it still reached
# 3 to 4.4% in the band above the partitions, whose logic draws about 5 W/mm2, so M7 comes every
# 5.4 um as well, and so do M8 and M9 at their widest, 2 um, since they carry no signals.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.312 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 0.7 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 0.7 -pitch 5.4 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# vias of the default pitch between M6 and M7 break V6 spacing, and between M8 and M9 the GDS wires
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells rra_channel -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# srams
# Each SRAM draws its 2 mW through M4 pins that only M5 reaches, so it gets M5 straps of its own
# every 2.16 um, joined to the core grid's M6 above.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid srams -layer M5 -width 0.312 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen
