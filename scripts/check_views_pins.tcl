read_db $::env(DB)
set block [ord::get_db_block]
set die [$block getDieArea]

set file [open $::env(OUTPUT).new w]
puts $file [join [list die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDefUnits]] "\t"]
set shapes 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $file [join [list pin [$bterm getName] [$bterm getIoType] [$bterm getSigType] [[$box getTechLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\t"]
      incr shapes
    }
  }
}
close $file
file rename -force $::env(OUTPUT).new $::env(OUTPUT)
puts "[llength [$block getBTerms]] ports with $shapes shapes written to $::env(OUTPUT)"
