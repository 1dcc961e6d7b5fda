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

# changes that need new routes
# The detailed route after them stopped on run 12 with DRT-1231 (a scan enable pin, on a net that the
# stage had not touched, left without an access point), 21 minutes into its first pass. Until that is
# mended, the stage makes only threshold voltage swaps, and slew, hold and sizing stay as routed.
set eco_route_changes 0

# slew and capacitance on the extracted wires
# The global router follows every change from here on, and a swap without it crashes (signal 11).
# repair_design builds its trees from global routes, which it no longer finds once swaps have marked
# their nets (RSZ-0074), so it goes first.
global_route -start_incremental
if {$eco_route_changes} {
  repair_design
}

# setup by threshold voltage first
# A cell of another threshold voltage has the same footprint and pins, so its routes stand as they are.
set eco_setup_margin 5
repair_timing -setup -setup_margin $eco_setup_margin -sequence vt_swap -max_utilization $repair_utilization
report_corners "after threshold voltage swaps"

# what is left needs new cells or sizes, and so new routes
# Rebuffering needs global routes that the routed database no longer has (RSZ-0074), so setup is mended by
# sizing alone. Hold is repaired with scan_en freed, so that the chain hops keep their margin, and only
# where it fails, because each change costs a detailed route of the whole design.
if {$eco_route_changes && [sta::worst_slack -max -corner slow] < 0} {
  repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $repair_utilization -skip_buffering \
    -skip_gate_cloning -skip_buffer_removal
}
unset_case_analysis [get_ports scan_en]
if {$eco_route_changes && ([sta::worst_slack -min -corner fast] < 0 || [sta::worst_slack -min -corner slow] < 0)} {
  unset_dont_use [get_lib_cells $hold_cells]
  set eco_hold_margin 2
  repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $repair_utilization
  set_dont_use [get_lib_cells $hold_cells]
}
read_constraints $::env(SDC)

# new cells and new footprints, and the threshold voltage swaps that keep their routes
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} name
  return $name
}
set locked {}
set changed {}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $routed $name]} {
    lappend changed $inst
    continue
  }
  set before [lindex [dict get $routed $name] 0]
  if {$before ne $master} {
    if {[footprint $before] ne [footprint $master]} {
      lappend changed $inst
      continue
    }
    incr swapped
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "$swapped cells swapped to another threshold voltage, [llength $changed] cells added or resized"

# only new and resized cells move
connect_supplies
if {[llength $changed]} {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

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

# swaps alone go onto a fresh copy of the routed database
# The incremental global route takes the detailed wires off every net of a swapped cell (44 nets on run 12),
# so the database in this session is left unwritten. A swap keeps footprint and pins, so the routes stand.
if {![llength $changed]} {
  set fresh [odb::dbDatabase_create]
  odb::read_db $fresh $::env(INPUT)
  set fresh_block [[$fresh getChip] getBlock]
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[lindex [dict get $routed $name] 0] ne $master} {
      [$fresh_block findInst $name] swapMaster [$fresh findMaster $master]
      incr count
    }
  }
  puts "$count threshold voltage swaps written onto the routed database"
  odb::write_db $fresh $::env(OUTPUT)
  exit
}

set_thread_count $route_threads
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
write_db $::env(OUTPUT)

# extracted timing after the change
define_process_corner -ext_model_index 0 X
read_extracted $reports/eco.spef
report_corners "after the change, extracted"
report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack > $reports/eco_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack > $reports/eco_hold.rpt
