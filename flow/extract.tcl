source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/util.tcl
source [file dirname [info script]]/backend_settings.tcl
source [file dirname [info script]]/corners.tcl
open_corners $::env(INPUT)

define_process_corner -ext_model_index 0 X
read_extracted $::env(OUTPUT)
