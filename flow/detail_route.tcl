source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/util.tcl
source [file dirname [info script]]/backend_settings.tcl
source [file dirname [info script]]/corners.tcl
open_corners $::env(INPUT)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set reports $::env(REPORTS)
file mkdir $reports

# the violations of every pass are kept, so that the record can say where the router spent its time
set_thread_count $route_threads
detailed_route -output_drc $reports/route_drc.rpt -output_maze $reports/route_maze.log -drc_report_iter_step 1 \
  -verbose 1
check_antennas -report_file $reports/antennas.rpt
write_db $::env(OUTPUT)

# extracted timing, after the database is written because extraction drops the router's patches
define_process_corner -ext_model_index 0 X
read_extracted $reports/route.spef
report_clock_skew -setup
report_corners "after detailed route, extracted"
report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack > $reports/route_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack > $reports/route_hold.rpt
