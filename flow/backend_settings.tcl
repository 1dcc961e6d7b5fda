# the synthesis list, so that repair picks no cell that synthesis was barred from
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# clock tree
set clock_wire_layer M5
set clock_buffer BUFx12_ASAP7_75t_L
set cts_setup_margin 20
set hold_margin 5
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# routing
set route_threads 8
# the platform derates every routing layer by a quarter
set route_adjustment 0.25
set setup_limit_share 0.05

# finish
# Fill is given in every threshold voltage, because the fill placer fills each implant with its own (DPL-0050).
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
# fill and streaming hardly use threads
set finish_threads 2
