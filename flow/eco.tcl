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

# every cell and wire as routed
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set wired [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set wired [$net getName] 1
  }
}

# slew and capacitance on the extracted wires
# The global router follows every change from here on, and a swap without it crashes (signal 11).
# repair_design builds its trees from global routes, which it no longer finds once swaps have marked
# their nets (RSZ-0074), so it goes first.
global_route -start_incremental
repair_design
report_corners "after slew repair"

# setup by threshold voltage first
# A cell of another threshold voltage has the same footprint and pins, so its routes stand as they are.
set eco_setup_margin 5
set eco_hold_margin 5
repair_timing -setup -setup_margin $eco_setup_margin -sequence vt_swap -max_utilization $repair_utilization
report_corners "after threshold voltage swaps"

# what is left is mended by sizing alone, since rebuffering needs global routes that the routed
# database no longer has (RSZ-0074). Hold is repaired in functional mode first, then with scan_en free
# for the chain hops.
if {[sta::worst_slack -max -corner slow] < 0} {
  repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $repair_utilization -skip_buffering \
    -skip_gate_cloning -skip_buffer_removal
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
set listing [open $reports/eco_changes.tsv w]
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

# nets that an earlier attempt's router found a pin without access point on (DRT-1231)
set reroute_file $reports/reroute_nets.txt
set named 0
if {[file exists $reroute_file]} {
  set stream [open $reroute_file]
  foreach name [split [string trim [read $stream]] "\n"] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr named
    }
  }
  close $stream
}
puts "$named nets named by earlier attempts to route again"
# The guides of some routed nets do not cover their pins once cells are resized (GRT-0304), and the
# incremental global route then reports congestion on a design whose detailed routes fill M2. The
# detailed router resolves what is left.
global_route -end_incremental -allow_congestion
check_placement -verbose

