source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/util.tcl
# the threads of the command line, not the settings' eight
set threads [thread_count]
open_stage $::env(INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(REPORTS)
file mkdir $reports

# the plan, from the database's netlist and the patched synthesis
# PLAN names a plan written before, so that a change of placement alone need not plan again.
if {[info exists ::env(PLAN)]} {
  set plan_file $::env(PLAN)
} else {
  set plan_file $reports/plan.tsv
  write_verilog $reports/database.v
  exec python3 [file dirname [info script]]/eco_change_logic.py plan $reports/database.v $::env(NETLIST) \
    $plan_file --work $reports/patch >@ stdout 2>@ stderr
}

# names in the database escape the brackets of flattened levels
proc find_object {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return NULL
}

set cells {}
set moves {}
set removals {}
set stream [open $plan_file]
gets $stream
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    cell {
      lassign $fields - name function unit
      dict set cells $name [dict create function $function unit $unit pins {}]
    }
    pin {
      lassign $fields - name pin net
      dict set cells $name pins [dict merge [dict get $cells $name pins] [dict create $pin $net]]
    }
    move {
      lappend moves [lrange $fields 1 end]
    }
    remove {
      lappend removals [lrange $fields 1 end]
    }
  }
}
close $stream
puts "plan: [dict size $cells] cells, [llength $moves] pins moved, [llength $removals] cells removed"

# every cell where it stands, to prove below that none of them moved
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

# where each new cell belongs: the mean of the cells that drive its inputs and take its output
proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [expr {$found ? [list $x $y] : [[$iterm getInst] getLocation]}]
}
set anchors [dict create]
dict for {name cell} $cells {
  set points {}
  dict for {pin net_name} [dict get $cell pins] {
    set net [find_object Net $net_name]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend points [pin_point $iterm]
        }
      }
    }
    foreach move $moves {
      lassign $move instance load_pin old new
      set inst [find_object Inst $instance]
      if {$new eq $net_name && $inst ne "NULL"} {
        lappend points [pin_point [$inst findITerm $load_pin]]
      }
    }
  }
  dict set anchors $name $points
}

# cells between new cells only take the place of their neighbours
proc mean {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}
set targets [dict create]
dict for {name points} $anchors {
  if {[llength $points]} {
    dict set targets $name [mean $points]
  }
}
for {set round 0} {$round < [dict size $cells]} {incr round} {
  dict for {name cell} $cells {
    if {[dict exists $targets $name]} continue
    set points {}
    dict for {other other_cell} $cells {
      if {$other eq $name || ![dict exists $targets $other]} continue
      foreach net_name [dict values [dict get $cell pins]] {
        if {$net_name in [dict values [dict get $other_cell pins]]} {
          lappend points [dict get $targets $other]
        }
      }
    }
    if {[llength $points]} {
      dict set targets $name [mean $points]
    }
  }
}

# free spares by function; a spare is free while its output is open
set spares [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set function [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {}]
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set free 0
    }
  }
  if {$free} {
    dict lappend spares $function $inst
  }
}

# A spare serves if it lies within reach of where its cell belongs; the sets placed around the changed
# units go first, then the thin spread. Where none serves, a new cell is placed there.
set spare_reach 25.0
set chosen [dict create]
dict for {name cell} $cells {
  if {![dict exists $targets $name]} {
    error "$name has no placed neighbour to stand by"
  }
  lassign [dict get $targets $name] x y
  set function [dict get $cell function]
  set candidates {}
  if {[dict exists $spares $function]} {
    foreach inst [dict get $spares $function] {
      lassign [$inst getLocation] spare_x spare_y
      set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
      if {$distance <= [dbu $spare_reach]} {
        lappend candidates [list [string match spare_core_* [$inst getName]] $distance $inst]
      }
    }
  }
  if {[llength $candidates]} {
    set best [lindex [lsort -index 0 -integer [lsort -index 1 -integer $candidates]] 0 2]
    dict set spares $function [lsearch -all -inline -not -exact [dict get $spares $function] $best]
    dict set chosen $name $best
  }
}

# nets that change their pins lose their wires, for the timing change stage to route them again
set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} {
    lappend touched [$net getName]
  }
}

# A database with a global route keeps it up to date for the nets that change, because the timing
# change stage's incremental route takes up only nets that change in its own session.
set global_routed 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} {
    set global_routed 1
    break
  }
}
if {$global_routed} {
  global_route -start_incremental
}

