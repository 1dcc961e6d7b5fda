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

# Short clock nets lose the tree's double spacing rule.
# Run 14's route held 7 violations from its sixth pass to its ninth, four of them on the root nets of
# gated queue entries' clocks (clknet_0_..._entry_clk on M5 and V4), whose double spacing found no room
# between the queues' flops and the supply straps. Such a net joins a clock gate to its leaf buffers
# within a few microns; the rule's wider spacing guards long runs against coupling, which a net this short
# does not have. Nets of the tree at least $ndr_min_length um long keep it.
set ndr_min_length 20.0
set ndr_kept 0
set ndr_removed 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  set box [$net getTermBBox]
  if {[um [expr {[$box dx] + [$box dy]}]] < $ndr_min_length} {
    $net setNonDefaultRule NULL
    incr ndr_removed
  } else {
    incr ndr_kept
  }
}
puts "double spacing rule: $ndr_kept clock nets keep it, $ndr_removed nets under $ndr_min_length um lose it"

# Violations named in a router report, and the signal nets that they name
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

# the violations of every pass are kept, so that the record can say where the router spent its time
# The passes are bounded: run 14's last passes took 4 to 5 minutes each for the same 7 violations, and
# the router's default of 64 passes would have spent hours on them. What a bounded route leaves is
# routed again from scratch below, net by net.
# Run 24's passes 4 to 12 took 2 to 8 minutes each and were still falling (86, 41, 35, 35, 15) at the
# bound of 12, while its clean-up round spent 30 minutes on its first pass over the whole die and rose to
# 136 violations, so the bound is 20 passes.
set route_end_iter 20
set_thread_count $route_threads
detailed_route -output_drc $reports/route_drc.rpt -output_maze $reports/route_maze.log -drc_report_iter_step 1 \
  -droute_end_iter $route_end_iter -verbose 1
lassign [report_violations $reports/route_drc.rpt] left nets
puts "detailed route: $left violations after $route_end_iter passes, on [llength $nets] signal nets"

# nets in the violations that remain lose their wires (and their double spacing rule) and are routed again
# The first route's database is written first, so that a failure here loses nothing.
for {set round 1} {$left > 0 && $round <= 2} {incr round} {
  write_db $::env(OUTPUT).before_cleanup_$round
  set cleared 0
  foreach name $nets {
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
  puts "clean-up round $round: wires of $cleared nets removed"
  detailed_route -output_drc $reports/route_drc_cleanup_$round.rpt -drc_report_iter_step 1 \
    -droute_end_iter $route_end_iter -verbose 1
  lassign [report_violations $reports/route_drc_cleanup_$round.rpt] left nets
  puts "clean-up round $round: $left violations left, on [llength $nets] signal nets"
}
# what is left goes to sign-off's drc check, which judges the design rules on the GDS
set stream [open $reports/route_violations_left.txt w]
puts $stream "$left violations after the detailed route"
close $stream
check_antennas -report_file $reports/antennas.rpt
write_db $::env(OUTPUT)

# extracted timing, after the database is written because extraction drops the router's patches
define_process_corner -ext_model_index 0 X
read_extracted $reports/route.spef
report_clock_skew -setup
report_corners "after detailed route, extracted"
report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack > $reports/route_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack > $reports/route_hold.rpt
