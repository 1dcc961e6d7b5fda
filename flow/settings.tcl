set threads 8
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# floorplan
set utilization 0.53
set aspect_ratio 0.5
set frozen_core {241.920 121.500}
set core_margin 1.08
set site asap7sc7p5t
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# pins
set south_pin_layer M5
set west_pin_layer M4
set pin_depth 0.192

# macros
set macro_halo 1.0
set pair_gap 1.08
set channel_width(wide) 9.0
set channel_width(narrow) 7.0

# power grid
set supply_pin_layers {M8 M9}
set rail_width 0.018
set row_pitch 0.54
set m5_strap {0.12 0.072 5.4 0.3}
set m6_strap {0.288 0.096 5.4 0.513}
set m7_strap {0.544 0.544 10.8 1.0}
set m8_strap {1.6 1.6 21.6 2.0}
set m9_strap {1.6 1.6 21.6 2.0}
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# placement
# the synthesis list, so that repair picks no cell that synthesis was barred from
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set tap_distance 25
set place_density 0.62
# Wires longer than this get repeaters at every slew repair. Run 23's worst path at global route had a
# BUFx12f driving 132 um to one gate (170 ps), a net that timing repair at the tree had passed over,
# since the placement estimate read it 56 ps faster.
set max_wire_length 80
# sites kept free on each side of every cell at legalization (none)
# Run 14 kept one site free on each side for pin access in the densest bins. It left the bins' density
# and the first pass's violations as they were (35,210 against run 13's 33,779), but the router's first
# pass took 68 minutes against run 12's 31, and runs 14 and 16 took 4 h 55 min or more to route where
# runs 12 and 13, without it, took 2 h 40 min and 2 h 43 min. The timing change stage still places its
# own new cells a site from their neighbours.
set cell_padding 0
set repair_utilization 80
# ps kept for the clock tree's skew and for routing
set repair_setup_margin 50
set spare_cells {INVx2 BUFx2 NAND2x1 NOR2x1 AND2x2 OR2x2 AOI22x1 OAI22x1 XOR2x1 SDFHx1}
set spare_cluster_sets 12
set spare_spread_pitch 30.0

# timing
set setup_target -0.056

# scan
set scan_chains {core_clk 7 apb_clk 1}
