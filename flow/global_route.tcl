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
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
if {[catch {global_route -congestion_report_file $reports/congestion.rpt -verbose} message]} {
  error "global route left overflow ($message), see $reports/congestion.rpt"
}

estimate_parasitics -global_routing
report_corners "after global route"

# the end of an incremental global route, with the whole design routed again where it leaves overflow
# Run 25's first try ended this stage's first incremental route with GRT-0116, where the whole route
# before the repair had ended without overflow after ten extra iterations.
proc end_incremental_route {report} {
  if {[catch {global_route -end_incremental -congestion_report_file $report} message]} {
    puts "incremental global route: $message; the whole design is routed again"
    global_route -congestion_report_file $report -verbose
  }
}

# how far legalization may move a cell that repair added, in um across and up or down
# The legalizer's default reach is 500 sites across and 100 rows (27 um) up or down, less than the register
# files' height (33.6 um) over rows cut from their channels. A repeater that the slew repair put on a long
# wire over the macro row found no site within it, and the stage stopped (run 25's first try: DPL-0036 on
# wire17029 and wire17033, both put at the core's top edge, y = 123.12 um, over the write buffer's second
# column, about 34 um above the nearest row).
set legalize_reach {30 40}

# repair on routed wires
# Hold is repaired in functional mode first and then with scan_en free for the chain hops, as after the
# tree, so that the first round keeps the setup of functional paths.
# Placement estimates missed long nets to the register files by up to 100 ps, where hold repair had put a
# delay cell on a wire. Cells that repair adds or resizes are legalized and their nets routed again.
# repair_design passes over a net whose value case analysis fixes, so scan_mode and scan_en are freed
# for it: the inverted scan_mode drives long nets to the test muxes that must keep the slew limit too.
global_route -start_incremental
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $route_slew_margin -max_wire_length $max_wire_length
read_constraints $::env(SDC)
repair_timing -setup -setup_margin $route_setup_margin -max_utilization $repair_utilization
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $route_hold_margin -max_utilization $repair_utilization
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $route_hold_margin -max_utilization $repair_utilization
set_dont_use [get_lib_cells $hold_cells]
read_constraints $::env(SDC)
connect_supplies
detailed_placement -max_displacement $legalize_reach
check_placement -verbose
end_incremental_route $reports/congestion_incremental.rpt

# hold once more, on the global routes of the cells just added
# The round above timed its own delay cells on estimated wires, and their routes to the register files'
# pins left 11 hold misses of up to 9 ps in run 10.
estimate_parasitics -global_routing
global_route -start_incremental
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $route_hold_margin -max_utilization $repair_utilization
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $route_hold_margin -max_utilization $repair_utilization
set_dont_use [get_lib_cells $hold_cells]
read_constraints $::env(SDC)
connect_supplies
detailed_placement -max_displacement $legalize_reach
check_placement -verbose
end_incremental_route $reports/congestion_hold.rpt

# no antenna rules in the kit, so this is expected to do nothing
repair_antennas
estimate_parasitics -global_routing
report_clock_skew -setup
report_corners "after repair on routed wires"
report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack > $reports/global_route_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack > $reports/global_route_hold.rpt
write_db $::env(OUTPUT)

