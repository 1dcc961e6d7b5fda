# Clock skew stage: threshold voltage swaps of clock tree cells on a routed database, for the setup
# endpoints that the timing change stage leaves under its margin and for the registers on port paths
# whose clock arrival is too far from the mean. A swap keeps the cell's footprint, pins and wires, so
# nothing is routed again (flow/vt_swap.tcl).
#
# The clock path of a register is the chain of cells from the clock port to its clock pin. For a setup
# endpoint, a cell on the capture register's clock path that the launch register does not share may go
# to the next slower threshold voltage (a later capture edge), and a cell on the launch path that the
# capture register does not share to the next faster one (an earlier launch edge). For a port register
# whose arrival is too far from the mean, a cell of its own clock path moves it toward the mean. Every
# candidate is tried on the whole design: it is kept only when the worst setup slack at the slow corner
# improves (or, for a port register, its distance from the mean falls), hold at both corners stays at
# the stage's margin or what it was before, with scan_en free so that the chain hops count, and no port
# register moves further from the mean than the bar less the stage's guard. The best candidate of each
# endpoint is kept, and the next worst endpoint is taken, until setup is at the margin or no candidate
# helps.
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
source [file dirname [info script]]/net_names.tcl
puts "[rename_nets_apart $block] nets renamed apart from their instances"
read_corner_spef $::env(SPEF)
source [file dirname [info script]]/vt_swap.tcl

# setup is moved up to the margin; hold is kept at its margin at both corners (or where it was, if
# under); port registers stay within the bar (5% of core_clk's period from the mean arrival of its
# registers, the specification's) less the guard
set skew_setup_margin 3
set skew_hold_margin 5
set port_skew_pct 5
set port_skew_guard 3
set skew_max_moves 40

report_corners "before"

# the clock path of a clock pin, from the leaf driver up, as database instances: buffers, inverters and
# clock gates, up to the clock port
proc clock_path {iterm} {
  set path {}
  if {$iterm eq "NULL"} {
    return $path
  }
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    lappend path $inst
    set next "NULL"
    foreach input {A CLK} {
      set pin [$inst findITerm $input]
      if {$pin ne "NULL"} {
        set next [$pin getNet]
        break
      }
    }
    set net $next
  }
  return $path
}

