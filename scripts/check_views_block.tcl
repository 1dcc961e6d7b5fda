set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/settings.tcl
source $flow_dir/util.tcl
source [file dirname [info script]]/check_views_ports.tcl

set corner $::env(CORNER)
if {$corner ni {SS TT FF}} {
  error "CORNER must be SS, TT or FF, not $corner"
}
set out $::env(OUTPUT)

# database and corner, set up as in the views flow
set_thread_count $::env(THREADS)
read_db $::env(DB)
read_libraries $corner
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set ::clock_tree_built 1

# constraints before parasitics
# at_mean_arrival picks its reference register while the constraints are read, so they come before the SPEF as
# in the views flow, or the budgets would hang on another register.
read_sdc $::env(SDC)
write_sdc -no_timestamp $out.sdc
read_spef $::env(SPEF)

# worst slack and budget at each port
# An input's budget is its arrival at the port, an output's the required time there; both already hold the
# latency of the reference register that at_mean_arrival named.
lassign [write_port_timing $out.tsv] ports worst_setup worst_hold
puts "block timing of $ports ports at $corner written to $out.tsv"
puts "block worst setup $worst_setup ps, worst hold $worst_hold ps"

