source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/util.tcl
set_thread_count $threads
read_db $::env(INPUT)

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# pins sit on the routing grid of their layer, at one pitch over the span
proc place_row {names layer span_low span_high side} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  lassign [track_grid $layer] offset track
  set offset [um $offset]
  set track [um $track]
  set count [llength $names]
  set pitch [expr {$track * floor(($span_high - $span_low) / $count / $track)}]
  if {$pitch < 2 * $track} {
    error "$count pins do not fit on $layer between $span_low and $span_high"
  }
  set first [expr {($span_low + $span_high - ($count - 1) * $pitch) / 2}]
  set first [expr {$offset + $track * round(($first - $offset) / $track)}]
  global pin_depth
  set width [um [$tech_layer getWidth]]
  set position $first
  foreach name $names {
    if {$side eq "south"} {
      place_pin -pin_name $name -layer $layer -location [list $position [expr {$pin_depth / 2}]] \
        -pin_size [list $width $pin_depth] -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $layer -location [list [expr {$pin_depth / 2}] $position] \
        -pin_size [list $pin_depth $width] -force_to_die_boundary
    }
    set position [expr {$position + $pitch}]
  }
  puts [format "%d pins on %s, %s edge, pitch %.3f um" $count $layer $side $pitch]
}

# south edge over the whole core width
place_row [south_pin_order] $south_pin_layer [um [$core xMin]] [um [$core xMax]] south

# west edge below the macro row, listed north to south
set macro_height 0.0
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      set macro_height [expr {max($macro_height, [um [$master getHeight]])}]
    }
  }
}
set west_top [expr {[um [$core yMax]] - $macro_height - $macro_halo}]
place_row [lreverse [west_pin_order]] $west_pin_layer [um [$core yMin]] $west_top west

# every port must be placed
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place"
  }
}

write_db $::env(OUTPUT)
