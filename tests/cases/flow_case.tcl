# one bad input for the flow's own checks, named by CASE; the check must stop with an error
source flow/settings.tcl
source flow/util.tcl
open_stage $::env(INPUT)
set work $::env(WORK)
set block [ord::get_db_block]

switch $::env(CASE) {
  unmatched_constraint {
    # a port the design does not have
    set sdc [open $work/unmatched.sdc w]
    puts $sdc "source [file normalize $::env(SDC)]"
    puts $sdc {set_input_delay 100 -clock core_clk [get_ports sw_req_flit_missing]}
    close $sdc
    read_constraints $work/unmatched.sdc
  }
  unconstrained_endpoint {
    # without the PHY input delays the read data registers have no constraint
    set source [open $::env(SDC)]
    set text [read $source]
    close $source
    set sdc [open $work/unconstrained.sdc w]
    puts $sdc [regsub -all -line {^set_input_delay .*\$phy_inputs$} $text ""]
    close $sdc
    read_constraints $work/unconstrained.sdc
    check_constraints
  }
  overlapping_macro {
    # the second macro of the row moved onto the first
    set macros {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
      }
    }
    set first [lindex $macros 0]
    set second [lindex $macros 1]
    $second setPlacementStatus PLACED
    $second setLocation {*}[$first getLocation]
    $second setPlacementStatus FIRM
    check_placement -verbose
    check_macros
  }
  open_supply {
    # one cell taken off VDD
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} break
    }
    [$inst findITerm VDD] disconnect
    check_supplies
  }
}
puts "no error"
