# Closure figures of a database, read by the run records: the spread of every clock leaf, the delay
# cells that hold repair added, and the nets of a list of slew violations.
#   DB=<odb> [SLEW_REPORT=<max_slew.rpt>] [OUT=<dir>] openroad -no_init -exit scripts/report_closure.tcl
# It reports; it judges nothing, so it has no pass or fail.
set db_file $::env(DB)
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "."}]
file mkdir $out
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

# the unit of an instance is the first level of its name
proc unit_of {name} {
  if {[regexp {^(u_[a-z_]+)\.(u_[a-z_]+)?} $name -> top sub]} {
    return [expr {$sub ne "" && $top eq "u_datapath" ? "$top.$sub" : $top}]
  }
  return "(top level)"
}

# clock leaves: nets that drive a flop's clock pin
# diameter is the largest Manhattan distance between two sinks, reach the largest from the driver
set leaves [open $out/clock_leaves.tsv w]
puts $leaves "net\tdriver\tsinks\tdiameter_um\treach_um\tx_um\ty_um\tgated"
set spread_bins [dict create]
set leaf_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set sinks {}
  set driver {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks [lrange [$iterm getAvgXY] 1 2]
    }
  }
  if {![llength $sinks] || $driver eq ""} continue
  lassign [lrange [$driver getAvgXY] 1 2] dx dy
  set diameter 0
  set reach 0
  foreach a $sinks {
    lassign $a ax ay
    set reach [expr {max($reach, abs($ax - $dx) + abs($ay - $dy))}]
    foreach b $sinks {
      lassign $b bx by
      set diameter [expr {max($diameter, abs($ax - $bx) + abs($ay - $by))}]
    }
  }
  # gated when the tree above reaches a clock gate before the root
  set gated 0
  set current $driver
  for {set depth 0} {$depth < 30} {incr depth} {
    set inst [$current getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { set gated 1; break }
    set input [$inst findITerm A]
    if {$input eq "NULL"} break
    set up [$input getNet]
    if {$up eq "NULL"} break
    set next {}
    foreach iterm [$up getITerms] {
      if {[$iterm isOutputSignal]} { set next $iterm }
    }
    if {$next eq ""} break
    set current $next
  }
  puts $leaves [format "%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%d" [$net getName] \
    [[[$driver getInst] getMaster] getName] [llength $sinks] [um $diameter] [um $reach] [um $dx] [um $dy] $gated]
  set bin [expr {min(int([um $diameter] / 10) * 10, 60)}]
  dict incr spread_bins "$gated $bin"
  incr leaf_count
}
close $leaves
puts "clock leaves: $leaf_count (diameter of the sinks, in 10 um bins; 60 means 60 or more)"
foreach gated {0 1} {
  set line [expr {$gated ? "  gated  " : "  ungated"}]
  foreach bin {0 10 20 30 40 50 60} {
    set count [expr {[dict exists $spread_bins "$gated $bin"] ? [dict get $spread_bins "$gated $bin"] : 0}]
    append line [format "  %2d+: %5d" $bin $count]
  }
  puts $line
}

# delay cells that hold repair added, and how many of them feed a scan data input through delay cells only
set hold_count 0
set hold_area 0.0
set on_scan 0
set by_master [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match HB* [$master getName]]} continue
  incr hold_count
  set hold_area [expr {$hold_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  dict incr by_master [$master getName]
  set current $inst
  set scan 0
  for {set depth 0} {$depth < 20 && !$scan} {incr depth} {
    set net [[$current findITerm Y] getNet]
    if {$net eq "NULL"} break
    set next {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} { set scan 1 }
      if {[string match HB* [[[$iterm getInst] getMaster] getName]]} { set next [$iterm getInst] }
    }
    if {$next eq ""} break
    set current $next
  }
  incr on_scan $scan
}
puts [format "delay cells: %d, %.1f um2, %d of them on the way to a scan data input" $hold_count $hold_area $on_scan]
dict for {master count} $by_master {
  puts "  $master $count"
}

