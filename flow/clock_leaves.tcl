# A bound on the spread of a clock leaf
# The tree builder clusters the free flops by location, but under a clock gate it builds a small H-tree
# whose leaves take whatever sinks fall in their quadrant. In run 12 the 30 or so flops of a bank queue
# entry's gate lay up to 150 um apart, 172 gated leaves had sinks more than 30 um apart, and the worst,
# 8 flops over 57 um on one BUFx12, gave 86.6 ps of clock slew at TT against 60. Each leaf whose sinks
# lie further apart than the bound is cut, along the longer side of its sinks' box at the median, until
# every part is within the bound. The first part keeps the leaf's buffer, moved to its centre; each other
# part gets a buffer of the same master at its centre, fed from the same parent net, so that every sink
# stays at the same depth of the tree.

proc leaf_sink_diameter {points} {
  set diameter 0
  foreach a $points {
    foreach b $points {
      set distance [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
      if {$distance > $diameter} {
        set diameter $distance
      }
    }
  }
  return $diameter
}

# parts of a list of {x y iterm}, each within the bound
proc leaf_parts {sinks limit} {
  if {[llength $sinks] < 2 || [leaf_sink_diameter $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [leaf_parts [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [leaf_parts [lrange $sorted $half end] $limit]]
}

proc split_clock_leaves {limit_um} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $limit_um]
  set leaves 0
  set added 0
  set left {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver {}
    set sinks {}
    set other 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $x $y $iterm]
      } else {
        incr other
      }
    }
    if {[llength $sinks] < 2 || $driver eq "" || $other} continue
    if {[leaf_sink_diameter $sinks] <= $limit} continue
    set buffer [$driver getInst]
    set master [$buffer getMaster]
    if {![string match BUF* [$master getName]]} {
      # a leaf driven by a clock gate itself is reported, not cut
      lappend left [$net getName]
      continue
    }
    set parent [[$buffer findITerm A] getNet]
    set parts [leaf_parts $sinks $limit]
    set first 1
    foreach part $parts {
      set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap s $part {lindex $s 0}]]] / [llength $part])}]
      set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap s $part {lindex $s 1}]]] / [llength $part])}]
      if {$first} {
        $buffer setLocation $x $y
        set first 0
        continue
      }
      set name clock_leaf_split_$added
      set clone [odb::dbInst_create $block $master $name]
      set clone_net [odb::dbNet_create $block $name]
      $clone_net setSigType CLOCK
      [$clone findITerm A] connect $parent
      [$clone findITerm Y] connect $clone_net
      foreach sink $part {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $clone_net
      }
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      incr added
    }
    incr leaves
  }
  puts [format "clock leaves over %.0f um cut: %d, buffers added: %d" $limit_um $leaves $added]
  if {[llength $left]} {
    puts "leaves over the bound on a clock gate's own output, left as built: [join $left { }]"
  }
  return $added
}
