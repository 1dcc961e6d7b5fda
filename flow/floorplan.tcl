source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/util.tcl
set_thread_count $threads

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach size {128x64 64x64} {
  read_lef $platform_dir/lef/fakeregfile_$size.lef
}
read_libraries SS
read_verilog $::env(NETLIST)
link_design vault_ctrl

# cell and macro area, for the utilization at floorplan
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline was fixed at RTL freeze, from that synthesis at 53% utilization, and is a sign-off
# target. A later RTL change keeps it and raises the utilization instead.
lassign $frozen_core core_width core_height

# the bottom margin, in rows, puts the core top on the M4 grid, so that a macro flush with it has its pins on track
set row_height 0.27
set m4_pitch 0.048
set bottom_margin $core_margin
while {fmod(round(1000 * ($bottom_margin + $core_height)), round(1000 * $m4_pitch)) != 0} {
  set bottom_margin [expr {$bottom_margin + $row_height}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + $bottom_margin + $core_margin}]
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$bottom_margin + $core_height}]

puts [format "cell area %.1f um2, macro area %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $bottom_margin $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# kept for the floorplan check, which sees only grown cells later on
odb::dbDoubleProperty_create [ord::get_db_block] synthesized_cell_area $cell_area

write_db $::env(OUTPUT)
