# threshold voltage swaps, which keep a routed cell's footprint, pins and wires
# The kit's cells come in three threshold voltages with one footprint: SL is the fastest, then L, then R.
# The swaps are made on the database (swapMaster), which the timer follows, without the incremental
# global route: with it, the swapped cells' nets lost their wires at its end (run 19), and a route
# would then be needed.

proc vt_slower {master} {
  if {[regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} slower]} {
    return $slower
  }
  if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} slower]} {
    return $slower
  }
  return ""
}

proc vt_faster {master} {
  if {[regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} faster]} {
    return $faster
  }
  if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} faster]} {
    return $faster
  }
  return ""
}

# the standard cells that drive a path's points, with the delay of each (from the arrival before it)
# Register file pins are skipped: the timer stops on properties of some of their pins.
proc path_drivers {path_end} {
  set drivers {}
  set last ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {![get_property $pin is_port]} {
      set inst [get_cells -of_objects $pin]
      set master [get_property $inst ref_name]
      if {![string match fakeregfile* $master] && [get_property $pin direction] eq "output"} {
        # the launching register's output is the first point, whose delay is not known here
        lappend drivers [list $inst $pin $master [expr {$last eq "" ? 0 : $arrival - $last}]]
      }
    }
    set last $arrival
  }
  return $drivers
}

proc swap_to {inst master} {
  set db_inst [sta::sta_to_db_inst $inst]
  $db_inst swapMaster [[ord::get_db] findMaster $master]
}

# Each round takes the worst path of every endpoint whose hold slack at either corner is under the
# margin and swaps, on each, the driving cell with the most setup slack at its output, if that slack
# is over setup_guard, to the next slower threshold voltage. Returns the number of swaps.
proc hold_by_vt_swap {margin setup_guard max_rounds} {
  set swaps 0
  for {set round 1} {$round <= $max_rounds} {incr round} {
    set worst [expr {min([sta::worst_slack -min -corner fast], [sta::worst_slack -min -corner slow])}]
    if {$worst >= $margin} break
    # the drivers of every path first: a slack query between two path ends frees the paths (signal 11)
    set paths {}
    foreach corner {fast slow} {
      foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 2000 \
          -endpoint_path_count 1 -slack_max $margin] {
        lappend paths [path_drivers $path_end]
      }
    }
    set chosen [dict create]
    foreach drivers $paths {
      set best ""
      set best_slack $setup_guard
      foreach driver $drivers {
        lassign $driver inst pin master delay
        if {[vt_slower $master] eq ""} continue
        set setup_slack [get_property $pin slack_max]
        if {$setup_slack > $best_slack} {
          set best [get_full_name $inst]
          set best_slack $setup_slack
        }
      }
      if {$best ne ""} {
        dict set chosen $best 1
      }
    }
    if {![dict size $chosen]} break
    foreach name [dict keys $chosen] {
      set inst [get_cells $name]
      swap_to $inst [vt_slower [get_property $inst ref_name]]
      incr swaps
    }
    puts [format "hold swaps, round %d: %d cells; hold worst %.1f ps (fast), %.1f ps (slow); setup worst %.1f ps (slow)" \
      $round [dict size $chosen] [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow] \
      [sta::worst_slack -max -corner slow]]
  }
  return $swaps
}

# Each round takes the worst path of every endpoint whose setup slack at the slow corner is under the
# margin and swaps, on each, the slowest driving cell that is not yet the fastest threshold voltage and
# whose hold slack at its output is over hold_guard at both corners. Returns the number of swaps.
proc setup_by_vt_swap {margin hold_guard max_rounds} {
  set swaps 0
  for {set round 1} {$round <= $max_rounds} {incr round} {
    if {[sta::worst_slack -max -corner slow] >= $margin} break
    set paths {}
    foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 2000 \
        -endpoint_path_count 1 -slack_max $margin] {
      lappend paths [path_drivers $path_end]
    }
    set chosen [dict create]
    foreach drivers $paths {
      set best ""
      set best_delay 0
      foreach driver $drivers {
        lassign $driver inst pin master delay
        if {[vt_faster $master] eq "" || [get_property $pin slack_min] < $hold_guard} continue
        if {$delay > $best_delay} {
          set best [get_full_name $inst]
          set best_delay $delay
        }
      }
      if {$best ne ""} {
        dict set chosen $best 1
      }
    }
    if {![dict size $chosen]} break
    foreach name [dict keys $chosen] {
      set inst [get_cells $name]
      swap_to $inst [vt_faster [get_property $inst ref_name]]
      incr swaps
    }
    puts [format "setup swaps, round %d: %d cells; setup worst %.1f ps (slow); hold worst %.1f ps (fast), %.1f ps (slow)" \
      $round [dict size $chosen] [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast] \
      [sta::worst_slack -min -corner slow]]
  }
  return $swaps
}
