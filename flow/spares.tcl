source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/util.tcl
open_stage $::env(INPUT)
read_constraints $::env(SDC)

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

# one set of spare gates with its own tie cell
set spare_gates {}
proc add_spare_set {name x y} {
  global block db spare_cells spare_gates
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] ${name}_tie]
  set low [odb::dbNet_create $block ${name}_low]
  [$tie findITerm L] connect $low
  set spares [list $tie]
  foreach cell $spare_cells {
    set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_L] ${name}_[string tolower $cell]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    if {![[$inst getMaster] isSequential]} {
      lappend spare_gates $inst
    }
    lappend spares $inst
  }
  foreach inst $spares {
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
  }
}

# centre of a unit, from the placed cells that keep its instance name
proc unit_centre {unit} {
  set count 0
  set sum_x 0
  set sum_y 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp "(^|\[./\])$unit\[./\]" [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {!$count} {
    error "no placed cell belongs to $unit"
  }
  return [list [um [expr {$sum_x / $count}]] [um [expr {$sum_y / $count}]] $count]
}

# clusters where the late change lands
foreach unit {u_atomic_unit u_rsp_path} {
  lassign [unit_centre $unit] centre_x centre_y count
  puts [format "%s: %d cells around (%.1f, %.1f)" $unit $count $centre_x $centre_y]
  for {set index 0} {$index < $spare_cluster_sets} {incr index} {
    set angle [expr {$index * 2.39996}]
    set radius [expr {1.5 * sqrt($index + 1)}]
    add_spare_set spare_${unit}_$index [expr {$centre_x + $radius * cos($angle)}] \
      [expr {$centre_y + $radius * sin($angle)}]
  }
}

# a thin spread over the rest of the rows
set index 0
for {set y [expr {[um [$core yMin]] + $spare_spread_pitch / 2}]} {$y < [um [$core yMax]]} {set y [expr {$y + $spare_spread_pitch}]} {
  for {set x [expr {[um [$core xMin]] + $spare_spread_pitch / 2}]} {$x < [um [$core xMax]]} {set x [expr {$x + $spare_spread_pitch}]} {
    set inside 0
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[dbu $x] >= [$box xMin] && [dbu $x] < [$box xMax] && [dbu $y] >= [$box yMin] && [dbu $y] < [$box yMax]} {
        set inside 1
        break
      }
    }
    if {$inside} {
      add_spare_set spare_core_$index $x $y
      incr index
    }
  }
}

# gates are dont_touch once they have their supplies; the flop stays free for the tree builder
connect_supplies
foreach inst $spare_gates {
  $inst setDoNotTouch 1
}
puts "[llength $spare_gates] spare gates placed"

detailed_placement

# setup repair by sizing, Vt swaps and buffering, after the spares have taken their places
estimate_parasitics -placement
report_worst_slack -max
repair_timing -setup -setup_margin $repair_setup_margin -max_utilization $repair_utilization
detailed_placement
connect_supplies
check_placement -verbose
check_macros
check_supplies
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(OUTPUT)
