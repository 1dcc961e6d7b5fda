# clock tree
set clock_wire_layer M5
set clock_buffer BUFx12_ASAP7_75t_L
# Global routes read run 23's worst paths 100 ps slower than the placement estimate after the tree.
set cts_setup_margin 40
set hold_margin 5
# largest Manhattan distance between two sinks of one clock leaf (um); the free leaves that the tree
# builder clusters stay under it
set clock_leaf_limit 25
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# routing
set route_threads 8
# M2 carries the cells' pins and most short wires, so it is derated most, and the upper layers least.
# Run 12 (0.45 on M2, 0.35 on M3) began detailed routing with 36,502 violations, mostly on M2 and M3, and
# took 2 h 40 min. With 0.55 and 0.45 its placement routed globally without overflow after 15 extra
# iterations, with 18% less demand on M2, 9% less on M3, and 4% more wire.
set route_adjustments {M2 0.55 M3 0.45 M4 0.25 M5 0.1 M6 0.1 M7 0.1}
# setup margin at global route, over the 35 ps by which extraction read run 10 worse than the global routes
set route_setup_margin 40
# hold at global route, as after the tree. Run 12 read +5.0 ps there and -8.4 ps once extracted, but a
# margin of 20 ps put 11,846 endpoints under repair, nearly every chain hop, and was stopped after 50
# minutes, and one of 10 ps put delay cells of 120 to 160 ps on paths to the register files' write data
# and left setup at -138.8 ps. The timing change stage repairs what extraction finds.
set route_hold_margin 5
# slew at global route, in percent: run 12 left 79 pins up to 45% over after detailed routing, on delay
# cells and flop outputs that drive 25 to 110 um
set route_slew_margin 20
set setup_limit_share 0.05

# extraction
# The technology LEF gives cuts no resistance, and extraction takes the cut layers' own, so they get the
# platform's via values (ohm a cut).
set cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# finish
# Fill is given in every threshold voltage, because the fill placer fills each implant with its own (DPL-0050).
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
# fill and streaming hardly use threads
set finish_threads 2
