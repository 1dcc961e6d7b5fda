source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/util.tcl
set_thread_count $threads
read_db $::env(INPUT)

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]

# each macro by buffer, row and column of its array
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {![regexp {^(u_[a-z_]+)\.} $name -> buffer]} {
    error "macro $name belongs to no known buffer"
  }
  set row 0
  set col 0
  regexp {g_row\\?\[(\d+)\\?\]} $name -> row
  regexp {g_col\\?\[(\d+)\\?\]} $name -> col
  set macro($buffer,$row,$col) $inst
}

# pairs west to east, each as {left right channel}; the left one is mirrored so that both pin edges face the channel
set groups {
  west {
    {u_wr_buffer,0,0 u_wr_buffer,1,0 narrow}
    {u_wr_buffer,2,0 u_wr_buffer,3,0 narrow}
    {u_wr_buffer,0,1 u_wr_buffer,1,1 narrow}
    {u_wr_buffer,2,1 u_wr_buffer,3,1 narrow}
  }
  middle {
    {u_operand_buffer,0,0 u_operand_buffer,0,1 wide}
    {u_descriptor_ram,0,0 u_header_ram,0,0 narrow}
  }
  east {
    {u_rsp_buffer,0,0 u_rsp_buffer,1,0 narrow}
    {u_rsp_buffer,0,1 u_rsp_buffer,1,1 narrow}
  }
}
set placed {}
dict for {group pairs} $groups {
  set width 0.0
  foreach pair $pairs {
    lassign $pair left right channel
    foreach key [list $left $right] {
      if {![info exists macro($key)]} {
        error "no macro for $key"
      }
      lappend placed $key
    }
    set width [expr {$width + [um [[$macro($left) getMaster] getWidth]] + $channel_width($channel) \
      + [um [[$macro($right) getMaster] getWidth]]}]
  }
  set group_width($group) [expr {$width + $pair_gap * ([llength $pairs] - 1)}]
}
if {[llength $placed] != [llength [array names macro]]} {
  error "macros outside the plan: [lsort [array names macro]]"
}

# write data flush west, response data flush east, the rest centred between them
set free [expr {$core_right - $core_left - $group_width(west) - $group_width(middle) - $group_width(east)}]
if {$free < 0} {
  error [format "macro row is %.2f um longer than the core" [expr {-$free}]]
}
set start(west) $core_left
set start(middle) [expr {$core_left + $group_width(west) + $free / 2}]
set start(east) [expr {$core_right - $group_width(east)}]

# flush with the core top, lowered to the next M4 track where the pins would miss it
proc place_flush {inst x orientation} {
  global core
  lassign [track_grid M4] origin pitch
  set master [$inst getMaster]
  set pin [[lindex [[$master findMTerm wen_in] getMPins] 0] getBBox]
  set pin_centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set y [expr {[$core yMax] - [$master getHeight]}]
  set y [expr {$y - ($y + $pin_centre - $origin) % $pitch}]
  place_macro -macro_name [$inst getName] -location [list $x [um $y]] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

dict for {group pairs} $groups {
  set x $start($group)
  foreach pair $pairs {
    lassign $pair left right channel
    place_flush $macro($left) $x MY
    set x [expr {$x + [um [[$macro($left) getMaster] getWidth]] + $channel_width($channel)}]
    place_flush $macro($right) $x R0
    set x [expr {$x + [um [[$macro($right) getMaster] getWidth]] + $pair_gap}]
  }
}

check_macros

# keep-out around every macro; rows left too short for taps go too, which clears the channels
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

write_db $::env(OUTPUT)