# new cells and spares, wired as planned
set added {}
set rewired [dict create]
proc plan_net {name} {
  set net [find_object Net $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}
dict for {name cell} $cells {
  set function [dict get $cell function]
  if {[dict exists $chosen $name]} {
    set inst [dict get $chosen $name]
    $inst setDoNotTouch 0
    dict set rewired [$inst getName] [list $function [dict get $cell unit] {}]
  } else {
    set inst [odb::dbInst_create $block [$db findMaster ${function}_ASAP7_75t_L] $name]
    lassign [dict get $targets $name] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend added [list $inst [dict get $cell unit]]
  }
  dict for {pin net_name} [dict get $cell pins] {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $iterm disconnect
      touch $old
    }
    set net [plan_net $net_name]
    $iterm connect $net
    touch $net
    if {[dict exists $rewired [$inst getName]]} {
      set entry [dict get $rewired [$inst getName]]
      lset entry 2 [concat [lindex $entry 2] [list "$pin [expr {$old eq "NULL" ? "open" : [$old getName]}] -> $net_name"]]
      dict set rewired [$inst getName] $entry
    }
  }
}

# loads that take the new function
foreach move $moves {
  lassign $move instance pin old_name new_name unit
  set net [plan_net $new_name]
  if {$pin eq ""} {
    set bterm [$block findBTerm $instance]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
  } else {
    set inst [find_object Inst $instance]
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {[$old getName] ne $old_name && [$old getName] ne [string map {[ \\[ ] \\]} $old_name]} {
      error "plan moves $instance/$pin from $old_name, but the database has it on [$old getName]"
    }
    $iterm disconnect
    $iterm connect $net
  }
  touch $old
  touch $net
  set entry [expr {[dict exists $rewired $instance] ? [dict get $rewired $instance] : [list "" $unit {}]}]
  lset entry 2 [concat [lindex $entry 2] [list "$pin $old_name -> $new_name"]]
  dict set rewired $instance $entry
}

# gates of the old function that nothing reads any more
set removed {}
foreach removal $removals {
  lassign $removal name master unit
  set inst [find_object Inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      touch $net
      if {[$iterm isOutputSignal] && [llength [$net getITerms]] > 1} {
        error "plan removes $name, whose output [$net getName] still has loads"
      }
    }
  }
  lappend removed [list $name [[$inst getMaster] getName] $unit]
  odb::dbInst_destroy $inst
}
set rerouted 0
set deleted 0
set touched [lsort -unique $touched]
foreach name $touched {
  set net [$block findNet $name]
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    incr deleted
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "[llength $removed] cells removed, $deleted nets left without pins deleted, $rerouted nets lose their wires"

# only new cells move
# Fill is taken out so that the new cells find sites; the finishing stage fills again.
connect_supplies
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact -index 0 $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {$global_routed} {
  global_route -end_incremental -allow_congestion
}
# Legality is checked without the padding, which a database legalized before it was set does not keep.
set_placement_padding -global -left 0 -right 0
check_placement -verbose

# the edit against the plan
set faults {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [$inst getLocation]} {
    lappend faults "$name moved from [dict get $before $name] to [$inst getLocation]"
  }
}
proc drivers {net} {
  set count [llength [lsearch -all -inline -not [lmap bterm [$net getBTerms] {$bterm getIoType}] OUTPUT]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}
dict for {name cell} $cells {
  set inst [expr {[dict exists $chosen $name] ? [dict get $chosen $name] : [$block findInst $name]}]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend faults "[$inst getName]/$pin is open"
    } elseif {![dict exists $cell pins $pin]} {
      lappend faults "[$inst getName]/$pin is left on [$net getName]"
    } elseif {[$iterm isInputSignal] && [drivers $net] != 1} {
      lappend faults "[$inst getName]/$pin is on [$net getName], which has [drivers $net] drivers"
    } elseif {[$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      lappend faults "[$inst getName]/$pin drives nothing"
    }
  }
}
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[drivers $net] > 1} {
    lappend faults "[$net getName] has [drivers $net] drivers"
  }
}
foreach fault $faults {
  puts "eco: $fault"
}
if {[llength $faults]} {
  error "[llength $faults] faults in the edited database"
}

# the change list
set listing [open $::env(CHANGES) w]
puts $listing "instance\tchange\tmaster\tunit\tpins"
foreach entry $added {
  lassign $entry inst unit
  set pins [lmap iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    string cat [[$iterm getMTerm] getName] " " [[$iterm getNet] getName]
  }]
  puts $listing "[$inst getName]\tadded\t[[$inst getMaster] getName]\t$unit\t[join $pins {, }]"
}
dict for {name entry} $rewired {
  lassign $entry function unit pins
  set inst [find_object Inst $name]
  set master [expr {$inst eq "NULL" ? "" : [[$inst getMaster] getName]}]
  puts $listing "$name\trewired\t$master\t$unit\t[join $pins {, }]"
}
foreach entry $removed {
  lassign $entry name master unit
  puts $listing "$name\tremoved\t$master\t$unit\t"
}
close $listing
puts "[llength $added] cells added, [dict size $chosen] spares used, [dict size $rewired] cells rewired, [llength $removed] removed"

write_db $::env(OUTPUT)
