source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/util.tcl
set_thread_count $threads
read_db $::env(INPUT)

connect_supplies
set_voltage_domain -power VDD -ground VSS

# rails, straps and the top mesh, which carries the block's supply pins
define_pdn_grid -name core -voltage_domains Core -pins $supply_pin_layers
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $row_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $row_pitch -offset 0 -followpins
foreach layer {M5 M6 M7 M8 M9} {
  lassign [set [string tolower $layer]_strap] width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# default via arrays here break the V6 and V8 cut spacing of the deck
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $m6_m7_cut_pitch $m6_m7_cut_pitch]
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $m8_m9_cut_pitch $m8_m9_cut_pitch]

# M5 crosses each macro's M4 supply rails
define_pdn_grid -name macros -voltage_domains Core -macro -cells {fakeregfile_128x64 fakeregfile_64x64} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width [lindex $m5_strap 0] -spacing [lindex $m5_strap 1] \
  -pitch [expr {[lindex $m5_strap 2] / 2}] -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

write_db $::env(OUTPUT)
