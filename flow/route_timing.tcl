source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/util.tcl
source [file dirname [info script]]/backend_settings.tcl
source [file dirname [info script]]/corners.tcl
open_corners $::env(INPUT)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set reports $::env(REPORTS)
file mkdir $reports

estimate_parasitics -global_routing
report_corners "global routes as repaired"

# the end of an incremental global route, with the whole design routed again where it leaves overflow
# Run 25's first try ended the global route stage's first incremental route with GRT-0116, where the whole route
# before the repair had ended without overflow after ten extra iterations.
proc end_incremental_route {report} {
  if {[catch {global_route -end_incremental -congestion_report_file $report} message]} {
    puts "incremental global route: $message; the whole design is routed again"
    global_route -congestion_report_file $report -verbose
  }
}

# setup once more, on the routes of the delay cells
# In run 14 the hold repair at global route and the legalization after it took setup from +21.7 ps to
# -101.7 ps: a delay cell driving 23 um to a register file's read address, and a buffer with 14 loads
# over 60 um whose net the incremental route took around the new cells.
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin -max_utilization $repair_utilization
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $route_hold_margin -max_utilization $repair_utilization
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $route_hold_margin -max_utilization $repair_utilization
set_dont_use [get_lib_cells $hold_cells]

# slew of the delay cells' wires
# Nothing repaired slew after the hold rounds, and in run 23 an HB4xp67 driving 20 um read 330 ps at
# global route and 409 ps once extracted, over the limit of 320 ps. repair_design sizes some delay cells
# to buffers (a first try of run 24 then left hold at -13.9 ps), so a last hold round follows. Holding
# the delay cells with dont_touch instead stops repair_design (RSZ-3006) where one is a load.
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $route_slew_margin -max_wire_length $max_wire_length
read_constraints $::env(SDC)
# setup once more, on the slew repair's repeaters
# In run 25's first try the slew repair found 256 wires over 80 um after the setup repair (the global
# route stage had routed the whole design again after its first incremental route) and put 292 repeaters
# on them, which took setup from +24.5 ps to -21.3 ps at SS with nothing to repair it.
repair_timing -setup -setup_margin $route_setup_margin -max_utilization $repair_utilization
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $route_hold_margin -max_utilization $repair_utilization
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $route_hold_margin -max_utilization $repair_utilization
set_dont_use [get_lib_cells $hold_cells]
read_constraints $::env(SDC)
connect_supplies
# as far as the global route stage lets legalization move a cell (see there)
detailed_placement -max_displacement {30 40}
check_placement -verbose
end_incremental_route $reports/congestion.rpt

estimate_parasitics -global_routing
report_clock_skew -setup
report_corners "after the second round"
puts "pins over the slew limit: [sta::max_slew_violation_count]"
report_check_types -max_slew -violators
report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack > $reports/route_timing_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack > $reports/route_timing_hold.rpt
write_db $::env(OUTPUT)

# detailed route only when setup is within reach of the router
set period [get_property [get_clocks core_clk] period]
set setup_slack [sta::worst_slack -max -corner slow]
if {$setup_slack < -$setup_limit_share * $period} {
  error [format "setup slack %.1f ps is beyond %.0f%% of the period, detailed route not started" \
    $setup_slack [expr {100 * $setup_limit_share}]]
}
