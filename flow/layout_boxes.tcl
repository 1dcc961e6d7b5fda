# dump of the placed outline for the layout picture: one box a line, kind and corners in um
read_db $::env(INPUT)
set block [ord::get_db_block]
set out [open $::env(OUTPUT) w]
proc put {channel kind box} {
  puts $channel [format "%s %.3f %.3f %.3f %.3f" $kind [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
put $out die [$block getDieArea]
put $out core [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match spare_* [$inst getName]]} {
    set kind spare
  } elseif {[string match TAPCELL* [$master getName]]} {
    set kind tap
  } elseif {[$master isSequential]} {
    set kind flop
  } else {
    set kind cell
  }
  put $out $kind [$inst getBBox]
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
    if {[$layer getRoutingLevel] <= 7} {
      put $out pin [$bpin getBBox]
    }
  }
}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        put $out mesh $wire
      }
    }
  }
}
close $out