proc clock_iterm {inst} {
  if {$inst eq "NULL"} {
    return "NULL"
  }
  foreach name {CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

# register of a path end's point (launch: first point, capture: the end's pin)
proc register_of_pin {pin} {
  if {[get_property $pin is_port]} {
    return "NULL"
  }
  return [sta::sta_to_db_inst [get_cells -of_objects $pin]]
}
proc inst_name {inst} {
  return [expr {$inst eq "NULL" ? "a port" : [$inst getName]}]
}

# the port registers of core_clk: a register whose D is reached from one of the design's inputs, or
# whose output reaches one of its outputs, through combinational logic only (the scan ports count, as
# sign-off's clocks check counts them in the functional mode too)
set core_inputs {}
set core_outputs {}
foreach port [get_ports {sw_req_valid sw_req_flit[*] sw_req_unlock_valid sw_req_unlock_flit[*] sw_req_ready
    sw_req_unlock_ready sw_rsp_credit sw_rsp_valid sw_rsp_flit[*] phy_cmd_code[*] phy_cmd_bank[*] phy_cmd_addr[*]
    phy_wr_valid phy_wr_data[*] phy_rd_valid phy_rd_data[*] core_rst_n scan_in[*] scan_out[*]}] {
  if {[get_property $port direction] eq "input"} {
    lappend core_inputs $port
  } else {
    lappend core_outputs $port
  }
}
set reached {}
lappend reached {*}[get_fanout -from $core_inputs -endpoints_only -flat]
lappend reached {*}[get_fanin -to $core_outputs -startpoints_only -flat]
set port_clock_pins [dict create]
foreach pin $reached {
  set inst [register_of_pin $pin]
  if {$inst eq "NULL" || ![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
  set clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == CLK"]
  if {[llength $clock_pin] == 1} {
    dict set port_clock_pins $inst $clock_pin
  }
}
puts "core_clk port registers: [dict size $port_clock_pins]"

# every register's clock latency at each corner, and the mean over core_clk's registers
proc port_deviation {mean} {
  global port_clock_pins
  # the arrivals are read from the timer's paths, which a change of case analysis leaves out of date
  # until the next timing update
  sta::worst_slack_cmd max
  set worst 0
  set worst_name "NULL"
  set worst_signed 0
  dict for {name pin} $port_clock_pins {
    set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} continue
    set times [::clock_arrival::at_vertex $vertex $edge]
    if {![dict exists $times core_clk]} continue
    dict for {corner time} [dict get $times core_clk] {
      set off [expr {$time - [dict get $mean $corner]}]
      if {abs($off) > $worst} {
        set worst [expr {abs($off)}]
        set worst_signed $off
        set worst_name $name
      }
    }
  }
  return [list [expr {$worst * 1e12}] $worst_name [expr {$worst_signed * 1e12}]]
}

proc core_mean {} {
  lassign [::clock_arrival::measure core_clk] name pins means
  return $means
}

set core_period [expr {[get_property [get_clocks core_clk] period]}]
set port_bar [expr {$port_skew_pct / 100.0 * $core_period}]
set port_limit [expr {$port_bar - $port_skew_guard}]
set mean [core_mean]
lassign [port_deviation $mean] port_worst port_worst_name port_worst_signed
puts [format "core_clk port registers: furthest from the mean %.1f ps (%s, %+.1f ps); bar %.2f ps, stage limit %.2f ps" \
  $port_worst [inst_name $port_worst_name] $port_worst_signed $port_bar $port_limit]

# the registers whose clock pins the constraints take as the reference of the port budgets keep their
# clock path: a swap there would move every port budget
set reference_paths {}
foreach key [array names ::clock_arrival::chosen] {
  set pin $::clock_arrival::chosen($key)
  foreach inst [clock_path [clock_iterm [register_of_pin [sta::get_port_pin_error pin $pin]]]] {
    lappend reference_paths [$inst getName]
  }
  puts "port budget reference: $key"
}

# hold with scan_en free, for the chain hops; the trials are timed in functional mode
proc scan_hold_worst {} {
  unset_case_analysis [get_ports scan_en]
  set worst [hold_worst]
  set_case_analysis 0 [get_ports scan_en]
  return $worst
}
proc hold_worst {} {
  return [expr {min([sta::worst_slack -min -corner fast], [sta::worst_slack -min -corner slow])}]
}
proc setup_worst {} {
  return [expr {[sta::worst_slack -max -corner slow]}]
}

# one trial: the swap, the figures, and the swap undone unless kept
set moves {}
proc endpoint_slack {pin} {
  return [get_property $pin slack_max]
}
proc try_swap {inst master {endpoint ""}} {
  global mean
  set old [[$inst getMaster] getName]
  $inst swapMaster [[ord::get_db] findMaster $master]
  set figures [list [setup_worst] [hold_worst] {*}[port_deviation $mean]]
  if {$endpoint ne ""} {
    lappend figures [endpoint_slack $endpoint]
  }
  $inst swapMaster [[ord::get_db] findMaster $old]
  return $figures
}

proc keep_swap {inst master reason} {
  global moves mean listing scan_hold_floor
  set old [[$inst getMaster] getName]
  $inst swapMaster [[ord::get_db] findMaster $master]
  set scan_hold [scan_hold_worst]
  if {$scan_hold < $scan_hold_floor} {
    puts [format "  %s %s -> %s undone: hold with scan_en free %.1f ps" [$inst getName] $old $master $scan_hold]
    $inst swapMaster [[ord::get_db] findMaster $old]
    return 0
  }
  set mean [core_mean]
  lappend moves [list [$inst getName] $old $master $reason]
  puts $listing "[$inst getName]\tswapped\t$old\t$master\t$reason"
  flush $listing
  return 1
}

set listing [open $reports/clock_skew_changes.tsv w]
puts $listing "instance\tchange\tbefore\tafter\treason"

# registers on port paths first, toward the mean, where one is past the stage's limit
set setup0 [setup_worst]
set hold0 [hold_worst]
set scan_hold0 [scan_hold_worst]
set scan_hold_floor [expr {min($scan_hold0, $skew_hold_margin)}]
puts [format "hold with scan_en free: %.1f ps" $scan_hold0]
set hold_floor [expr {min($hold0, $skew_hold_margin)}]
set setup_floor [expr {min($setup0, $skew_setup_margin)}]
for {set round 1} {$round <= 10} {incr round} {
  lassign [port_deviation $mean] port_worst name signed
  if {$port_worst <= $port_limit} break
  set path [clock_path [clock_iterm $name]]
  set best ""
  set best_dev $port_worst
  foreach inst $path {
    if {[$inst getName] in $reference_paths} continue
    set master [[$inst getMaster] getName]
    set to [expr {$signed < 0 ? [vt_slower $master] : [vt_faster $master]}]
    if {$to eq ""} continue
    lassign [try_swap $inst $to] setup hold dev dev_name dev_signed
    puts [format "  port %s: %s %s -> %s: setup %.1f, hold %.1f, furthest %.1f ps (%s)" \
      [inst_name $name] [$inst getName] $master $to $setup $hold $dev [inst_name $dev_name]]
    if {$hold < $hold_floor || $setup < $setup_floor} continue
    if {$dev < $best_dev} {
      set best [list $inst $to]
      set best_dev $dev
    }
  }
  if {$best eq ""} {
    puts "port register [inst_name $name]: no swap on its clock path helps"
    break
  }
  if {![keep_swap {*}$best "port register [inst_name $name]"]} break
  puts [format "port round %d: kept %s; furthest %.1f ps; setup %.1f ps; hold %.1f ps" $round [[lindex $best 0] getName] \
    $best_dev [setup_worst] [hold_worst]]
}

# then setup, worst endpoint first: a swap is kept when its endpoint's slack improves most and the worst
# setup slack of the design does not fall
lassign [port_deviation $mean] port_worst
set port_ceiling [expr {max($port_worst, $port_limit)}]
set tried [dict create]
while {[llength $moves] < $skew_max_moves} {
  set setup [setup_worst]
  if {$setup >= $skew_setup_margin} break
  set hold_floor [expr {min([hold_worst], $skew_hold_margin)}]
  # the worst endpoint not yet given up
  set target ""
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 50 -endpoint_path_count 1 \
      -slack_max $skew_setup_margin] {
    set end_pin [get_property [lindex [get_property $path_end points] end] pin]
    set end_name [get_full_name $end_pin]
    if {![dict exists $tried $end_name]} {
      set points [get_property $path_end points]
      set launch [register_of_pin [get_property [lindex $points 0] pin]]
      set capture [register_of_pin $end_pin]
      set target [list $end_pin $end_name $launch $capture [get_property $path_end slack]]
      break
    }
  }
  if {$target eq ""} break
  lassign $target end_pin end_name launch capture slack
  dict set tried $end_name 1
  set launch_path [clock_path [clock_iterm $launch]]
  set capture_path [clock_path [clock_iterm $capture]]
  set launch_names [lmap inst $launch_path {$inst getName}]
  set capture_names [lmap inst $capture_path {$inst getName}]
  set candidates {}
  foreach inst $capture_path {
    if {[$inst getName] ni $launch_names} {
      lappend candidates [list $inst [vt_slower [[$inst getMaster] getName]]]
    }
  }
  foreach inst $launch_path {
    if {[$inst getName] ni $capture_names} {
      lappend candidates [list $inst [vt_faster [[$inst getMaster] getName]]]
    }
  }
  puts [format "endpoint %s from %s, slack %.1f ps: %d candidates" $end_name [inst_name $launch] $slack [llength $candidates]]
  set best ""
  set best_slack $slack
  foreach candidate $candidates {
    lassign $candidate inst to
    if {$to eq "" || [$inst getName] in $reference_paths} continue
    set master [[$inst getMaster] getName]
    lassign [try_swap $inst $to $end_pin] trial_setup trial_hold dev dev_name dev_signed trial_slack
    puts [format "  %s %s -> %s: endpoint %.1f, setup %.1f, hold %.1f, port furthest %.1f ps" [$inst getName] $master $to \
      $trial_slack $trial_setup $trial_hold $dev]
    if {$trial_hold < $hold_floor || $dev > $port_ceiling || $trial_setup < $setup - 0.05} continue
    if {$trial_slack > $best_slack + 0.05} {
      set best [list $inst $to]
      set best_slack $trial_slack
    }
  }
  if {$best ne ""} {
    if {[keep_swap {*}$best "setup $end_name from [inst_name $launch]"]} {
      # the endpoint may take a second swap
      dict unset tried $end_name
    }
    puts [format "kept %s: endpoint %.1f ps, setup %.1f ps, hold %.1f ps" [[lindex $best 0] getName] $best_slack \
      [setup_worst] [hold_worst]]
  }
}
close $listing

lassign [port_deviation $mean] port_worst port_worst_name port_worst_signed
puts [format "after: %d swaps; core_clk port registers furthest from the mean %.1f ps (%s, %+.1f ps)" [llength $moves] \
  $port_worst [inst_name $port_worst_name] $port_worst_signed]
puts [format "hold with scan_en free: %.1f ps" [scan_hold_worst]]
read_constraints $::env(SDC)
report_corners "after, the constraints read again"
write_db $::env(OUTPUT)
