# The timing change stage, second part: the route, on the database that eco_repair.tcl wrote, of every
# signal net again from its global route once a cell was added or resized. flow/run_eco.sh starts this
# part again when the router stops on a pin without access point (DRT-1231), with the changed cells
# beside that pin placed further away.
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/util.tcl
source [file dirname [info script]]/backend_settings.tcl
source [file dirname [info script]]/corners.tcl
open_corners $::env(INPUT)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set reports $::env(REPORTS)
set block [ord::get_db_block]

# With no changed cell (threshold voltage swaps alone) and no net without wire there is nothing to
# route, and the repaired database is the stage's result. The late change's logic stage leaves nets
# without wire, which are routed.
proc nets_without_wire {block} {
  set names {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend names [$net getName]
    }
  }
  return $names
}
if {[file size $reports/changed_cells.txt] == 0 && ![llength [nets_without_wire $block]]} {
  file copy -force $reports/eco_changes_repair.tsv $reports/eco_changes.tsv
  set stream [open $reports/eco_violations_left.txt w]
  puts $stream "0 violations after the change's route: nothing to route"
  close $stream
  puts "no changed cell and no net without wire: nothing to route"
  write_db $::env(OUTPUT)
  define_process_corner -ext_model_index 0 X
  read_extracted $reports/eco.spef
  report_corners "after the change, extracted"
  report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack > $reports/eco_setup.rpt
  report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack > $reports/eco_hold.rpt
  exit 0
}

# the cells that the repair part added or resized, and every cell's place as it left them
set changed {}
set stream [open $reports/changed_cells.txt]
foreach name [split [string trim [read $stream]] "\n"] {
  if {$name eq ""} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "changed cell $name of the repair part is not in the database"
  }
  lappend changed $inst
}
close $stream
set repaired [dict create]
foreach inst [$block getInsts] {
  dict set repaired [$inst getName] [$inst getLocation]
}
set change_padding 2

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

# the repair part's list of changes, and the cells that this part placed again
file copy -force $reports/eco_changes_repair.tsv $reports/eco_changes.tsv
set listing [open $reports/eco_changes.tsv a]
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $repaired $name] && [$inst getLocation] ne [dict get $repaired $name]} {
    puts $listing "$name\tmoved\t[join [lmap v [dict get $repaired $name] {um $v}] ,]\t[join [lmap v [$inst getLocation] {um $v}] ,]"
    incr moved
  }
}
close $listing
puts "$moved cells placed again before the route"

# what the router routes: the whole design again, from its global routes
# Runs 16 to 21 routed only some nets (those without wire, those beside changed cells, the scan enable
# leaf nets and, from run 19 on, the nets under a non-default rule) and kept every other net's wires,
# with the other nets' guides set aside. None of them ended clean. Run 21 (11 changed cells) needed 31
# minutes for its first pass, as long as the detailed route stage's first pass over the whole design
# (32 minutes in run 18), and after 13 passes (3 h 8 min) and a clean-up round still left 40 spacing
# violations and shorts, all between freed gated-clock roots (clknet_0_*) and signal nets 20 um or more
# from every changed cell. Keeping those roots' wires had put about 790 violations between them and the
# supply rails in runs 17 and 18. The detailed route stage, from the same kind of guides and with no net
# wired, routed run 18's design clean in its tenth pass (2 h 48 min). So every signal net loses its
# wires here and the router routes them all from their guides, with the non-default rules as the
# detailed route stage left them; placement, the clock tree and the global routes stay as they are.
source [file dirname [info script]]/route_violations.tcl
set cleared 0
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  error "[llength $unguided] nets of two pins or more have no global route, such as [lrange $unguided 0 4]"
}
set ruled 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getNonDefaultRule] ne "NULL"} {
    incr ruled
  }
}
puts "wires of $cleared signal nets removed; every net is routed again from its guides, $ruled of them under a non-default rule"

# The router can still stop with DRT-1231. Its state is then lost, so the net is added to the list and
# the stage exits with 3, for make to start it again from the repaired database with that net's wires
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

# passes bounded at 12, and what they leave routed again from scratch
set route_end_iter 12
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
