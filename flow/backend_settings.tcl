# clock tree
set clock_wire_layer M5
set clock_buffer BUFx12_ASAP7_75t_L
set cts_setup_margin 20
set hold_margin 5
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# routing
set route_threads 8
# M2 carries the cells' pins and most short wires, so it is derated most, and the upper layers least.
# With a buffer at every input, 0.55 on M2 and the platform's flat 0.25 both left overflow after 30 of the
# router's extra iterations, and these converged after 11.
set route_adjustments {M2 0.45 M3 0.35 M4 0.2 M5 0.1 M6 0.1 M7 0.1}
# setup margin at global route, over the 35 ps by which extraction read run 10 worse than the global routes
set route_setup_margin 40
set route_slew_margin 10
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
