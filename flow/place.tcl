source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/util.tcl
open_stage $::env(INPUT)
read_constraints $::env(SDC)
check_constraints

# taps, with the same keep-out around the macros as the rows
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
connect_supplies
check_supplies

global_placement -timing_driven -density $place_density

# a buffer at every input port
# buffer_ports passes over inputs under case analysis, so scan_mode is freed for it. scan_en gets its
# buffer tree in the scan stage, which stitches the chains on the port's own net.
unset_case_analysis [get_ports scan_mode]
buffer_ports -inputs

# slew, capacitance and fanout repair, then legal positions
# scan_mode stays free here, since repair_design passes over a net whose value case analysis fixes.
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
read_constraints $::env(SDC)
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(OUTPUT)