# pins without access point, found before the route
# The router stopped about twenty minutes into its first pass with DRT-1231, a pin without access point,
# on an unchanged flop. pin_access finds such pins in minutes, and changed cells near one are placed
# again further from their neighbours.
set_thread_count $route_threads
proc pins_without_access {block} {
  set missing {}
  foreach inst [$block getInsts] {
    if {![string match CORE* [[$inst getMaster] getType]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {![llength [$iterm getPrefAccessPoints]]} {
        lappend missing $iterm
      }
    }
  }
  return $missing
}
# The pins that an earlier attempt's router named (DRT-1231) count as pins without access point, so the
# changed cells beside them are placed again further away; pin_access had found none of them.
set named_pins {}
if {[file exists $reports/reroute_pins.txt]} {
  set stream [open $reports/reroute_pins.txt]
  foreach pin_name [split [string trim [read $stream]] "\n"] {
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "pin $pin_name of an earlier attempt is not in the database"
    }
    lappend named_pins [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  }
  close $stream
}
set access_padding $change_padding
for {set round 1} {$round <= 3} {incr round} {
  pin_access
  set missing [pins_without_access $block]
  if {$round == 1} {
    puts "pin access round 1: [llength $named_pins] pins named by earlier attempts' routers"
    set missing [concat $missing $named_pins]
  }
  puts "pin access round $round: [llength $missing] pins without access point"
  if {![llength $missing]} break
  set crowding {}
  foreach iterm $missing {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    puts "  [$inst getName]/[[$iterm getMTerm] getName] at ([um [$box xMin]], [um [$box yMin]])"
    foreach other $changed {
      set near [$other getBBox]
      if {abs([$near yMin] - [$box yMin]) <= [dbu 0.27] && [$near xMax] >= [$box xMin] - [dbu 2.0] \
          && [$near xMin] <= [$box xMax] + [dbu 2.0] && [lsearch -exact $crowding $other] < 0} {
        lappend crowding $other
      }
    }
  }
  if {![llength $crowding] || $round == 3} break
  incr access_padding 2
  puts "  [llength $crowding] changed cells placed again, [expr {$access_padding}] sites from their neighbours"
  global_route -start_incremental
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $crowding $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  foreach inst $crowding {
    dpl::set_padding_inst $inst $access_padding $access_padding
  }
  detailed_placement
  foreach inst $crowding {
    dpl::set_padding_inst $inst $cell_padding $cell_padding
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental -allow_congestion
}

# cells of the routed database that legalization moved, for the change's list and the frozen placement
set listing [open $reports/eco_changes.tsv a]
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

# what the router may route again: the nets without wire, and the nets of the cells beside a changed
# cell
# The detailed router routes every net that has guides from those guides, wired or not: run 16's change
# route assigned tracks to all 86,786 nets and its first pass took 57 minutes and 7 h 27 min of CPU,
# the cost of a whole route. A net with wires and no guides it keeps as it is (tried on a small routed
# design: the wires of 407 such nets came out as they went in). So only the nets below keep their
# guides while the router works; the others' are set aside and put back after it. The nets of the cells
# within a micron of a changed cell in its row keep theirs, so that the router can move their wires
# away from the new pins; they keep their wires as a start. Clock nets are not among them.
# Before this, the wires of the nets beside every pin of every net without wire were removed: 6,614
# nets for 126 changed ones in run 16, which the router then had to route from scratch.
source [file dirname [info script]]/route_violations.tcl
set rows [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set reach [dbu 1.0]
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[dict exists $wired [$net getName]] || [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
set beside {}
foreach inst $changed {
  set box [$inst getBBox]
  foreach entry [dict get $rows [$box yMin]] {
    lassign $entry left right other
    if {$right < [$box xMin] - $reach || $left > [$box xMax] + $reach} continue
    if {![string match CORE* [[$other getMaster] getType]]} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} continue
      if {[$net getName] ni $beside} {
        lappend beside [$net getName]
      }
    }
  }
}
# Nets under a non-default rule lose it and their wires, and are routed again from their guides.
# In both tries of run 17 the router's own passes put about 790 M1 and M2 spacing violations between
# such clock nets and the supply rails at clock pins, on 171 of the 172 nets, whether they kept their
# guides or not, while its check on the database just before the route (drt::check_drc over the whole
# die) found none. Run 18 took the rule off and kept the wires without guides: 775 of the 806 violations
# after the second pass were the same kind, on the same nets (clknet_0_*). The detailed route stage's
# clean-up rounds, which take the rule and the wires off the nets that a route leaves in violation and
# route them again, end clean, so this stage does that to the ruled nets before its route.
set ruled {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend ruled [$net getName]
  }
}
set route_set [concat $unrouted $beside]
foreach name $ruled {
  if {$name ni $route_set} {
    lappend route_set $name
  }
}
puts "[llength $unrouted] nets without wire after the global route, [llength $beside] wired nets beside changed\
  cells, [llength $ruled] nets freed of a non-default rule and their wires"

# The router can still stop with DRT-1231. Its state is then lost, so the net is added to the list and
# the stage exits with 3, for make to start it again from the routed database with that net's wires
# removed as well.
proc route_change {drc_file} {
  global block reroute_file route_end_iter
  if {![catch {detailed_route -output_drc $drc_file -drc_report_iter_step 1 -droute_end_iter $route_end_iter \
      -verbose 1} message]} {
    return
  }
  flush stdout
  set stream [open $::env(LOG)]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $stream]]
  close $stream
  if {![llength $pins]} {
    error "detailed route of the change stopped: $message"
  }
  set pin_name [string map {\\ {}} [lindex $pins end]]
  set slash [string last / $pin_name]
  set inst_name [string map {[ \\[ ] \\]} [string range $pin_name 0 [expr {$slash - 1}]]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "detailed route stopped on $pin_name, whose cell is not in the database"
  }
  set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
  set stream [open $reroute_file a]
  puts $stream [$net getName]
  close $stream
  set stream [open [file dirname $reroute_file]/reroute_pins.txt a]
  puts $stream "[$inst getName]/[string range $pin_name [expr {$slash + 1}] end]"
  close $stream
  puts "DRT-1231 on $pin_name, net [$net getName] added to $reroute_file"
  exit 3
}

# passes bounded as in the detailed route stage, and what they leave routed again from scratch
set route_end_iter 12
puts "guides of [route_only $block $route_set] wired nets set aside for the change's route"
route_change $reports/eco_drc.rpt
lassign [report_violations $reports/eco_drc.rpt] left nets
puts "change route: $left violations after $route_end_iter passes, on [llength $nets] signal nets"
for {set round 1} {$left > 0 && $round <= 2} {incr round} {
  puts "clean-up round $round: wires of [clear_nets $block $nets] nets removed"
  puts "clean-up round $round: guides of [route_only $block [net_names $block $nets]] more wired nets set aside"
  route_change $reports/eco_drc_cleanup_$round.rpt
  lassign [report_violations $reports/eco_drc_cleanup_$round.rpt] left nets
  puts "clean-up round $round: $left violations left, on [llength $nets] signal nets"
}
puts "guides of [restore_guides $block] nets put back"
set stream [open $reports/eco_violations_left.txt w]
puts $stream "$left violations after the change's route"
close $stream
write_db $::env(OUTPUT)
# extracted timing after the change
define_process_corner -ext_model_index 0 X
read_extracted $reports/eco.spef
report_corners "after the change, extracted"
report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack > $reports/eco_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack > $reports/eco_hold.rpt
