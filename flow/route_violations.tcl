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
