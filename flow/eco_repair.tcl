# The timing change stage, first part: slew, setup and hold repair on the extracted wires of a routed
# database, and the placement of the changed cells. It writes the database for the route part
# (eco_route.tcl), the names of the changed cells and the stage's list of what it changed, so that a
# route that the router stops (DRT-1231) starts again without repeating the repair.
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
source [file dirname [info script]]/net_names.tcl
puts "[rename_nets_apart $block] nets renamed apart from their instances"
read_corner_spef $::env(SPEF)
report_corners "routed, extracted"

# every cell as routed
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Cells are added or resized only when the database must be routed anyway, or when the extracted wires
# break the slew limit, which only buffers mend: when some net of two pins or more has no wire, as after
# the late change's logic stage, or when a net's slew is over the limit at some corner, as on four long
# nets of run 19's frozen database (sign-off's electrical check, 24 pins over 0.32 ns at SS). Setup and
# hold are repaired first by threshold voltage swaps (flow/vt_swap.tcl), which keep every cell's
# footprint, pins and wires; delay cells are added only for what the swaps leave. With nothing to add
# the route part has nothing to route. Run 19's route of 73 added or resized cells (63 of them delay
# cells) on the frozen routed database stopped with DRT-1231 in its third pass; run 20's route of 18
# added cells on the late change's database passed five passes without it (see the back-end document,
# Timing change on the routed database), so the stage adds as few cells as it can.
set nets_without_wire 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr nets_without_wire
  }
}
set slew_violations [sta::max_slew_violation_count]
set eco_new_cells [expr {$nets_without_wire > 0 || $slew_violations > 0}]
puts "nets without wire: $nets_without_wire; pins over the slew limit on the extracted wires: $slew_violations"
puts "cells may be added or resized: [expr {$eco_new_cells ? "yes" : "no"}]"
set eco_setup_margin 5
set eco_hold_margin 5
set eco_slew_margin 10
source [file dirname [info script]]/vt_swap.tcl
puts "setup: [setup_by_vt_swap $eco_setup_margin 10 10] threshold voltage swaps"
report_corners "after threshold voltage swaps for setup"
puts "hold, functional mode: [hold_by_vt_swap $eco_hold_margin 20 10] threshold voltage swaps"
unset_case_analysis [get_ports scan_en]
puts "hold, scan_en free: [hold_by_vt_swap $eco_hold_margin 20 10] threshold voltage swaps"
read_constraints $::env(SDC)
report_corners "after threshold voltage swaps for hold"
if {$eco_new_cells} {
  # slew and capacitance on the extracted wires
  # The swaps above are made before the incremental global route starts, so that their nets keep their
  # wires (flow/vt_swap.tcl). The global router follows every change from here on, and a resizer swap
  # without it crashes (signal 11). repair_design builds its trees from global routes, which it no
  # longer finds once resizer swaps have marked their nets (RSZ-0074), so it goes first.
  # The route part routes every net again from its global route, so wires near the limit can come out
  # over it. On run 18's extracted wires 24 pins were over 320 ps at SS, 50 over 304 and 92 over 288
  # (a probe with set_max_transition on the database and SPEF of the detailed route stage), so nets are
  # repaired to 10% under the limit.
  # repair_design skips a net whose value the constraints fix by case analysis: in run 22 it left both
  # of the longest nets over the limit, the inverted scan_mode (an INVx1 driving 6 loads over 89 um) and
  # its buffered copy (a BUFx2 driving 10 loads over 218 um). It also took HB1xp67 delay cells as
  # buffers, since no cell was barred here, and two of them came out over the limit after the route
  # (25 pins in all). So the stage bars the flow's unused cells and the delay cells and frees scan_mode
  # and scan_en for this repair. The resizer times the routed nets on the SPEF.
  set_dont_use $dont_use_cells
  set_dont_use [get_lib_cells $hold_cells]
  unset_case_analysis [get_ports scan_mode]
  unset_case_analysis [get_ports scan_en]
  global_route -start_incremental
  puts "pins over the slew limit with scan_mode and scan_en free: [sta::max_slew_violation_count]"
  repair_design -slew_margin $eco_slew_margin
  read_constraints $::env(SDC)
  report_corners "after slew repair"
  puts "pins over the slew limit after slew repair (nets that a buffer split keep their old parasitics): [sta::max_slew_violation_count]"

  # what is left is mended by sizing alone, since rebuffering needs global routes that the routed
  # database no longer has (RSZ-0074). Hold is repaired in functional mode first, then with scan_en
  # free for the chain hops.
  if {[sta::worst_slack -max -corner slow] < 0} {
    repair_timing -setup -setup_margin $eco_setup_margin -sequence vt_swap -max_utilization $repair_utilization
    if {[sta::worst_slack -max -corner slow] < 0} {
      repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $repair_utilization -skip_buffering \
        -skip_gate_cloning -skip_buffer_removal
    }
  }
  unset_dont_use [get_lib_cells $hold_cells]
  if {[sta::worst_slack -min -corner fast] < $eco_hold_margin || [sta::worst_slack -min -corner slow] < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $repair_utilization
  }
  unset_case_analysis [get_ports scan_en]
  if {[sta::worst_slack -min -corner fast] < $eco_hold_margin || [sta::worst_slack -min -corner slow] < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $repair_utilization
  }
  set_dont_use [get_lib_cells $hold_cells]
}
read_constraints $::env(SDC)
report_corners "after repair on extracted wires"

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

