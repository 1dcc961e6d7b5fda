set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/settings.tcl
source $flow_dir/util.tcl
source $flow_dir/backend_settings.tcl

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner $::env(CORNER)
if {$corner ni {SS TT FF}} {
  error "CORNER must be SS, TT or FF, not $corner"
}
set parasitics [env_or PARASITICS extracted]
if {$parasitics ni {extracted placement}} {
  error "PARASITICS must be extracted or placement, not $parasitics"
}
set slvt_limit_pct [env_or SLVT_LIMIT_PCT 32]
set insertion_limit_pct [env_or INSERTION_LIMIT_PCT 40]
set output [open $::env(OUTPUT) w]
set failures 0

proc figure {key value} {
  puts $::output "$key=$value"
  puts "$key=$value"
}

proc judge {passed text} {
  if {$passed} {
    puts "pass $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}

# database and corner
set_thread_count [env_or THREADS 3]
read_db $::env(DB)
read_libraries $corner
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_constraints $::env(SDC)
figure corner $corner
figure parasitics $parasitics

# parasitics
if {$parasitics eq "extracted"} {
  # extraction reaches the timer only through a SPEF
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef [file rootname $::env(OUTPUT)].spef
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# every driver with a load annotated
# An unrouted net would otherwise be timed without wires, which makes the clock look early. Drivers without a load
# (unused register file outputs, spare cells) get no parasitics and are left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] "\n"]
set block [ord::get_db_block]
set listed {}
set unannotated {}
set unloaded 0
set inside 0
foreach line $annotation {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> listed]} {
    set inside 1
    continue
  }
  if {[string match Found* $line]} {
    set inside 0
  }
  set name [string trim $line]
  if {!$inside || $name eq ""} continue
  set slash [string last / $name]
  if {$slash < 0} {
    set port [$block findBTerm $name]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  } else {
    set inst [$block findInst [string range $name 0 $slash-1]]
    if {$inst eq "NULL"} {
      error "unannotated driver $name is not in the database"
    }
    set net [[$inst findITerm [string range $name $slash+1 end]] getNet]
  }
  set loads 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set pin [$iterm getMTerm]
      if {[$pin getIoType] eq "INPUT" && [$pin getSigType] ni {POWER GROUND}} {
        incr loads
      }
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] ne "INPUT"} {
        incr loads
      }
    }
  }
  if {$loads} {
    lappend unannotated $name
  } else {
    incr unloaded
  }
}
if {$listed eq ""} {
  error "no count of unannotated drivers in the annotation report"
}
if {[llength $unannotated] + $unloaded != $listed} {
  error "read [expr {[llength $unannotated] + $unloaded}] of $listed unannotated drivers"
}
figure unannotated_drivers [llength $unannotated]
set text "every driver with a load has parasitics ([llength $unannotated] without, $unloaded drivers without load left out)"
if {[llength $unannotated]} {
  append text ", such as [lrange $unannotated 0 2]"
}
judge [expr {![llength $unannotated]}] $text

# cells by class
# Fill and decap (LEF class CORE SPACER), tap and end cells and antenna cells carry no logic, so they are left
# out of the cell count and of the SLVT share. Tie cells count as logic.
set count [dict create logic 0 slvt 0 lvt 0 rvt 0 other_vt 0 tap 0 fill 0 macro 0]
set area [dict create logic 0.0 tap 0.0 fill 0.0 macro 0.0]
set macro_boxes {}
set halo [dbu $macro_halo]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set type [$master getType]
  if {[$master isBlock]} {
    set class macro
    set box [$inst getBBox]
    lappend macro_boxes [list \
      [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
      [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]]
  } elseif {$type eq "CORE_SPACER"} {
    set class fill
  } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type] || $type eq "CORE_ANTENNACELL"} {
    set class tap
  } else {
    set class logic
    switch -glob [$master getName] {
      *_ASAP7_75t_SL {dict incr count slvt}
      *_ASAP7_75t_L {dict incr count lvt}
      *_ASAP7_75t_R {dict incr count rvt}
      default {dict incr count other_vt}
    }
  }
  dict incr count $class
  dict set area $class [expr {[dict get $area $class] + $cell_area}]
}
foreach class {logic slvt lvt rvt other_vt tap fill macro} {
  figure cells.$class [dict get $count $class]
}

