proc read_libraries {corner} {
  global platform_dir
  source $platform_dir/liberty_suppressions.tcl
  foreach vt {L R SL} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  foreach size {128x64 64x64} {
    read_liberty $platform_dir/lib/NLDM/fakeregfile_$size.lib
  }
}

proc open_stage {odb} {
  global threads platform_dir min_routing_layer max_routing_layer min_clock_layer
  set_thread_count $threads
  read_db $odb
  read_libraries SS
  source $platform_dir/setRC.tcl
  # the platform gives the mesh layers no resistance, which stops any drop analysis
  global m8_resistance m9_resistance
  set_layer_rc -layer M8 -resistance $m8_resistance
  set_layer_rc -layer M9 -resistance $m9_resistance
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  global dont_use_cells
  set_dont_use $dont_use_cells
  # every legalization keeps the padding; the timing change stage overrides it for its new cells
  global cell_padding
  set_placement_padding -global -left $cell_padding -right $cell_padding
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

# the bits of a port bus, lowest index first
proc bus_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[scan [$bterm getName] "$name\[%d\]%s" index rest] == 1} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  if {![llength $bits]} {
    error "no bits of bus $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# south edge, west to east
proc south_pin_order {} {
  set order [list sw_req_valid sw_req_ready {*}[bus_bits sw_req_flit]]
  lappend order sw_req_unlock_valid sw_req_unlock_ready {*}[bus_bits sw_req_unlock_flit]
  lappend order {*}[bus_bits phy_cmd_code] {*}[bus_bits phy_cmd_bank] {*}[bus_bits phy_cmd_addr]
  lappend order phy_wr_valid phy_rd_valid
  for {set tsv 0} {$tsv < 72} {incr tsv} {
    if {$tsv == 36} {
      lappend order core_clk
    }
    set even [expr {2 * $tsv}]
    set odd [expr {2 * $tsv + 1}]
    lappend order "phy_wr_data\[$even\]" "phy_wr_data\[$odd\]" "phy_rd_data\[$even\]" "phy_rd_data\[$odd\]"
  }
  lappend order sw_rsp_valid sw_rsp_credit {*}[bus_bits sw_rsp_flit]
  return $order
}

# west edge, north to south
proc west_pin_order {} {
  set order [list apb_psel apb_penable apb_pwrite {*}[bus_bits apb_paddr] {*}[bus_bits apb_pwdata]]
  lappend order {*}[bus_bits apb_prdata] apb_pready apb_pslverr
  lappend order apb_clk apb_rst_n core_rst_n
  lappend order scan_en scan_mode {*}[bus_bits scan_in] {*}[bus_bits scan_out]
  return $order
}

# first track and pitch of a layer's routing grid, in dbu; x for vertical layers, y for horizontal
proc track_grid {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    set lines [$grid getGridX]
  } else {
    set lines [$grid getGridY]
  }
  return [list [lindex $lines 0] [expr {[lindex $lines 1] - [lindex $lines 0]}]]
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# stop on any warning that a constraint named nothing, and on any timing check that is not clean
proc read_constraints {sdc} {
  utl::redirectStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    error "reading $sdc: $message"
  }
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*not found} $log]
  if {$unmatched} {
    error "$sdc names $unmatched objects that do not exist"
  }
}

# scan inputs stay open until the chains are stitched, so an open SI is the one endpoint allowed to be unconstrained
proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set report [sta::redirect_string_end]
  set block [ord::get_db_block]
  set kept {}
  set open_scan_inputs 0
  foreach line [split $report "\n"] {
    set pin [string trim $line]
    if {[regexp {^(.+)/SI$} $pin -> inst_name]} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
      if {$inst ne "NULL" && [[$inst findITerm SI] getNet] eq "NULL"} {
        incr open_scan_inputs
        continue
      }
    }
    lappend kept $line
  }
  set report [join $kept "\n"]
  puts "$open_scan_inputs open scan inputs left out of check_setup"
  if {[regexp {\S} [regsub -all -line -nocase {^.*unconstrained endpoints.*$} $report ""]]} {
    puts $report
    error "check_setup is not clean"
  }
}

# every supply pin on its net, and every net joined to the grid
proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are unconnected, such as [lrange $open 0 4]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# check_placement leaves fixed macros out, so they are held here: inside the core, on the manufacturing grid, apart
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "[$inst getName] outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "[$inst getName] off the manufacturing grid"
    }
    if {![$inst isFixed]} {
      lappend faults "[$inst getName] not fixed"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "illegal macros: [join $faults {; }]"
  }
  puts "[llength $macros] macros legal"
}
