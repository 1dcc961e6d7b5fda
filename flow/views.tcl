source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/util.tcl
source [file dirname [info script]]/backend_settings.tcl
set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set out $::env(OUTPUT_DIR)
set cell vault_ctrl
set model $out/[expr {$mode eq "func" ? "${cell}_$corner" : "${cell}_${mode}_$corner"}].lib
file mkdir $out

# one corner and one mode per session
# With several corners loaded, the fast view got the slow clock-to-output and hid hold misses at the top.
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : $threads}]
read_db $::env(INPUT)
read_libraries $corner
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set ::clock_tree_built 1

proc ps {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

# constraints, with their derates and latency-free bounds noted
# The model carries both itself (see below), so what the constraints give is taken as they are read.
set derates {}
set unlatched {}
proc note_derate {command operation} {
  set flags [lrange $command 1 end-1]
  set objects {}
  if {![string is double -strict [lindex $command end]]} {
    set flags [lrange $command 1 end-2]
    set objects [lindex $command end]
  }
  set factor [lindex $command [expr {[llength $flags] + 1}]]
  set side [expr {"-early" in $flags ? "early" : "late"}]
  set kinds [lmap flag $flags {
    if {$flag in {-early -late}} continue
    if {$flag ni {-cell_delay -net_delay}} {
      error "views: set_timing_derate $flag is not carried into the model"
    }
    string range $flag 1 end
  }]
  if {$kinds eq {}} {
    set kinds [expr {$objects eq {} ? {cell_delay net_delay} : {cell_delay}}]
  }
  set cells {}
  foreach object $objects {
    if {[sta::object_type $object] ne "LibertyCell"} {
      error "views: a derate on [sta::object_type $object] objects is not carried into the model"
    }
    lappend cells [$object name]
  }
  if {$cells eq {}} {
    set cells *
  }
  foreach kind $kinds {
    foreach name $cells {
      dict set ::derates $kind $name $side $factor
    }
  }
}
proc note_bound {command operation} {
  set from [lsearch -exact $command -from]
  if {"-ignore_clock_latency" ni $command || $from < 0} return
  foreach object [lindex $command $from+1] {
    if {[sta::object_type $object] eq "Port"} {
      lappend ::unlatched [get_full_name $object]
    }
  }
}
trace add execution ::sta::set_timing_derate enter note_derate
trace add execution ::sta::set_max_delay enter note_bound
read_sdc $::env(SDC)
trace remove execution ::sta::set_timing_derate enter note_derate
trace remove execution ::sta::set_max_delay enter note_bound

# parasitics, extracted in the functional session and read back in the others
if {[info exists ::env(SPEF)]} {
  set spef $::env(SPEF)
  read_spef $spef
} else {
  # the technology LEF gives cuts no resistance
  dict for {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef $out/vault_ctrl_$corner.spef
  write_spef $spef
  read_spef $spef
}

# derates as annotated delays
# write_timing_model takes the derates out of the constraints while it builds the model, so each arc's
# delay is annotated with its derated value instead and the derates are removed. Checks keep their library
# values, as they do under the constraints' derates.
proc derate_factor {kind name side} {
  foreach key [list $name *] {
    if {[dict exists $::derates $kind $key $side]} {
      return [dict get $::derates $kind $key $side]
    }
  }
  return 1.0
}

# The generator times the outputs without their loads and builds the loads into the output arcs itself, so
# the driver of a port and its wire to the port keep their library delays; with the driver annotated, a test
# block's output arc came out 40 ps late. What the derates add to both goes onto the wire into the driver,
# by the edge there.
proc port_drivers {scene} {
  set drivers {edges {} inputs {}}
  set wire_late [expr {[derate_factor net_delay "" late] - 1}]
  set wire_early [expr {[derate_factor net_delay "" early] - 1}]
  foreach port [get_ports *] {
    foreach vertex [[sta::get_port_pin $port] vertices] {
      set wires [$vertex in_edge_iterator]
      while {[$wires has_next]} {
        set wire [$wires next]
        if {[$wire role] ne "wire"} continue
        dict set drivers edges $wire {}
        set tail {}
        foreach arc [$wire timing_arcs] {
          dict set tail [$arc to_edge_name] [list [expr {$wire_late * [$wire arc_delay $arc $scene max]}] \
            [expr {$wire_early * [$wire arc_delay $arc $scene min]}]]
        }
        set pin [$wire from_pin]
        set name [[[$pin instance] liberty_cell] name]
        set late [expr {[derate_factor cell_delay $name late] - 1}]
        set early [expr {[derate_factor cell_delay $name early] - 1}]
        foreach driver [$pin vertices] {
          set edges [$driver in_edge_iterator]
          while {[$edges has_next]} {
            set edge [$edges next]
            if {[sta::timing_role_is_check [$edge role]]} continue
            dict set drivers edges $edge {}
            foreach arc [$edge timing_arcs] {
              lassign [dict get $tail [$arc to_edge_name]] more less
              set more [expr {$more + $late * [$edge arc_delay $arc $scene max]}]
              set less [expr {$less + $early * [$edge arc_delay $arc $scene min]}]
              set key [list [$edge from_pin] [$arc from_edge_name]]
              if {[dict exists $drivers inputs $key]} {
                lassign [dict get $drivers inputs $key] most least
                set more [expr {max($more, $most)}]
                set less [expr {min($less, $least)}]
              }
              dict set drivers inputs $key [list $more $less]
            }
          }
          $edges finish
        }
      }
      $wires finish
    }
  }
  return $drivers
}

proc annotate_derates {} {
  set scene [sta::cmd_scene]
  sta::find_delays
  set drivers [port_drivers $scene]
  set pins [get_pins -hierarchical *]
  foreach port [get_ports *] {
    lappend pins [sta::get_port_pin $port]
  }
  set arcs 0
  foreach pin $pins {
    set name [expr {[$pin is_top_level_port] ? "" : [[[$pin instance] liberty_cell] name]}]
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        set role [$edge role]
        if {[sta::timing_role_is_check $role] || [dict exists $drivers edges $edge]} continue
        set kind [expr {$role eq "wire" ? "net_delay" : "cell_delay"}]
        set late [derate_factor $kind $name late]
        set early [derate_factor $kind $name early]
        foreach arc [$edge timing_arcs] {
          set more 0
          set less 0
          set key [list [$edge to_pin] [$arc to_edge_name]]
          if {$role eq "wire" && [dict exists $drivers inputs $key]} {
            lassign [dict get $drivers inputs $key] more less
          }
          set max [$edge arc_delay $arc $scene max]
          set min [$edge arc_delay $arc $scene min]
          sta::set_arc_delay $edge $arc $scene max [expr {$max * $late + $more}]
          sta::set_arc_delay $edge $arc $scene min [expr {$min * $early + $less}]
          incr arcs
        }
      }
      $edges finish
    }
  }
  return $arcs
}