# SLVT share
set logic_cells [dict get $count logic]
if {$logic_cells == 0} {
  error "no logic cells in $::env(DB)"
}
set slvt_pct [expr {100.0 * [dict get $count slvt] / $logic_cells}]
figure slvt_pct [format %.2f $slvt_pct]
judge [expr {$slvt_pct <= $slvt_limit_pct}] [format "SLVT share %.2f%% of %d logic cells, at most %s%%" $slvt_pct $logic_cells $slvt_limit_pct]

# area of the macros with their halos, overlaps counted once
proc union_area {boxes} {
  set xs {}
  foreach box $boxes {
    lappend xs [lindex $box 0] [lindex $box 2]
  }
  set xs [lsort -integer -unique $xs]
  set total 0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set left [lindex $xs $i]
    set right [lindex $xs [expr {$i + 1}]]
    set spans {}
    foreach box $boxes {
      if {[lindex $box 0] <= $left && [lindex $box 2] >= $right} {
        lappend spans [list [lindex $box 1] [lindex $box 3]]
      }
    }
    set covered 0
    set top {}
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {$top eq "" || $low > $top} {
        incr covered [expr {$high - $low}]
        set top $high
      } elseif {$high > $top} {
        incr covered [expr {$high - $top}]
        set top $high
      }
    }
    incr total [expr {($right - $left) * $covered}]
  }
  return $total
}

# utilization
set dbu_per_um [[ord::get_db_tech] getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu_per_um / $dbu_per_um}]
set blocked_area [expr {double([union_area $macro_boxes]) / $dbu_per_um / $dbu_per_um}]
set open_area [expr {$core_area - $blocked_area}]
figure core_area_um2 [format %.1f $core_area]
figure macro_area_um2 [format %.1f [dict get $area macro]]
figure macro_halo_area_um2 [format %.1f $blocked_area]
figure open_core_area_um2 [format %.1f $open_area]
foreach class {logic tap fill} {
  figure cell_area.${class}_um2 [format %.1f [dict get $area $class]]
}
if {$open_area <= 0} {
  error "no core area is left beside the macros"
}
dict with area {
  set utilization_pct [expr {100.0 * ($logic + $tap + $fill) / $open_area}]
  set no_fill_pct [expr {100.0 * ($logic + $tap) / $open_area}]
  set logic_pct [expr {100.0 * $logic / $open_area}]
  set floorplan_basis_pct [expr {100.0 * ($logic + $macro) / $core_area}]
}
figure utilization_pct [format %.2f $utilization_pct]
figure utilization_no_fill_pct [format %.2f $no_fill_pct]
figure utilization_logic_pct [format %.2f $logic_pct]
figure utilization_floorplan_basis_pct [format %.2f $floorplan_basis_pct]
judge [expr {$utilization_pct > 0 && $utilization_pct <= 100.0}] [format "utilization %.2f%%, %.2f%% without fill" $utilization_pct $no_fill_pct]

# registers of each clock
# The register files are clocked elements to the timer too. They are left out here and reported on their own.
set register_pin [dict create]
set clock_pins [dict create]
foreach clock {core_clk apb_clk} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set name [get_full_name $pin]
    dict set register_pin [string range $name 0 [string last / $name]-1] [list $clock $pin]
    lappend pins $pin
  }
  dict set clock_pins $clock $pins
}

