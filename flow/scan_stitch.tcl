source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/util.tcl
open_stage $::env(INPUT)
read_constraints $::env(SDC)

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# scan flops of each clock, spares left out
proc clock_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

set domain_flops [dict create]
dict for {clock count} $scan_chains {
  dict set domain_flops $clock [clock_flops $clock]
}

# every scan flop must be on exactly one clock, or be a spare with its clock tied off
set seen [dict create]
dict for {clock flops} $domain_flops {
  foreach inst $flops {
    if {[dict exists $seen $inst]} {
      error "[$inst getName] is clocked by both [dict get $seen $inst] and $clock"
    }
    dict set seen $inst $clock
  }
}
set spares 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [dict exists $seen $inst]} continue
  if {![string match spare_* [$inst getName]]} {
    error "scan flop [$inst getName] has no clock"
  }
  incr spares
}
puts "$spares spare flops left out of the chains"

# order of the hops by clock leaf
# Run 12 stitched a serpentine over rows, so that neighbouring hops sat on different gated leaves and saw
# their skew: 5,554 of its 6,836 delay cells were on the way to a scan data input. Here the flops of each
# clock gate follow one another, nearest first, and the gates and the free flops are ordered by tiles of
# about a leaf's size (serpentine over rows of tiles, south to north), each gate at the centre of its flops.
set scan_tile 20.0
proc clock_net_name {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "scan flop [$inst getName] has no clock net"
  }
  return [$net getName]
}

# from the point where the chain stands, each next flop the nearest one left
proc nearest_first {flops x y} {
  set left {}
  foreach inst $flops {
    lassign [$inst getLocation] fx fy
    lappend left [list $fx $fy $inst]
  }
  set order {}
  while {[llength $left]} {
    set best 0
    set best_distance {}
    set index 0
    foreach entry $left {
      set distance [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] x y inst
    lappend order $inst
    set left [lreplace $left $best $best]
  }
  return $order
}

proc leaf_order {flops root} {
  global scan_tile
  set tile [dbu $scan_tile]
  # items: a free flop, or a clock gate's flops at their centre
  set groups [dict create]
  foreach inst $flops {
    set net [clock_net_name $inst]
    if {$net eq $root} {
      dict lappend groups "free [$inst getName]" $inst
    } else {
      dict lappend groups $net $inst
    }
  }
  set items {}
  dict for {key members} $groups {
    set sx 0
    set sy 0
    foreach inst $members {
      lassign [$inst getLocation] x y
      incr sx $x
      incr sy $y
    }
    set x [expr {$sx / [llength $members]}]
    set y [expr {$sy / [llength $members]}]
    set row [expr {$y / $tile}]
    set column [expr {$x / $tile}]
    # serpentine over rows of tiles, and over rows of cells inside a tile
    set column_key [expr {$row % 2 ? -$column : $column}]
    set inner_key [expr {$column % 2 ? -$y : $y}]
    set x_key [expr {(($y / [dbu 0.27]) % 2) ? -$x : $x}]
    lappend items [list $row $column_key $inner_key $x_key $key]
  }
  set items [lsort -integer -index 3 $items]
  set items [lsort -integer -index 2 $items]
  set items [lsort -integer -index 1 $items]
  set items [lsort -integer -index 0 $items]
  set order {}
  set x 0
  set y 0
  foreach item $items {
    set members [dict get $groups [lindex $item 4]]
    if {[llength $members] > 1} {
      set members [nearest_first $members $x $y]
    }
    lappend order {*}$members
    lassign [[lindex $members end] getLocation] x y
  }
  return $order
}

# the net at the clock port, which reaches the free flops before the tree is built
proc clock_root {clock} {
  set port [[ord::get_db_block] findBTerm $clock]
  return [[$port getNet] getName]
}

# a synchronizer's first stage is moved back from the end, so that it never drives scan_out
proc is_first_stage {inst} {
  return [string match *sync*.stage1* [$inst getName]]
}

proc settle_tail {chain} {
  set last [expr {[llength $chain] - 1}]
  set index $last
  while {$index > 0 && [is_first_stage [lindex $chain $index]]} {
    incr index -1
  }
  if {$index == $last} {
    return $chain
  }
  set keep [lindex $chain $index]
  set chain [lreplace $chain $index $index]
  return [linsert $chain end $keep]
}

# the core order is cut into bands of even length, so that an even chain passes data uninverted
set chains {}
set chain_clocks {}
dict for {clock count} $scan_chains {
  set order [leaf_order [dict get $domain_flops $clock] [clock_root $clock]]
  set total [llength $order]
  set length [expr {2 * ($total / (2 * $count))}]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $length}]
    set last [expr {$index == $count - 1 ? $total - 1 : $first + $length - 1}]
    lappend chains [settle_tail [lrange $order $first $last]]
    lappend chain_clocks $clock
  }
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

