# port timing shared by the block's and the wrapper's sessions

proc ps {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

proc worst_path {vertex side} {
  set path [sta::vertex_worst_slack_path $vertex $side]
  if {$path eq "NULL" || $path eq "" || abs([$path slack]) > 1e-3} {
    return NULL
  }
  return $path
}

proc port_pin {name} {
  return [sta::get_port_pin [get_ports $name]]
}

# worst setup and hold slack at each signal port but the clocks, with the input's arrival or the output's
# required time; a port held constant has no timed path
proc write_port_timing {file_name} {
  set worst_setup [sta::worst_slack_cmd max]
  set worst_hold [sta::worst_slack_cmd min]
  sta::find_requireds
  set file [open $file_name.new w]
  puts $file "port\tdirection\tsetup_slack\thold_slack\tlate_budget\tearly_budget"
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pin [port_pin $name]
    if {[sta::is_clock_src $pin]} continue
    set direction [string tolower [$bterm getIoType]]
    set vertex [lindex [$pin vertices] 0]
    set constant [expr {[sta::pin_sim_logic_value $pin] in {0 1}}]
    set slacks {}
    set budgets {}
    foreach side {max min} {
      set path [expr {$constant ? "NULL" : [worst_path $vertex $side]}]
      lappend slacks [expr {$path eq "NULL" ? "none" : [ps [$path slack]]}]
      if {$direction eq "input"} {
        set arrival [sta::vertex_worst_arrival_path $vertex $side]
        lappend budgets [expr {$arrival eq "NULL" ? "none" : [ps [$arrival arrival]]}]
      } else {
        lappend budgets [expr {$path eq "NULL" ? "none" : [ps [$path required]]}]
      }
    }
    puts $file [join [concat [list $name $direction] $slacks $budgets] "\t"]
    incr count
  }
  close $file
  file rename -force $file_name.new $file_name
  return [list $count [ps $worst_setup] [ps $worst_hold]]
}
