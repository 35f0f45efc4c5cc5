set scan_period 10000.0
set core_period 813.8

# scan clock on both clock ports
create_clock -name clk_core -period $scan_period [get_ports clk_core]
create_clock -name clk_fabric -period $scan_period [get_ports clk_fabric]
set_clock_uncertainty -setup 300.0 [get_clocks {clk_core clk_fabric}]
set_clock_uncertainty -hold 8.0 [get_clocks {clk_core clk_fabric}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have a typical view only, so they take twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# test controls
# shift enable is high while the chains shift
set_case_analysis 1 [get_ports scan_en]
# test mode is high throughout a scan test
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [get_ports {dmd_*}]
set_load 8.0 [get_ports {mac_*}]
set_load 4.0 [get_ports {ahb_* irq}]
set_load 4.0 [get_ports {scan_*}]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set fabric_edge [at_mean_arrival clk_fabric]

# functional ports, 40 % of the scan period
set core_inputs [get_ports {dmd_ctrl_valid dmd_ctrl_data[*] dmd_est_* dmd_slot_* mac_req_valid mac_req_start[*] mac_req_length[*] mac_req_subch[*] mac_req_priority[*] mac_req_period[*] mac_res_ready}]
set core_outputs [get_ports {dmd_ctrl_ready mac_req_ready mac_res_valid mac_res_slot[*] mac_res_subch[*] mac_res_level[*] mac_res_priority[*] mac_res_rssi[*] mac_res_last mac_res_empty mac_res_threshold[*] mac_res_short}]
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set fabric_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq}]
set_input_delay {*}$core_edge -max [expr {0.40 * $scan_period}] $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max [expr {0.40 * $scan_period}] $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs
set_input_delay {*}$fabric_edge -max [expr {0.40 * $scan_period}] $fabric_inputs
set_input_delay {*}$fabric_edge -min 0.0 $fabric_inputs
set_output_delay {*}$fabric_edge -max [expr {0.40 * $scan_period}] $fabric_outputs
set_output_delay {*}$fabric_edge -min 0.0 $fabric_outputs

# scan chains, 0 to 14 on clk_core and 15 on clk_fabric, 40 % of the scan period
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_edge -max [expr {0.40 * $scan_period}] $core_scan_in
set_input_delay {*}$core_edge -min 0.0 $core_scan_in
set_output_delay {*}$core_edge -max [expr {0.40 * $scan_period}] $core_scan_out
set_output_delay {*}$core_edge -min 0.0 $core_scan_out
set_input_delay {*}$fabric_edge -max [expr {0.40 * $scan_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$fabric_edge -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric_edge -max [expr {0.40 * $scan_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_edge -min 0.0 [get_ports {scan_out[15]}]

# resets
set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0.0 -clock clk_fabric [get_ports rst_fabric_n]
# both resets assert asynchronously and are released through their own synchronizer, so only a bound on their wire is kept
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_fabric_n}]
# the synchronizers remove any hold relation of the asynchronous resets
set_false_path -hold -from [get_ports {rst_core_n rst_fabric_n}]

# crossings between clk_core and clk_fabric
# both ports carry the scan clock here, but the functional crossings keep their synchronizers and their core-period bound
# because each tree reaches its own domain only; shift paths never cross, as each chain stays in one domain
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# as above, from the fabric side to the core side
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# the functional crossings have no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# the functional crossings have no hold relation
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
