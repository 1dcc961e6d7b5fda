# a copy of the design with logic cells swapped to SLVT until their share passes the specification's 32%
read_db $::env(INPUT)
set share [expr {[info exists ::env(SHARE)] ? $::env(SHARE) : 0.33}]
set db [ord::get_db]
set logic {}
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  } else {
    lappend logic $inst
  }
}
set total [expr {$slvt + [llength $logic]}]
set needed [expr {int(ceil($share * $total)) - $slvt}]
set swapped 0
foreach inst $logic {
  if {$swapped >= $needed} break
  if {[$inst isDoNotTouch]} continue
  set name [regsub {_ASAP7_75t_[LR]$} [[$inst getMaster] getName] _ASAP7_75t_SL]
  set master [$db findMaster $name]
  if {$master eq "NULL"} continue
  if {[$inst swapMaster $master]} {
    incr swapped
  }
}
if {$swapped < $needed} {
  error "swapped $swapped cells of the $needed needed"
}
puts "$swapped cells swapped to SLVT, [expr {$slvt + $swapped}] of $total"
write_db $::env(OUTPUT)
