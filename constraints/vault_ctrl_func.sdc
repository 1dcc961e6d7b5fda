source /opt/signoff/sdc.tcl

set core_period 1111
set apb_period 10000

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode holds the scan logic off
set_case_analysis 0 [get_ports scan_mode]
# scan enable low selects the functional data input of every scan flop and clock gate
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05
# the register files have a typical view only, so they carry twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
# same reason as above, late side
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 6 [get_ports {sw_req_ready sw_req_unlock_ready sw_rsp_valid sw_rsp_flit[*]}]
set_load 3 [get_ports {phy_cmd_code[*] phy_cmd_bank[*] phy_cmd_addr[*] phy_wr_valid phy_wr_data[*]}]
set_load 4 [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[*]}]

set core_side [at_mean_arrival core_clk]
set apb_side [at_mean_arrival apb_clk]

# switch request and response
set switch_inputs [get_ports {sw_req_valid sw_req_flit[*] sw_req_unlock_valid sw_req_unlock_flit[*] sw_rsp_credit}]
set switch_outputs [get_ports {sw_req_ready sw_req_unlock_ready sw_rsp_valid sw_rsp_flit[*]}]
set_input_delay {*}$core_side -max 600 $switch_inputs
set_input_delay {*}$core_side -min 0 $switch_inputs
set_output_delay {*}$core_side -max 600 $switch_outputs
set_output_delay {*}$core_side -min 0 $switch_outputs

# DRAM command and data
set phy_inputs [get_ports {phy_rd_valid phy_rd_data[*]}]
set phy_outputs [get_ports {phy_cmd_code[*] phy_cmd_bank[*] phy_cmd_addr[*] phy_wr_valid phy_wr_data[*]}]
set_input_delay {*}$core_side -max 400 $phy_inputs
set_input_delay {*}$core_side -min 0 $phy_inputs
set_output_delay {*}$core_side -max 400 $phy_outputs
set_output_delay {*}$core_side -min 0 $phy_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_side -max 4500 $apb_inputs
set_input_delay {*}$apb_side -min 0 $apb_inputs
set_output_delay {*}$apb_side -max 4500 $apb_outputs
set_output_delay {*}$apb_side -min 0 $apb_outputs

# scan, chains 0 to 6 on core_clk and chain 7 on apb_clk
set core_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_side -max [expr {0.4 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_side -min 0 $core_scan_inputs
set_output_delay {*}$core_side -max [expr {0.4 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_side -min 0 $core_scan_outputs
set_input_delay {*}$apb_side -max [expr {0.4 * $apb_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$apb_side -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_side -max [expr {0.4 * $apb_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$apb_side -min 0 [get_ports {scan_out[7]}]

# resets
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock apb_clk [get_ports apb_rst_n]
# core_rst_n is asynchronous and enters a two-flop synchronizer through D; one core period keeps its skew across the first stages below a cycle
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# the synchronizer resolves metastability, so the reset has no hold relation
set_false_path -hold -from [get_ports core_rst_n]
# apb_rst_n is asynchronous and enters a two-flop synchronizer through D; bounded like core_rst_n, by one APB period
set_max_delay $apb_period -ignore_clock_latency -from [get_ports apb_rst_n]
# same reason as for core_rst_n
set_false_path -hold -from [get_ports apb_rst_n]

# crossings
# configuration reaches core_clk by a request and acknowledge handshake on two-flop synchronizers, with the data held until acknowledged; one destination period keeps the data settled before the synchronized request can sample it
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# the handshake holds the data, so there is no hold relation between the clocks
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# status returns to apb_clk by the same handshake; bounded by one APB period
set_max_delay $apb_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# same reason as the configuration crossing
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
