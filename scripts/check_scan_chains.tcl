read_db $::env(DB)
set block [ord::get_db_block]

set chains [dict create]
set file [open $::env(CHAINS)]
gets $file header
if {$header ne "chain\tposition\tinstance\tclock\tinverted"} {
  error "unexpected header in $::env(CHAINS): $header"
}
while {[gets $file line] >= 0} {
  set fields [split $line "\t"]
  if {[llength $fields] != 5} {
    error "unparsed line in $::env(CHAINS): $line"
  }
  dict lappend chains [lindex $fields 0] [lrange $fields 1 end]
}
close $file
if {[dict size $chains] != 8} {
  error "[dict size $chains] chains in $::env(CHAINS), 8 expected"
}

set scan_enable [[$block findBTerm scan_en] getNet]

# whether a net is scan_en itself or reached from it through buffers, as repair buffers its 17,000 loads
# Delay cells count as buffers here, as in trace_back below: in run 25 the hold round with scan_en free put
# an HB4xp67 on the scan_en branch to scan_out[0]'s gate, and the check had read that gate as the chain's end.
proc on_scan_enable {net} {
  global scan_enable
  while {$net ne "NULL" && $net ne $scan_enable} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|HB\d)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return [expr {$net eq $scan_enable}]
}

# the driver of a net, the inversions on the way and the gates with scan_en passed, through buffers and
# inverters that repair may have added
proc trace_back {net} {
  global scan_enable
  set inversions 0
  set gates 0
  while {1} {
    if {$net eq "NULL"} {
      return [list NULL $inversions $gates]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list $bterm $inversions $gates]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [list NULL $inversions $gates]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[regexp {^(BUF|HB\d)} [$master getName]]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^INV} [$master getName]]} {
      set net [[$inst findITerm A] getNet]
      incr inversions
    } elseif {[regexp {^AND2} [$master getName]] && [on_scan_enable [[$inst findITerm B] getNet]]} {
      set net [[$inst findITerm A] getNet]
      incr gates
    } else {
      return [list $driver $inversions $gates]
    }
  }
}

set faults {}
dict for {number entries} $chains {
  set previous {}
  set parity 0
  set length [expr {[llength $entries] - 1}]
  foreach entry $entries {
    lassign $entry position name clock inverted
    if {$position == $length} {
      set port [$block findBTerm $name]
      if {$port eq "NULL" || $name ne "scan_out\[$number\]"} {
        lappend faults "chain $number ends on $name, not on scan_out\[$number\]"
        break
      }
      lassign [trace_back [$port getNet]] driver inversions gates
      if {$driver eq "NULL" || ![string match *dbITerm $driver] || [$driver getInst] ne $previous} {
        lappend faults "$name is not driven by the last flop of chain $number"
      } elseif {($parity + 1 + $inversions) % 2} {
        lappend faults "$name gives the shifted bits inverted"
      }
      if {$gates != 1} {
        lappend faults "$name passes $gates gates with scan_en, so it is not held at 0 in functional operation"
      }
      if {[string match *sync*.stage1* [$previous getName]]} {
        lappend faults "chain $number ends on the first stage [$previous getName]"
      }
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend faults "$name of chain $number is not in the database"
      break
    }
    lassign [trace_back [[$inst findITerm SI] getNet]] driver inversions gates
    if {$previous eq ""} {
      if {$driver eq "NULL" || ![string match *dbBTerm $driver] || [$driver getName] ne "scan_in\[$number\]"} {
        lappend faults "$name does not start chain $number at scan_in\[$number\]"
      }
      set parity [expr {$inversions % 2}]
    } else {
      if {$driver eq "NULL" || ![string match *dbITerm $driver] || [$driver getInst] ne $previous} {
        lappend faults "$name at $position of chain $number is not fed by [$previous getName]"
      }
      set parity [expr {($parity + 1 + $inversions) % 2}]
    }
    if {$parity != $inverted} {
      lappend faults "$name at $position of chain $number holds the bit with polarity $parity, the file says $inverted"
    }
    set previous $inst
  }
  if {[llength $faults]} {
    break
  }
  puts "pass chain $number: $length flops"
}

if {[llength $faults]} {
  puts [join [lrange $faults 0 9] "\n"]
  error "[llength $faults] faults in the scan chains"
}
