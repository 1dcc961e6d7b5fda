source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/util.tcl
source [file dirname [info script]]/backend_settings.tcl
source [file dirname [info script]]/corners.tcl
open_corners $::env(INPUT)
source [file dirname [info script]]/net_names.tcl
puts "[rename_nets_apart [ord::get_db_block]] nets renamed apart from their instances"

define_process_corner -ext_model_index 0 X
read_extracted $::env(OUTPUT)
