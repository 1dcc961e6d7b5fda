# openroad -exit scripts/check_floorplan.tcl, with DB set to a placed database and SETTINGS optionally to another settings file
set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/settings.tcl
if {[info exists ::env(SETTINGS)]} {
  source $::env(SETTINGS)
}
source $flow_dir/util.tcl
set_thread_count $threads
read_db $::env(DB)

set failures 0
proc expect {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]

# settings
expect {$utilization == 0.53} "utilization setting is 53% ($utilization)"
expect {$aspect_ratio == 0.5} "outline setting is 2:1 ($aspect_ratio)"
expect {$min_routing_layer eq "M2" && $max_routing_layer eq "M7"} "signals route on M2 to M7 ($min_routing_layer to $max_routing_layer)"
expect {[llength $supply_pin_layers] && [llength [lsearch -all -inline -not -regexp $supply_pin_layers {^M[89]$}]] == 0} \
  "supply pins on M8 and M9 only ($supply_pin_layers)"
expect {[[$tech findLayer $south_pin_layer] getDirection] eq "VERTICAL"} "south pins on a vertical layer ($south_pin_layer)"
expect {[[$tech findLayer $west_pin_layer] getDirection] eq "HORIZONTAL"} "west pins on a horizontal layer ($west_pin_layer)"

# outline
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set die_width [um [$die dx]]
set die_height [um [$die dy]]
expect {abs($die_width - 244.080) < 0.001 && abs($die_height - 124.200) < 0.001} \
  [format "die %.3f x %.3f um, the outline frozen at RTL freeze (244.080 x 124.200 um)" $die_width $die_height]
lassign $frozen_core frozen_width frozen_height
expect {abs($core_width - $frozen_width) < 0.001 && abs($core_height - $frozen_height) < 0.001} \
  [format "core %.3f x %.3f um as the outline setting (%.3f x %.3f um)" $core_width $core_height $frozen_width $frozen_height]
set synthesized [odb::dbDoubleProperty_find $block synthesized_cell_area]
expect {$synthesized ne "NULL"} "floorplan recorded the synthesized cell area"
if {$synthesized ne "NULL"} {
  set floorplan_utilization [expr {([$synthesized getValue] + $macro_area) / ($core_width * $core_height)}]
  expect {$floorplan_utilization >= $utilization - 0.005 && $floorplan_utilization < 0.60} \
    [format "utilization at floorplan %.2f%%, from 53%% at freeze to under 60%%" [expr {100 * $floorplan_utilization}]]
}
set ratio [expr {$core_width / $core_height}]
expect {$ratio > 1.9 && $ratio < 2.1} [format "core %.2f x %.2f um, %.2f:1 with the long edge south" $core_width $core_height $ratio]

# macros
expect {[llength $macros] == 16} "[llength $macros] macros"
set m4_pins_off_track 0
lassign [track_grid M4] m4_origin m4_pitch
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  expect {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin]} "$name inside the core"
  expect {[$core yMax] - [$box yMax] < $m4_pitch} "$name flush with the core top"
  expect {[$inst getOrient] in {R0 MY}} "$name orientation [$inst getOrient]"
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set pin [$iterm getBBox]
    if {(([$pin yMin] + [$pin yMax]) / 2 - $m4_origin) % $m4_pitch != 0} {
      incr m4_pins_off_track
    }
  }
}
expect {$m4_pins_off_track == 0} "macro pins on M4 tracks ($m4_pins_off_track off)"

