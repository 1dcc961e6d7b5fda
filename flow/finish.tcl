source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/util.tcl
source [file dirname [info script]]/backend_settings.tcl
set_thread_count $finish_threads
read_db $::env(INPUT)
set out $::env(OUTPUT_DIR)

# fill, around the taps
filler_placement $fill_cells
connect_supplies
check_placement -verbose
check_supplies

# nets named as an instance
source [file dirname [info script]]/net_names.tcl
set block [ord::get_db_block]
set renamed [rename_nets_apart $block]
puts "$renamed nets renamed apart from their instances"

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# run-time KLayout technology, with absolute LEF paths so that the DEF can be streamed from any folder
set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs $platform_dir/lef/fakeregfile_128x64.lef $platform_dir/lef/fakeregfile_64x64.lef
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform_dir/KLayout/asap7.lyt \
  --output $out/klayout.lyt --lef-files {*}$lefs --reference-dir $out

# GDS with the layer map of the platform's technology
# The register files have no layout in the kit, so their cells are allowed to stay empty and are checked as black boxes.
set gds_files [lmap vt {L R SL} {string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds}]
set ::env(GDS_ALLOW_EMPTY) {fakeregfile.*}
exec klayout -zz -rd design_name=vault_ctrl -rd in_def=$out/final.def -rd in_files=[join $gds_files] \
  -rd seal_file= -rd out_file=$out/final.gds -rd tech_file=$out/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "wrote $out/final.gds"
