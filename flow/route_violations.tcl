# violations named in a router report, and the signal nets that they name
# Without a report of its own the route's last pass report stands in; with neither the stage stops.
proc report_violations {file} {
  if {![file exists $file]} {
    set passes [lsort -dictionary [glob -nocomplain $file-*.rpt]]
    if {![llength $passes]} {
      error "the router wrote no violation report ($file)"
    }
    set file [lindex $passes end]
  }
  set stream [open $file]
  set text [read $stream]
  close $stream
  set count [regexp -all {violation type:} $text]
  set nets {}
  foreach {all name} [regexp -all -inline {net:(\S+)} $text] {
    if {$name ni {VDD VSS} && $name ni $nets} {
      lappend nets $name
    }
  }
  return [list $count $nets]
}

# nets of those violations lose their wires and their double spacing rule, to be routed again
proc clear_nets {block names} {
  set cleared 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "net $name of the router's report is not in the database"
    }
    $net setNonDefaultRule NULL
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  return $cleared
}

# the database's names of the nets that a router report names
proc net_names {block names} {
  set found {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "net $name of the router's report is not in the database"
    }
    lappend found [$net getName]
  }
  return $found
}

# guides of the nets that the router is to keep as they are, set aside while it works
# The detailed router routes every net that has guides from those guides, wired or not, and keeps the
# wires of a net without guides as they are. route_only leaves guides on the named nets (putting back
# any set aside before) and sets aside those of every other wired signal net; restore_guides puts all
# of them back before the database is written, so that later stages find the global routes they need.
set saved_guides [dict create]
proc route_only {block names} {
  global saved_guides
  set wanted [dict create]
  foreach name $names {
    dict set wanted $name 1
  }
  set set_aside 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $wanted $name]} {
      put_back_guides $net
      continue
    }
    if {[$net getWire] eq "NULL"} continue
    set guides [$net getGuides]
    if {![llength $guides]} continue
    set kept {}
    foreach guide $guides {
      set box [$guide getBox]
      lappend kept [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    dict lappend saved_guides $name {*}$kept
    $net clearGuides
    incr set_aside
  }
  return $set_aside
}

proc put_back_guides {net} {
  global saved_guides
  set name [$net getName]
  if {![dict exists $saved_guides $name]} {
    return 0
  }
  foreach guide [dict get $saved_guides $name] {
    lassign $guide layer via_layer x0 y0 x1 y1 congested jumper to_term
    set made [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $made setIsJumper $jumper
    $made setIsConnectedToTerm $to_term
  }
  dict unset saved_guides $name
  return 1
}

proc restore_guides {block} {
  global saved_guides
  set restored 0
  foreach name [dict keys $saved_guides] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "net $name, whose guides were set aside, is not in the database"
    }
    incr restored [put_back_guides $net]
  }
  return $restored
}
