# INPUT=FILE.odb OUTPUT=FILE.txt openroad -no_init -exit flow/layout_picture.tcl
# dumps what flow/layout_picture.py draws: one record a line, coordinates in um
read_db $::env(INPUT)
set block [ord::get_db_block]
set out [open $::env(OUTPUT) w]

proc corners {box} {
  return [format "%.3f %.3f %.3f %.3f" [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# outline
puts $out "block [$block getName]"
puts $out "source $::env(INPUT)"
puts $out "die [corners [$block getDieArea]]"
puts $out "core [corners [$block getCoreArea]]"

# instances, fill and tap cells left out
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[string match FILLER* $master_name] || [string match TAP* $master_name]} {
    continue
  }
  set kind [expr {[$master isBlock] ? "macro" : "cell"}]
  puts $out "$kind [$inst getName] $master_name [corners [$inst getBBox]]"
}

# signal ports
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    puts $out "pin [$bterm getName] [corners [$bpin getBBox]]"
  }
}

# supply straps
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if {$layer in {M5 M6 M7 M8 M9}} {
        puts $out "strap [$net getName] $layer [corners $wire]"
      }
    }
  }
}
close $out
