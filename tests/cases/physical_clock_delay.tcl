# a copy of the design with a chain of delay cells ahead of the clock buffer of a PHY write data register,
# which the insertion delay bar at the slow corner must refuse
source [file dirname [info script]]/../../flow/settings.tcl
source [file dirname [info script]]/../../flow/util.tcl
read_db $::env(INPUT)
read_libraries SS
set length [expr {[info exists ::env(LENGTH)] ? $::env(LENGTH) : 2}]
set cell [expr {[info exists ::env(CELL)] ? $::env(CELL) : "HB4xp67_ASAP7_75t_R"}]
set block [ord::get_db_block]

# leaf buffer of the register behind phy_wr_data[0]
set start [lindex [get_fanin -to [get_ports {phy_wr_data[0]}] -startpoints_only -flat] 0]
set register [sta::sta_to_db_inst [get_cells -of_objects $start]]
set leaf_net [[$register findITerm CLK] getNet]
set buffer {}
foreach iterm [$leaf_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set buffer [$iterm getInst]
  }
}
if {$buffer eq ""} {
  error "no driver of [$leaf_net getName]"
}
set input [$buffer findITerm A]
set net [$input getNet]
puts "[$register getName] on [$leaf_net getName], driven by [$buffer getName] ([[$buffer getMaster] getName])"

# chain between the buffer and its parent net
lassign [$buffer getLocation] x y
set master [[ord::get_db] findMaster $cell]
$input disconnect
for {set i 0} {$i < $length} {incr i} {
  set delay [odb::dbInst_create $block $master clock_delay_case_$i]
  [$delay findITerm A] connect $net
  set net [odb::dbNet_create $block clock_delay_case_net_$i]
  $net setSigType CLOCK
  [$delay findITerm Y] connect $net
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
}
$input connect $net
puts "$length of $cell ahead of [$buffer getName]"
write_db $::env(OUTPUT)
