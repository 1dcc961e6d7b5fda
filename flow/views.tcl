source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/util.tcl
source [file dirname [info script]]/backend_settings.tcl
set corner $::env(CORNER)
set out $::env(OUTPUT_DIR)
file mkdir $out

# one corner per session
# With several corners loaded, the fast view got the slow clock-to-output and hid hold misses at the top.
set_thread_count $threads
read_db $::env(INPUT)
read_libraries $corner
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set ::clock_tree_built 1
read_sdc $::env(SDC)

# the technology LEF gives cuts no resistance
dict for {layer ohms} $cut_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/vault_ctrl_$corner.spef
read_spef $out/vault_ctrl_$corner.spef
write_timing_model -library_name vault_ctrl_$corner -cell_name vault_ctrl $out/vault_ctrl_$corner.lib

# corner-free views, written once
if {$corner eq "TT"} {
  write_abstract_lef -bloat_occupied_layers $out/vault_ctrl.lef
  write_verilog $out/vault_ctrl.v
}
