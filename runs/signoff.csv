name,figure,value
vault_ctrl,bench_atomic_turnaround_cycles,6
vault_ctrl,bench_bus_busy_pct,71.1
vault_ctrl,cell_area_um2,14444.1
vault_ctrl,core_area_um2,29393.3
vault_ctrl,die_area_um2,30314.7
vault_ctrl,excepted_endpoints,1546
vault_ctrl,exceptions,19
vault_ctrl,hold_slack_ns,0.005035
vault_ctrl,max_delays_ns,11.111
vault_ctrl,period_ns,1.111
vault_ctrl,power_mw,58.6141
vault_ctrl,setup_slack_ns,0.003995
vault_ctrl,synth_cells,80273
vault_ctrl,timed_endpoints,88440
vault_ctrl,wire_length_um,821786