set setup_derated [ps [sta::worst_slack_cmd max]]
set hold_derated [ps [sta::worst_slack_cmd min]]
set arcs [annotate_derates]
unset_timing_derate
set setup_annotated [ps [sta::worst_slack_cmd max]]
set hold_annotated [ps [sta::worst_slack_cmd min]]
puts "derates annotated on $arcs arcs: worst setup $setup_derated ps derated, $setup_annotated ps annotated;\
  worst hold $hold_derated ps derated, $hold_annotated ps annotated"
if {abs($setup_annotated - $setup_derated) > 0.01 || abs($hold_annotated - $hold_derated) > 0.01} {
  error "views: the annotated delays do not time as the derated ones"
}

# reset bounds
# The generator turns a bound that ignores clock latency into a setup arc less the capture clock's latency,
# which an integrator timing the same bound at the top would read as that much slack too many. The arc is
# given the data delay and library setup of the block's own check instead.
proc bound_arcs {port} {
  set arcs {}
  foreach {edge flag} {rise -rise_from fall -fall_from} {
    foreach end [find_timing_paths $flag [get_ports $port] -path_delay max -group_path_count 1] {
      if {![$end is_path_delay] || [$end target_clk] eq "NULL"} continue
      set clock [get_full_name [lindex [[$end target_clk] sources] 0]]
      set start [[$end path] start_path]
      set arc [ps [expr {[$end data_arrival_time] - [$start arrival] + [$end margin]}]]
      set key [list $port $clock setup_rising ${edge}_constraint]
      if {![dict exists $arcs $key] || $arc > [dict get $arcs $key]} {
        dict set arcs $key $arc
      }
    }
  }
  return $arcs
}

set bounds {}
foreach port [lsort -unique $unlatched] {
  set bounds [dict merge $bounds [bound_arcs $port]]
}