# arrivals of the clock edge, late, at a set of clock pins
proc arrival_figures {prefix pins} {
  if {![llength $pins]} {
    error "$prefix: no clock pins"
  }
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "$prefix: no clock arrival at [get_full_name $pin] ($arrival)"
    }
    lappend arrivals $arrival
  }
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  figure $prefix.count [llength $arrivals]
  figure $prefix.earliest_ps [format %.1f $earliest]
  figure $prefix.mean_ps [format %.1f [expr {$sum / [llength $arrivals]}]]
  figure $prefix.insertion_ps [format %.1f $latest]
  figure $prefix.spread_ps [format %.1f [expr {$latest - $earliest}]]
  return $latest
}

dict for {clock pins} $clock_pins {
  arrival_figures $clock.registers $pins
}

# port registers
# A register counts for a group when its D is reached from one of the group's inputs, or its output reaches one of
# the group's outputs, through combinational logic only. The lists are those of the functional constraints.
set port_groups {
  switch_request {sw_req_valid sw_req_flit[*] sw_req_unlock_valid sw_req_unlock_flit[*] sw_req_ready sw_req_unlock_ready}
  switch_response {sw_rsp_credit sw_rsp_valid sw_rsp_flit[*]}
  phy_command {phy_cmd_code[*] phy_cmd_bank[*] phy_cmd_addr[*]}
  phy_write_data {phy_wr_valid phy_wr_data[*]}
  phy_read_data {phy_rd_valid phy_rd_data[*]}
  apb {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_prdata[*] apb_pready apb_pslverr}
}
set port_registers [dict create core_clk {} apb_clk {}]
dict for {group patterns} $port_groups {
  set ports [get_ports $patterns]
  if {[llength $ports] == 0} {
    error "group $group names no port"
  }
  set inputs {}
  set outputs {}
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  set reached {}
  if {[llength $inputs]} {
    lappend reached {*}[get_fanout -from $inputs -endpoints_only -flat]
  }
  if {[llength $outputs]} {
    lappend reached {*}[get_fanin -to $outputs -startpoints_only -flat]
  }
  set by_clock [dict create]
  set members [dict create]
  foreach pin $reached {
    set name [get_full_name $pin]
    set inst [string range $name 0 [string last / $name]-1]
    if {[dict exists $register_pin $inst] && ![dict exists $members $inst]} {
      lassign [dict get $register_pin $inst] clock clock_pin
      dict set members $inst $clock
      dict lappend by_clock $clock $clock_pin
    }
  }
  if {![dict size $members]} {
    error "group $group reaches no register"
  }
  dict for {clock pins} $by_clock {
    arrival_figures $clock.port.$group $pins
    dict set port_registers $clock [concat [dict get $port_registers $clock] $pins]
  }
}
set port_insertion {}
dict for {clock pins} $port_registers {
  set unique [dict create]
  foreach pin $pins {
    dict set unique [get_full_name $pin] $pin
  }
  set latest [arrival_figures $clock.ports [dict values $unique]]
  dict set port_insertion $clock $latest
}

# register file clock pins
set macro_pins {}
foreach cell [get_cells -filter "ref_name =~ fakeregfile*" *] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] in {wclk rclk}} {
      lappend macro_pins $pin
    }
  }
}
if {[llength $macro_pins] != 2 * [dict get $count macro]} {
  error "[llength $macro_pins] register file clock pins for [dict get $count macro] macros"
}
arrival_figures core_clk.register_files $macro_pins

# insertion delay bar, judged at the slow corner
set core_period [get_property [get_clocks core_clk] period]
set insertion_limit [expr {$insertion_limit_pct / 100.0 * $core_period}]
figure core_clk.period_ps [format %.1f $core_period]
figure core_clk.ports.insertion_limit_ps [format %.1f $insertion_limit]
if {$corner eq "SS"} {
  set latest [dict get $port_insertion core_clk]
  judge [expr {$latest <= $insertion_limit}] [format "core_clk insertion delay at the port registers %.1f ps, at most %.1f ps (%s%% of %.0f ps)" \
    $latest $insertion_limit $insertion_limit_pct $core_period]
}

close $output
if {$failures} {
  error "$failures physical targets missed at $corner"
}
puts "physical targets met at $corner"
