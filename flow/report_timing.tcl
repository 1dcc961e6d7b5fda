source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/util.tcl
open_stage $::env(INPUT)
read_constraints $::env(SDC)
estimate_parasitics -placement

# worst paths by class, for the owners of the RTL
set classes {
  "ports in" -from {all_inputs}
  "ports out" -to {all_outputs}
  "lock lookup" -to {get_cells -quiet *u_lock_table*}
  "scheduler" -to {get_cells -quiet *u_bank_sched*}
  "atomic loop" -through {get_cells -quiet *u_atomic_unit*}
  "SRAM reads" -from {get_cells -quiet -filter "is_memory" *}
  "SRAM writes" -to {get_cells -quiet -filter "is_memory" *}
}
set report $::env(OUTPUT)
set out [open $report w]
puts $out [format "worst setup slack %.1f ps, total negative slack %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

# cells and area without taps, and the share of each Vt
set cells 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt
  dict incr vts $vt
}
puts $out [format "%d cells, %.1f um2 of cells without taps" $cells $area]
dict for {vt count} $vts {
  puts $out [format "Vt %s: %d cells, %.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
close $out
foreach {name option query} $classes {
  set objects [eval $query]
  set out [open $report a]
  puts $out "\n== $name"
  if {![llength $objects]} {
    puts $out "no cells of this class"
  }
  close $out
  if {[llength $objects]} {
    report_checks -path_delay max $option $objects -group_path_count 5 -endpoint_path_count 1 -format end >> $report
    report_checks -path_delay max $option $objects -fields {fanout capacitance slew} -digits 1 >> $report
  }
}