# earliest and latest arrival at each output
# write_timing_model builds each clock-to-output arc from the latest arrival alone, so the early model takes the
# earliest from the block as it is timed here, by clock edge and output edge as the Liberty's tables are keyed.
proc output_arrivals {} {
  set arrivals {}
  foreach clock [all_clocks] {
    set sources [$clock sources]
    if {$sources eq {}} continue
    set source [get_full_name [lindex $sources 0]]
    lassign [$clock waveform] rise fall
    foreach port [all_outputs] {
      set name [get_full_name $port]
      foreach {from timing edge} [list -rise_from rising_edge $rise -fall_from falling_edge $fall] {
        foreach {to table} {-rise_to cell_rise -fall_to cell_fall} {
          foreach side {min max} {
            set arrival {}
            foreach end [find_timing_paths $from $clock $to $port -path_delay $side -group_path_count 1] {
              set time [ps [expr {[$end data_arrival_time] - $edge}]]
              if {$arrival eq {} || ($side eq "min" ? $time < $arrival : $time > $arrival)} {
                set arrival $time
              }
            }
            if {$arrival ne {}} {
              dict set arrivals [list $name $source $timing $table] $side $arrival
            }
          }
        }
      }
    }
  }
  return $arrivals
}

# port loads in fF, as the constraints set them
proc port_loads {} {
  set loads {}
  foreach port [all_outputs] {
    set farads [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]
    dict set loads [get_full_name $port] [expr {$farads * 1e15}]
  }
  return $loads
}

set arrivals [output_arrivals]
set loads [port_loads]
puts "earliest and latest arrivals of [dict size $arrivals] clock-to-output tables taken from the block"

# model
# The parasitics are read again first. The generator takes the loads off the outputs while it times, but once
# the session had timed anything, the drivers kept the loads in their reduced parasitics and every output arc
# came out 15 to 60 ps late at SS; the annotations stay.
read_spef $spef
write_timing_model -library_name ${cell}_[expr {$mode eq "func" ? $corner : "${mode}_$corner"}] -cell_name $cell \
  $model.generated

# the generator's Liberty mended
# write_timing_model leaves the semicolon off the cell's area and makes the supply pins ordinary inputs; both
# are mended with the reset bounds above, and the library's comment says so. Tables are keyed by pin,
# related pin, timing type and table.
proc mend_liberty {generated mended bounds supplies} {
  set file [open $generated]
  set lines [split [string trimright [read $file] "\n"] "\n"]
  close $file
  set result {}
  set pin ""
  set skip 0
  set timing ""
  set related ""
  set table ""
  set replaced 0
  foreach line $lines {
    if {$skip} {
      if {[regexp {^    \}$} $line]} {
        set skip 0
      }
      continue
    }
    if {[regexp {^  comment\s*:} $line]} {
      lappend result {  comment                        : "write_timing_model with derated delays; reset bounds, supply pins and a semicolon mended by the views flow";}
      continue
    }
    if {[regexp {^  nom_voltage\s*:\s*([0-9.]+)} $line -> voltage]} {
      lappend result $line
      dict for {name use} $supplies {
        lappend result "  voltage_map ($name, [expr {$use eq "POWER" ? $voltage : 0}]);"
      }
      continue
    }
    if {[regexp {^    (\w+)\("([^"]+)"\) \{$} $line -> kind pin]} {
      if {$kind eq "pin" && [dict exists $supplies $pin]} {
        set type [expr {[dict get $supplies $pin] eq "POWER" ? "primary_power" : "primary_ground"}]
        lappend result "    pg_pin($pin) \{" "      voltage_name : $pin;" "      pg_type : $type;" "    \}"
        set skip 1
        continue
      }
    }
    if {[regexp {^      timing\(\) \{$} $line]} {
      set timing ""
      set related ""
    }
    regexp {^        related_pin : "([^"]+)";$} $line -> related
    regexp {^        timing_type : (\w+);$} $line -> timing
    regexp {^        (\w+)\(\w+\) \{$} $line -> table
    set key [list $pin $related $timing $table]
    if {[regexp {^          values\("[-0-9.]+"\);$} $line] && [dict exists $bounds $key]} {
      set line [format {          values("%.5f");} [dict get $bounds $key]]
      incr replaced
    }
    if {[regexp {^\s*\w+\s*:\s*[^;{}]*[^;{}\s]\s*$} $line]} {
      set line "[string trimright $line];"
    }
    lappend result $line
  }
  set file [open $mended.new w]
  puts $file [join $result "\n"]
  close $file
  file rename -force $mended.new $mended
  return $replaced
}

set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    dict set supplies [$bterm getName] [$bterm getSigType]
  }
}
set replaced [mend_liberty $model.generated $model $bounds $supplies]
if {$replaced != [dict size $bounds]} {
  error "views: $replaced of [dict size $bounds] reset bound tables found in the generator's Liberty"
}
file delete $model.generated
puts "model $model written, $replaced reset bound tables and [dict size $supplies] supply pins mended"