# mirrored pairs: a macro with its pins east (MY) faces one with its pins west (R0) across a channel
set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
for {set index 0} {$index < [llength $row]} {incr index 2} {
  set left [lindex $row $index]
  set right [lindex $row [expr {$index + 1}]]
  if {$right eq ""} {
    expect 0 "[$left getName] has no partner"
    continue
  }
  set channel [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
  expect {[$left getOrient] eq "MY" && [$right getOrient] eq "R0" && $channel >= $channel_width(narrow) - 0.001} \
    [format "pins of %s and %s face a %.2f um channel" [$left getName] [$right getName] $channel]
}
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst $macros {
  set middle [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
  if {[string match u_wr_buffer* [$inst getName]]} {
    expect {$middle < $centre} "[$inst getName] in the west half"
  } elseif {[string match u_rsp_buffer* [$inst getName]]} {
    expect {$middle > $centre} "[$inst getName] in the east half"
  }
}

# keep-outs: no row and no cell within the halo of a macro
proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}
set halo [dbu $macro_halo]
set rows_inside 0
set cells_inside 0
foreach inst $macros {
  set box [$inst getBBox]
  set keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  foreach row [$block getRows] {
    incr rows_inside [overlaps [$row getBBox] {*}$keep_out]
  }
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock] || ![$other isPlaced]} continue
    incr cells_inside [overlaps [$other getBBox] {*}$keep_out]
  }
}
expect {$rows_inside == 0} "no row within $macro_halo um of a macro ($rows_inside)"
expect {$cells_inside == 0} "no cell within $macro_halo um of a macro ($cells_inside)"

# ports: edge, layer and order
set south {}
set west {}
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box yMin] == [$die yMin] && $layer eq $south_pin_layer} {
        lappend south [list [$box xMin] $name]
      } elseif {[$box xMin] == [$die xMin] && $layer eq $west_pin_layer} {
        lappend west [list [$box yMin] $name]
      } else {
        lappend misplaced "$name on $layer"
      }
    }
  }
}
expect {[llength $misplaced] == 0} "every port on its edge and layer ([lrange $misplaced 0 4])"
set south_order [lmap pin [lsort -integer -index 0 $south] {lindex $pin 1}]
set west_order [lmap pin [lsort -integer -decreasing -index 0 $west] {lindex $pin 1}]
expect {$south_order eq [south_pin_order]} "south edge in order, west to east ([llength $south] pins)"
expect {$west_order eq [west_pin_order]} "west edge in order, north to south ([llength $west] pins)"

# supplies on the top mesh
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  set pin_layers [lsort -unique $pin_layers]
  expect {[llength $pin_layers] && $pin_layers eq [lsort $supply_pin_layers]} "$net_name pins on $pin_layers"
  set strap_layers {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        lappend strap_layers [[$wire getTechLayer] getName]
      }
    }
  }
  expect {"M8" in $strap_layers && "M9" in $strap_layers} "$net_name mesh on M8 and M9"
}

# scan: every flop is a scan flop on scan_en, through buffers at most, and the chains match the scan ports
set scan_enable [[$block findBTerm scan_en] getNet]
proc buffered_from {net port_net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {$net eq $port_net} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
set plain {}
set off_enable 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  if {[string match spare_* [$inst getName]]} continue
  incr flops
  if {![string match SDF* [$master getName]]} {
    lappend plain [$inst getName]
  } elseif {![buffered_from [[$inst findITerm SE] getNet] $scan_enable]} {
    incr off_enable
  }
}
expect {[llength $plain] == 0} "$flops flops, all scan flops ([lrange $plain 0 4])"
expect {$off_enable == 0} "every scan enable on scan_en ($off_enable off)"
set chains [tcl::mathop::+ {*}[dict values $scan_chains]]
expect {$chains == [llength [bus_bits scan_in]] && $chains == [llength [bus_bits scan_out]]} "$chains chains for [llength [bus_bits scan_in]] scan ports"

# chains by clock, so that no chain mixes clocks
read_libraries SS
read_sdc $::env(SDC)
set chained 0
dict for {clock count} $scan_chains {
  set registers 0
  foreach register [all_registers -clock $clock -edge_triggered] {
    set master [[sta::sta_to_db_inst $register] getMaster]
    if {[string match SDF* [$master getName]] && ![string match spare_* [get_full_name $register]]} {
      incr registers
    }
  }
  set length [expr {($registers + $count - 1) / $count}]
  expect {$registers > 0} "$registers flops on $clock in $count chains of up to $length"
  incr chained $registers
}
expect {$chained == $flops} "every scan flop in exactly one clock's chains ($chained of $flops)"

if {$failures} {
  puts "$failures floorplan checks failed"
  exit 1
}
puts "floorplan checks passed"
