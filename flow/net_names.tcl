# nets named as an instance
# The clock leaves that the tree stage splits give a buffer and its net one name (clock_leaf_split_N).
# Yosys then reads no netlist ("Cannot add cell ... because a signal with the same name"), and a SPEF
# written so gives both one entry of its name map, so that the timer reads the net's nodes as pins of
# the buffer and drops them (STA-1652, over a thousand on run 18's routed SPEF). Such nets take a suffix,
# in the extraction's session before its SPEF is written, in the timing change stage before that SPEF
# is read, and at finish.
proc rename_nets_apart {block} {
  set renamed 0
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename "[$net getName]_net"
      incr renamed
    }
  }
  return $renamed
}