# cell area and pins in 10 um bins of the core, macros and their halos left out of the free area
set core [$block getCoreArea]
set bin_size [expr {10 * $dbu}]
set columns [expr {int(ceil(double([$core dx]) / $bin_size))}]
set rows [expr {int(ceil(double([$core dy]) / $bin_size))}]
set cell_area [dict create]
set pin_count [dict create]
set blocked [dict create]
proc add_box {name box value_per_area} {
  global core bin_size columns rows
  upvar #0 $name table
  set x0 [expr {max(0, int(([$box xMin] - [$core xMin]) / $bin_size))}]
  set x1 [expr {min($columns - 1, int(([$box xMax] - 1 - [$core xMin]) / $bin_size))}]
  set y0 [expr {max(0, int(([$box yMin] - [$core yMin]) / $bin_size))}]
  set y1 [expr {min($rows - 1, int(([$box yMax] - 1 - [$core yMin]) / $bin_size))}]
  for {set i $x0} {$i <= $x1} {incr i} {
    for {set j $y0} {$j <= $y1} {incr j} {
      set left [expr {max([$box xMin], [$core xMin] + $i * $bin_size)}]
      set right [expr {min([$box xMax], [$core xMin] + ($i + 1) * $bin_size)}]
      set bottom [expr {max([$box yMin], [$core yMin] + $j * $bin_size)}]
      set top [expr {min([$box yMax], [$core yMin] + ($j + 1) * $bin_size)}]
      if {$right > $left && $top > $bottom} {
        dict incr table "$i $j" [expr {wide(double($right - $left) * ($top - $bottom) * $value_per_area)}]
      }
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set halo [expr {$dbu * 1}]
    set grown [odb::Rect]
    $grown init [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    add_box blocked $grown 1
    continue
  }
  if {[string match FILL* [$master getName]]} continue
  add_box cell_area $box 1
  set x [expr {int(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / int($bin_size)}]
  set y [expr {int(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / int($bin_size)}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { dict incr pin_count "$x $y" }
  }
}
set full_bins 0
set over 0
set densest 0.0
set densest_pins 0
set most_pins 0
set bins [open $out/density_bins.tsv w]
puts $bins "x_um\ty_um\tcell_share\tpins"
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    set free [expr {double($bin_size) * $bin_size - ([dict exists $blocked "$i $j"] ? [dict get $blocked "$i $j"] : 0)}]
    if {$free < 0.5 * $bin_size * $bin_size} continue
    incr full_bins
    set share [expr {([dict exists $cell_area "$i $j"] ? [dict get $cell_area "$i $j"] : 0) / $free}]
    set pins [expr {[dict exists $pin_count "$i $j"] ? [dict get $pin_count "$i $j"] : 0}]
    puts $bins [format "%.0f\t%.0f\t%.3f\t%d" [expr {$i * 10.0}] [expr {$j * 10.0}] $share $pins]
    if {$share > 0.6} { incr over }
    if {$share > $densest} { set densest $share; set densest_pins $pins }
    set most_pins [expr {max($most_pins, $pins)}]
  }
}
close $bins
puts [format "density: %d of %d bins of 10 um over 60%% cell area, densest %.0f%% with %d pins, most pins in a bin %d" \
  $over $full_bins [expr {100 * $densest}] $densest_pins $most_pins]

# nets of the pins in a slew report
if {[info exists ::env(SLEW_REPORT)]} {
  set pins {}
  set stream [open $::env(SLEW_REPORT)]
  while {[gets $stream line] >= 0} {
    if {[regexp {^(\S+)/(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> inst pin slew]} {
      if {[lsearch -exact $pins "$inst $pin $slew"] < 0} { lappend pins [list $inst $pin $slew] }
    }
  }
  close $stream
  set report [open $out/slew_nets.tsv w]
  puts $report "pin\tslew_ns\tnet\tdriver\tfanout\thpwl_um\tx_um\ty_um\tunit"
  set nets [dict create]
  foreach entry $pins {
    lassign $entry inst_name pin slew
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      # the database keeps the brackets of a flattened name escaped
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} { error "slew report names $inst_name, which is not in $db_file" }
    set net [[$inst findITerm $pin] getNet]
    set driver "(port)"
    set fanout 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver "[[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]"
      } else {
        incr fanout
      }
    }
    set box [$net getTermBBox]
    set hpwl [expr {[um [$box dx]] + [um [$box dy]]}]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    puts $report [format "%s/%s\t%s\t%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%s" $inst_name $pin $slew [$net getName] $driver \
      $fanout $hpwl $x $y [unit_of [lindex $driver 0]]]
    dict set nets [$net getName] 1
  }
  close $report
  puts "slew: [llength $pins] pins on [dict size $nets] nets, listed in $out/slew_nets.tsv"
}
