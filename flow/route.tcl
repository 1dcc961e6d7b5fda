source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/util.tcl
source [file dirname [info script]]/backend_settings.tcl
source [file dirname [info script]]/corners.tcl
open_corners $::env(INPUT)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set reports $::env(REPORTS)
file mkdir $reports

# global route, signals on M2 to M7, the mesh alone above
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
if {[catch {global_route -congestion_report_file $reports/congestion.rpt -verbose} message]} {
  error "global route left overflow ($message), see $reports/congestion.rpt"
}

# no antenna rules in the kit, so this is expected to do nothing
repair_antennas
estimate_parasitics -global_routing
report_clock_skew -setup
report_corners "after global route"
report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack > $reports/global_route_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack > $reports/global_route_hold.rpt
write_db $::env(GLOBAL_OUTPUT)

# detailed route only when setup is within reach of the router
set period [get_property [get_clocks core_clk] period]
set setup_slack [sta::worst_slack -max -corner slow]
if {$setup_slack < -$setup_limit_share * $period} {
  error [format "setup slack %.1f ps is beyond %.0f%% of the period, detailed route not started" \
    $setup_slack [expr {100 * $setup_limit_share}]]
}

set_thread_count $route_threads
detailed_route -output_drc $reports/route_drc.rpt -output_maze $reports/route_maze.log -verbose 1
check_antennas -report_file $reports/antennas.rpt

write_db $::env(OUTPUT)

# extracted timing, after the database is written because extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_clock_skew -setup
report_corners "after detailed route, extracted"
report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack > $reports/route_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack > $reports/route_hold.rpt
