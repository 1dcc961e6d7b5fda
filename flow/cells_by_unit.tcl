read_db $::env(INPUT)

set total_cells 0
set cells {}
set areas {}
set total_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set unit [lindex [split [$inst getName] /] 0]
  if {$unit eq [$inst getName]} {
    set unit "(top)"
  }
  dict incr cells $unit
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  dict set areas $unit [expr {([dict exists $areas $unit] ? [dict get $areas $unit] : 0.0) + $area}]
  incr total_cells
  set total_area [expr {$total_area + $area}]
}

set out [open $::env(OUTPUT) w]
puts $out [format "%-24s %8s %10s" unit cells "area um2"]
foreach unit [lsort [dict keys $cells]] {
  puts $out [format "%-24s %8d %10.1f" $unit [dict get $cells $unit] [dict get $areas $unit]]
}
puts $out [format "%-24s %8d %10.1f" total $total_cells $total_area]
close $out
