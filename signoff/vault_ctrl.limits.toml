# vault controller, as specified: a flat ASAP7 block at 900 MHz
kind = "block"
kit = "asap7"

# planned size, as the requirements give it
cells = 50000

[limits]
ir_drop_pct = 3

# clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# port budgets by interface and mode
[[timing.port]]
name = ["sw_req_*", "sw_rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name = ["phy_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads in every mode
[[timing.port]]
name = ["sw_req_*", "sw_rsp_*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6.0

[[timing.port]]
name = ["phy_*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeregfile_64x64 = 1.2

# sustained workload: random 64-byte reads and writes over 16 banks, 10% atomics
[[goal]]
figure = "bench_min_bus_busy_pct"
min = 70

# uncontended atomic, phy_rd_data pins to phy_wr_data pins
[[goal]]
figure = "bench_max_atomic_turnaround_cycles"
max = 6

# the outline of the frozen RTL at 53% utilization: die 244.080 x 124.200 um
[[goal]]
figure = "die_area_um2"
max = 30315
