source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/util.tcl
source [file dirname [info script]]/backend_settings.tcl
source [file dirname [info script]]/corners.tcl
open_corners $::env(INPUT)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set reports $::env(REPORTS)
file mkdir $reports
set block [ord::get_db_block]

# extracted timing of the routed design
# The parasitics come from a session of their own, because extract_parasitics drops the router's patches
# from the database, and the detailed route below then found over a million violations.
read_corner_spef $::env(SPEF)
report_corners "routed, extracted"

# every cell as routed
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# repair against the extracted wires
# Hold is repaired with scan_en freed, so that the chain hops keep their margin.
global_route -start_incremental
repair_design
set eco_setup_margin 5
# Rebuffering needs global routes that the routed database no longer has (RSZ-0074), so setup is mended by
# sizing and threshold voltage alone.
repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $repair_utilization -skip_buffering \
  -skip_gate_cloning -skip_buffer_removal
unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization
set_dont_use [get_lib_cells $hold_cells]
read_constraints $::env(SDC)

# only new and resized cells move
set locked {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name] && [lindex [dict get $routed $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
connect_supplies
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "[llength $changed] cells added or resized"

# wires of every net on a changed cell are routed again
set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
puts "$rerouted nets to route again"
# The guides of some routed nets do not cover their pins once cells are resized (GRT-0304), and the
# incremental global route then reports congestion on a design whose detailed routes fill M2. The
# detailed router resolves what is left.
global_route -end_incremental -allow_congestion
check_placement -verbose

# a database that needs no change is written as it is
if {[llength $changed]} {
  set_thread_count $route_threads
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
}
write_db $::env(OUTPUT)

# extracted timing after the change
define_process_corner -ext_model_index 0 X
read_extracted $reports/eco.spef
report_corners "after the change, extracted"
report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack > $reports/eco_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack > $reports/eco_hold.rpt
