source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/util.tcl
source [file dirname [info script]]/backend_settings.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clock_leaves.tcl
open_corners $::env(INPUT)
read_constraints $::env(SDC)
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# register file clocks off the net
# The tree builder gives macros a tree of their own, which clocks them well ahead of the flops. Their clock pins
# are taken off here and hung on the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend macro_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "[llength $macro_clocks] register file clock pins taken off their nets"

# tree
# Dummy loads are left out because the builder stopped on them with CTS-0118 (no master for INVx3_ASAP7_75t_L).
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_enable -repair_clock_nets \
  -dont_use_dummy_load

# nets of the tree that drive flops, reached from a net through buffers only
proc leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set has_flop 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
        set has_flop 1
      }
    }
    if {$has_flop} {
      lappend leaves $current
    }
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

# each register file on a buffer of its own, fed from the level above the nearest leaf
# A leaf that also drives the register file pins (25 fF each, 40 um away) came out 200 ps late, so each macro
# gets its own BUFx12 at the mouth of its channel, one level down from the leaf's parent like a leaf buffer.
set macro_pins [dict create]
foreach entry $macro_clocks {
  lassign $entry iterm net_name
  dict lappend macro_pins [$iterm getInst] [list $iterm $net_name]
}
set number 0
dict for {macro entries} $macro_pins {
  lassign [lindex $entries 0] iterm net_name
  set leaves [leaf_nets [$block findNet $net_name]]
  if {![llength $leaves]} {
    error "no leaf of $net_name drives a flop"
  }
  lassign [$iterm getAvgXY] found x y
  set best {}
  set best_distance {}
  foreach leaf $leaves {
    lassign [driver_location $leaf] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set leaf_driver {}
  foreach leaf_iterm [$best getITerms] {
    if {[$leaf_iterm isOutputSignal]} {
      set leaf_driver [$leaf_iterm getInst]
    }
  }
  set parent [[$leaf_driver findITerm A] getNet]

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] macro_clock_buffer_$number]
  set net [odb::dbNet_create $block macro_clock_$number]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach entry $entries {
    [lindex $entry 0] connect $net
  }
  $buffer setLocation $x [expr {[[$macro getBBox] yMin] - [dbu 2.0]}]
  $buffer setPlacementStatus PLACED
  puts [format "%s on %s from %s" [$macro getName] [$buffer getName] [$parent getName]]
  incr number
}

# no leaf wider than the bound, so that clock slew does not rest on where the placer put a gate's flops
split_clock_leaves $clock_leaf_limit
connect_supplies

detailed_placement
estimate_parasitics -placement

# propagated clocks, with port budgets from the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC)
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency
report_corners "after the tree"

# setup at the slow corner in functional mode
repair_timing -setup -setup_margin $cts_setup_margin -max_utilization $repair_utilization

# hold at the fast corner, functional paths first
# With scan_en free the scan enable tree reads about -2 ns of setup, and hold repair no longer kept the
# setup of other paths: run 13 put 200 ps delay cells on the register files' write pins and left -37.7 ps.
# Functional hold is therefore repaired with scan_en held, and only the chain hops with it free.
# Most hops need 10 to 20 ps more than a QN gives, which took chains of BUFx2 in the first pass.
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization
report_corners "after functional hold repair"
unset_case_analysis [get_ports scan_en]
report_corners "scan_en free"
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization
set_dont_use [get_lib_cells $hold_cells]
connect_supplies
detailed_placement
check_placement -verbose
check_supplies
estimate_parasitics -placement
report_corners "after repair, scan_en free"

read_constraints $::env(SDC)
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency
report_corners "after repair"
report_checks -path_delay max -corner slow -group_path_count 3 -sort_by_slack -format full_clock_expanded
report_checks -path_delay min -corner fast -group_path_count 3 -sort_by_slack -format full_clock_expanded

write_db $::env(OUTPUT)
