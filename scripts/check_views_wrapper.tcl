source [file dirname [info script]]/check_views_ports.tcl

set corner $::env(CORNER)
set budget_file $::env(BUDGETS)
set sdc $::env(BLOCK_SDC)
set out $::env(OUTPUT)

# the model as a black box in a top of its own
# OpenROAD links an instance only to a LEF master; the wrapper's bare abstract has the netlist's pins and no
# shapes, so the LEF under test plays no part here.
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(WRAPPER_LEF)
read_liberty -max $::env(LIBERTY)
read_liberty -min $::env(EARLY_LIBERTY)
read_verilog $::env(WRAPPER)
link_design $::env(CELL)_wrapper

# the block's timing at each port
set budgets [dict create]
set file [open $budget_file]
gets $file header
while {[gets $file line] >= 0} {
  lassign [split $line "\t"] name direction setup hold late early
  dict set budgets $name [list $direction $late $early]
}
close $file

# constraints of the block but the derates and the port delays
# The model's arcs already hold the block's derates, so a derate here would count them twice. The port delays
# hang on reference registers inside the block, so they are set below from the block's own numbers.
set delay_clock [dict create]
set file [open $sdc]
set command ""
while {[gets $file line] >= 0} {
  if {$command eq "" && [regexp {^\s*(#|$)} $line]} continue
  if {[string index $line end] eq "\\"} {
    append command [string range $line 0 end-1] " "
    continue
  }
  append command $line
  regexp {^(\S+)} $command -> name
  switch $name {
    current_design - set_propagated_clock - set_timing_derate {}
    create_clock - set_clock_uncertainty - set_load - set_case_analysis - set_false_path - set_max_delay -
    set_min_delay - set_multicycle_path {
      uplevel #0 $command
    }
    set_input_delay - set_output_delay {
      if {![regexp {\-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{([^\}]+)\}\]$} $command -> clock port]} {
        error "unparsed port delay in $sdc: $command"
      }
      if {[dict exists $delay_clock $port] && [dict get $delay_clock $port] ne $clock} {
        error "$port has delays on two clocks, which the wrapper does not carry over"
      }
      dict set delay_clock $port $clock
    }
    default {
      error "no rule for $name in $sdc"
    }
  }
  set command ""
}
close $file

# propagated clocks
# With an ideal clock OpenSTA takes the model's clock_tree_path delay off at every check and output arc, although
# the arcs already hold the block's clock tree; propagated, the clock reaches the model's pin at no delay.
set_propagated_clock [all_clocks]

# input budgets: the block's arrival at each port, against the ideal clock edge
# A false path takes the arrival of its side away in the block, and the wrapper leaves that side unset.
set outputs {}
dict for {port clock} $delay_clock {
  lassign [dict get $budgets $port] direction late early
  if {$direction eq "input"} {
    foreach {side budget} [list -max $late -min $early] {
      if {$budget ne "none"} {
        set_input_delay -clock $clock $side $budget [get_ports $port]
      }
    }
  } else {
    set_output_delay -clock $clock -max 0 [get_ports $port]
    set_output_delay -clock $clock -min 0 [get_ports $port]
    lappend outputs $port
  }
}

# output budgets: the delay that gives the block's required time at each port
# The required time falls by what the output delay rises, so one pass at no delay gives the offset.
sta::worst_slack_cmd max
sta::find_requireds
set offsets {}
foreach port $outputs {
  lassign [dict get $budgets $port] direction late early
  set vertex [lindex [[port_pin $port] vertices] 0]
  foreach {side budget} [list max $late min $early] {
    set path [worst_path $vertex $side]
    if {$budget ne "none" && $path ne "NULL"} {
      lappend offsets [list $port $side [expr {[ps [$path required]] - $budget}]]
    }
  }
}
foreach offset $offsets {
  lassign $offset port side delay
  set_output_delay -clock [dict get $delay_clock $port] -$side $delay [get_ports $port]
}

lassign [write_port_timing $out.tsv] ports worst_setup worst_hold
puts "model timing of $ports ports at $corner written to $out.tsv"
puts "model worst setup $worst_setup ps, worst hold $worst_hold ps"