# stitch QN to SI, and take the scan_out buffer off its tie cell
set record [open $::env(CHAINS) w]
puts $record "chain\tposition\tinstance\tclock\tinverted"
set scan_ins [bus_bits scan_in]
set scan_outs [bus_bits scan_out]
set dropped_ties 0
foreach chain $chains clock $chain_clocks scan_in $scan_ins scan_out $scan_outs {
  set number [lsearch -exact $scan_ins $scan_in]
  set port [$block findBTerm $scan_in]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $scan_in]
    $port connect $net
  }
  set position 0
  foreach inst $chain {
    if {[[$inst findITerm SE] getNet] ne $scan_enable} {
      error "[$inst getName] has its scan enable off scan_en"
    }
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    puts $record "$number\t$position\t[$inst getName]\t$clock\t[expr {$position % 2}]"
    set net [output_net $inst]
    incr position
  }

  # scan_out is held at 0 in functional operation by an AND with scan_en ahead of its port buffer
  # A chain of odd length gives its bits inverted, so an inverter puts them right ahead of the gate.
  set driver [lindex [[[$block findBTerm $scan_out] getNet] getITerms] 0]
  set buffer [$driver getInst]
  set input [$buffer findITerm A]
  set tie_net [$input getNet]
  lassign [$buffer getLocation] x y
  if {$position % 2} {
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_L] scan_out_invert_$number]
    set inverted [odb::dbNet_create $block scan_out_inverted_$number]
    [$inverter findITerm A] connect $net
    [$inverter findITerm Y] connect $inverted
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    set net $inverted
  }
  set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_L] scan_out_gate_$number]
  set gated [odb::dbNet_create $block scan_out_gated_$number]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $gated
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  $input disconnect
  $input connect $gated
  puts $record "$number\t$position\t$scan_out\t$clock\t0"
  if {$tie_net ne "NULL"} {
    puts "$scan_out was on [$tie_net getName], [llength [$tie_net getITerms]] pins left"
  }
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
    incr dropped_ties
  }
  puts [format "chain %d on %s: %d flops, from %s to %s" $number $clock $position \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
close $record
puts "$dropped_ties tie cells removed from scan_out"

# nothing may end on a first stage, and every clocked scan flop is in exactly one chain
foreach chain $chains {
  if {[is_first_stage [lindex $chain end]]} {
    error "a chain ends on [[lindex $chain end] getName]"
  }
}
set stitched 0
foreach chain $chains {
  incr stitched [llength $chain]
}
if {$stitched != [dict size $seen]} {
  error "$stitched flops stitched of [dict size $seen]"
}

# buffer scan_en and the chain hops
# The functional constraints hold scan_en at 0, so placement never buffered its 17,000 loads. It is freed here.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
# First a buffer at the port, which placement's buffer_ports passes over under case analysis, so that
# repair_design builds the tree below the buffer and the port's net drives that buffer alone.
set enable_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set enable_at [list [ord::dbu_to_microns [expr {([$enable_box xMin] + [$enable_box xMax]) / 2}]] \
  [ord::dbu_to_microns [expr {([$enable_box yMin] + [$enable_box yMax]) / 2}]]]
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_L -location $enable_at -buffer_name scan_en_port_buf \
  -net_name scan_en_buffered
set enable_net [[$block findBTerm scan_en] getNet]
set enable_loads [llength [$enable_net getITerms]]
if {$enable_loads != 1} {
  error "the scan_en port's net drives $enable_loads pins after its buffer"
}
puts "scan_en port buffer at $enable_at, port net [$enable_net getName]"

# tie cells next to their loads
# A single TIEHI drove all 1,025 write-mask pins of the register files across the die.
repair_tie_fanout [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]
repair_tie_fanout [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]

# a register file's tied pins share one tie cell per run of up to $tie_group_size neighbouring pins
# One tie to a pin put 1,096 tie cells beside the register files (run 24). Where a pair's pins face a channel
# without rows, the nearest rows are beyond the pair's other macro: in run 24 the 200 ties of u_header_ram
# and u_descriptor_ram sat in a strip 2 um wide east of u_header_ram, each net crossing the macro on M6,
# whose M1 to M4 are blocked, and 11 of its last 15 route violations were on those nets at that macro.
# The pins of a run lie 0.096 um apart on one edge, so a short wire along the edge joins them.
proc join_register_file_ties {block size} {
  set kept 0
  set removed 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach kind {TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L} {
      set tied {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
        set others [lsearch -all -inline -not -exact [$net getITerms] $iterm]
        if {[llength $others] != 1} continue
        set tie [[lindex $others 0] getInst]
        if {[[$tie getMaster] getName] ne $kind} continue
        set box [$iterm getBBox]
        lappend tied [list [$box yMin] [$box xMin] $iterm $tie $net]
      }
      set tied [lsort -integer -index 1 [lsort -integer -index 0 $tied]]
      for {set first 0} {$first < [llength $tied]} {incr first $size} {
        set run [lrange $tied $first [expr {$first + $size - 1}]]
        # the tie of the run's middle pin drives the run
        lassign [lindex $run [expr {[llength $run] / 2}]] - - - driver shared
        foreach entry $run {
          lassign $entry - - iterm tie net
          if {$net eq $shared} continue
          $iterm disconnect
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $net
          $iterm connect $shared
          incr removed
        }
        incr kept
      }
    }
  }
  puts "register file ties: $kept kept, each for up to $size pins, $removed removed"
  if {$kept == 0} {
    error "no register file pin is on a tie cell"
  }
}
set tie_group_size 16
join_register_file_ties $block $tie_group_size
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length