# early model
# Each clock-to-output delay table of the model is moved by one offset, which puts it on the block's earliest
# arrival at the port's load; at the top OpenSTA loads the pin with the model's pin capacitance and the load
# on the net, so the load here is the constraints' load plus that capacitance. An offset that would make the
# table later than the model's own is not applied, so hold at the top is never read from a later arc.
proc interpolate {indices values load} {
  set last [expr {[llength $indices] - 1}]
  if {$last == 0} {
    return [lindex $values 0]
  }
  set low 0
  while {$low < $last - 1 && $load > [lindex $indices $low+1]} {
    incr low
  }
  lassign [lrange $indices $low $low+1] x0 x1
  lassign [lrange $values $low $low+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc write_early_liberty {model early arrivals loads} {
  set file [open $model]
  set lines [split [string trimright [read $file] "\n"] "\n"]
  close $file
  set result {}
  set pin ""
  set capacitance 0
  set timing ""
  set related ""
  set table ""
  set indices {}
  set moved 0
  set kept {}
  set missing {}
  set offsets {}
  set late_errors {}
  foreach line $lines {
    if {[regexp {^library \((\S+)\) \{$} $line -> name]} {
      set line "library (${name}_early) \{"
    }
    if {[regexp {^  comment\s*:} $line]} {
      set line {  comment                        : "write_timing_model with derated delays; reset bounds, supply pins and a semicolon mended, and clock-to-output delays moved to the earliest arrival, by the views flow";}
    }
    if {[regexp {^  capacitive_load_unit\s*\((.*)\);$} $line -> unit] && [string map {" " ""} $unit] ne "1,fF"} {
      error "views: the model's capacitive_load_unit is $unit, not 1 fF"
    }
    if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> pin]} {
      set capacitance 0
    }
    regexp {^      capacitance : ([-0-9.]+);$} $line -> capacitance
    if {[regexp {^      timing\(\) \{$} $line]} {
      set timing ""
      set related ""
    }
    regexp {^        related_pin : "([^"]+)";$} $line -> related
    regexp {^        timing_type : (\w+);$} $line -> timing
    if {[regexp {^        (\w+)\(\w+\) \{$} $line -> table]} {
      set indices {}
    }
    if {[regexp {^          index_1\("([^"]+)"\);$} $line -> text]} {
      set indices [split [string map {" " ""} $text] ,]
    }
    if {[regexp {^          values\("([^"]+)"\);$} $line -> text] && $timing in {rising_edge falling_edge}
        && $table in {cell_rise cell_fall}} {
      set key [list $pin $related $timing $table]
      set values [split [string map {" " ""} $text] ,]
      if {![dict exists $arrivals $key min]} {
        lappend missing "$pin $table"
      } else {
        set load [expr {$capacitance + ([dict exists $loads $pin] ? [dict get $loads $pin] : 0)}]
        set late [interpolate $indices $values $load]
        set offset [expr {[dict get $arrivals $key min] - $late}]
        if {[dict exists $arrivals $key max]} {
          lappend late_errors [expr {$late - [dict get $arrivals $key max]}]
        }
        if {$offset > 0} {
          lappend kept "$pin $table"
          set offset 0
        }
        lappend offsets $offset
        set line [format {          values("%s");} [join [lmap value $values {format %.5f [expr {$value + $offset}]}] ,]]
        incr moved
      }
    }
    lappend result $line
  }
  if {$missing ne {}} {
    error "views: no earliest arrival in the block for [llength $missing] clock-to-output tables of $model, the\
      first [lrange $missing 0 3]"
  }
  set file [open $early.new w]
  puts $file [join $result "\n"]
  close $file
  file rename -force $early.new $early
  return [list $moved $kept $offsets $late_errors]
}

set early [file rootname $model]_early.lib
lassign [write_early_liberty $model $early $arrivals $loads] moved kept offsets late_errors
if {$moved == 0} {
  error "views: no clock-to-output table found in $model"
}
set offsets [lsort -real $offsets]
set late_errors [lsort -real $late_errors]
puts "early model $early written, $moved clock-to-output tables moved by [format %.1f [lindex $offsets 0]] to\
  [format %.1f [lindex $offsets end]] ps, [llength $kept] of them kept at the late table[expr {$kept eq {} ? "" : " ([lrange $kept 0 3])"}];\
  the late tables at the port loads lie [format %.1f [lindex $late_errors 0]] to [format %.1f [lindex $late_errors end]] ps\
  from the block's latest arrival"

# corner-free views, written once
if {$corner eq "TT" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $out/vault_ctrl.lef
  write_verilog $out/vault_ctrl.v
}
