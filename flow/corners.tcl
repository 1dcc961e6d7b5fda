set corner_libraries {slow SS fast FF}

proc read_corner_libraries {} {
  global platform_dir corner_libraries
  source $platform_dir/liberty_suppressions.tcl
  define_corners {*}[dict keys $corner_libraries]
  dict for {corner process} $corner_libraries {
    foreach vt {L R SL} {
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
    }
    # the register files have a typical view only, which both corners take
    foreach size {128x64 64x64} {
      read_liberty -corner $corner $platform_dir/lib/NLDM/fakeregfile_$size.lib
    }
  }
}

proc open_corners {odb} {
  global threads platform_dir min_routing_layer max_routing_layer min_clock_layer m8_resistance m9_resistance
  set_thread_count $threads
  read_db $odb
  read_corner_libraries
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance $m8_resistance
  set_layer_rc -layer M9 -resistance $m9_resistance
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  # the cells that synthesis and placement bar stay barred in every later repair; the hold stages free
  # the delay cells for their own rounds only
  global dont_use_cells
  set_dont_use $dont_use_cells
  # every legalization keeps the padding; the timing change stage overrides it for its new cells
  global cell_padding
  set_placement_padding -global -left $cell_padding -right $cell_padding
}

proc report_corners {title} {
  puts "== $title"
  foreach corner {slow fast} {
    puts [format "%s setup worst %.1f ps, tns %.1f ps, hold worst %.1f ps, tns %.1f ps" $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
}

# extraction reaches the timer only through a SPEF, read for each corner
proc read_extracted {spef} {
  global platform_dir cut_resistance
  dict for {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_corner_spef $spef
}

proc read_corner_spef {spef} {
  global corner_libraries
  foreach corner [dict keys $corner_libraries] {
    read_spef -corner $corner $spef
  }
}