# the stage's own list of what it changed
set listing [open $reports/eco_changes_repair.tsv w]
puts $listing "instance\tchange\tbefore\tafter"
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $routed $name]} {
    puts $listing "$name\tadded\t\t$master"
  } elseif {[lindex [dict get $routed $name] 0] ne $master} {
    set before [lindex [dict get $routed $name] 0]
    puts $listing "$name\t[expr {[footprint $before] eq [footprint $master] ? "swapped" : "resized"}]\t$before\t$master"
  }
}
foreach name [dict keys $routed] {
  if {[$block findInst $name] eq "NULL"} {
    puts $listing "$name\tremoved\t[lindex [dict get $routed $name] 0]\t"
  }
}
close $listing

# only new and resized cells move, and never onto a site next to another cell
# Run 12's route after this stage stopped with DRT-1231 on the scan enable pin of an unchanged flop, once
# in a first try and again with the wires of 5,705 nets around the changed cells removed: a delay cell
# that abuts a flop can leave the flop's pins no access point in the router's pin patterns of the row.
# Changed cells keep two free sites on each side. In runs 16 and 17 every cell kept one, so a changed
# cell with one of its own stood two sites from its neighbours, and neither route met DRT-1231; in run 18
# no other cell keeps a site, and with one site the router stopped on the scan enable pins of two flops
# beside such gaps in two attempts running.
set change_padding 2
connect_supplies
if {[llength $changed]} {
  foreach inst $changed {
    dpl::set_padding_inst $inst $change_padding $change_padding
  }
  detailed_placement
  foreach inst $changed {
    dpl::set_padding_inst $inst $cell_padding $cell_padding
  }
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
if {$eco_new_cells} {
  global_route -end_incremental -allow_congestion
}
check_placement -verbose

# cells of the routed database that legalization moved, for the change's list and the frozen placement
set listing [open $reports/eco_changes_repair.tsv a]
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name] && [$inst getLocation] ne [lindex [dict get $routed $name] 1]} {
    puts $listing "$name\tmoved\t[join [lmap v [lindex [dict get $routed $name] 1] {um $v}] ,]\t[join [lmap v [$inst getLocation] {um $v}] ,]"
    incr moved
  }
}
close $listing
puts "$moved cells of the routed database moved"

# the changed cells, for the route part
set stream [open $reports/changed_cells.txt w]
foreach inst $changed {
  puts $stream [$inst getName]
}
close $stream
write_db $::env(OUTPUT)