# bounded leaves of the scan enable tree
# repair_design strings the tree as a chain of large buffers, each driving 50 to 90 SE pins over about
# 25 um. Once routed, 109 such pins of run 29 were over the 320 ps slew limit (up to 399 ps), though repair
# on the global routes had left none, and only a new route of the whole design could mend them. So the
# loads of each tree net, the chain's buffers left out, are cut at the median along the longer side of
# their box until a part holds at most 24 pins in a box of at most 15 um width plus height, and every part
# but the first gets a buffer of its own at its centre, fed from the same net.
proc scan_enable_parts {loads count diameter} {
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $count && $width + $height <= $diameter} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [scan_enable_parts [lrange $sorted 0 [expr {$half - 1}]] $count $diameter] \
    [scan_enable_parts [lrange $sorted $half end] $count $diameter]]
}
set leaf_count 24
set leaf_diameter [ord::microns_to_dbu 15]
set leaf_master [$db findMaster BUFx4_ASAP7_75t_L]
set port_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set tree_nets [list [[$port_buffer findITerm Y] getNet]]
set split_nets 0
set leaf_buffers 0
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
  set net [lindex $tree_nets $index]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] || [string match HB* [[$inst getMaster] getName]]} {
      lappend tree_nets [[$inst findITerm Y] getNet]
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $x $y $iterm]
  }
  if {[llength $loads] < 2} continue
  set parts [scan_enable_parts $loads $leaf_count $leaf_diameter]
  if {[llength $parts] == 1} continue
  incr split_nets
  foreach part [lrange $parts 1 end] {
    set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap load $part {lindex $load 0}]]] / [llength $part])}]
    set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap load $part {lindex $load 1}]]] / [llength $part])}]
    set name scan_enable_leaf_$leaf_buffers
    set buffer [odb::dbInst_create $block $leaf_master $name]
    set leaf_net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf_net
    foreach load $part {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $leaf_net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr leaf_buffers
  }
}
puts "scan enable tree: [llength $tree_nets] nets, $split_nets cut, $leaf_buffers leaf buffers added"
if {$split_nets == 0} {
  error "no scan enable tree net was cut"
}
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
connect_supplies
detailed_placement
check_placement -verbose
read_constraints $::env(SDC)
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(OUTPUT)
