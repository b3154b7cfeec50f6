# Track fitter, scan shift mode

# core clock
create_clock -name clk -period 20.0 [get_ports clk]
set_clock_uncertainty -setup 0.600 [get_clocks clk]
set_clock_uncertainty -hold 0.050 [get_clocks clk]

# AHB clock
create_clock -name ahb_clk -period 20.0 [get_ports ahb_clk]
set_clock_uncertainty -setup 0.600 [get_clocks ahb_clk]
set_clock_uncertainty -hold 0.050 [get_clocks ahb_clk]

# propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Every input, clocks included, is driven by a mid-size buffer of the neighbouring block.
# Every output sees 20 fF: the input of such a buffer (3.5 fF) and about 100 um of chip
# wiring at 0.17 fF/um.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# the cells' own fanout limit, stated so that synthesis buffers to it
set_max_fanout 8 [current_design]

# Every flop shifts from its scan input while scan_en is high.
set_case_analysis 1 [get_ports scan_en]
# test_mode takes both resets straight from the pins and lets scan_en open every clock gate
set_case_analysis 1 [get_ports test_mode]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival ahb_clk]

# hit streams, west
set_input_delay {*}$core -max 3.2 [get_ports {hit0_* hit1_* hit2_* hit3_*}]
set_input_delay {*}$core -min 0.0 [get_ports {hit0_* hit1_* hit2_* hit3_*}]

# track input, north
set_input_delay {*}$core -max 2.9 [get_ports {track_valid track_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {track_valid track_data[*]}]
set_output_delay {*}$core -max 2.9 [get_ports track_ready]
set_output_delay {*}$core -min 0.0 [get_ports track_ready]

# result, east
set_input_delay {*}$core -max 3.6 [get_ports result_ready]
set_input_delay {*}$core -min 0.0 [get_ports result_ready]
set_output_delay {*}$core -max 3.6 [get_ports {result_valid result_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {result_valid result_data[*]}]

# pass-through, south to north
set_input_delay {*}$core -max 3.9 [get_ports {daq_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {daq_in[*]}]
set_output_delay {*}$core -max 3.9 [get_ports {daq_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {daq_out[*]}]

# AHB-Lite slave, south
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hready ahb_hwdata[*]}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$bus -max 4.5 $ahb_inputs
set_input_delay {*}$bus -min 0.0 $ahb_inputs
set_output_delay {*}$bus -max 4.5 $ahb_outputs
set_output_delay {*}$bus -min 0.0 $ahb_outputs

# The AHB system releases ahb_rst_n on ahb_clk and the slave uses it without a synchronizer,
# so it gets the AHB budget and its recovery and removal checks at the registers.
set_input_delay {*}$bus -max 4.5 [get_ports ahb_rst_n]
set_input_delay {*}$bus -min 0.0 [get_ports ahb_rst_n]

# Scan chains, chain 9 on the AHB clock. The tester gets 8 ns of the 20 ns shift cycle
# on each side, which leaves the first and last flop of a chain free to sit anywhere.
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_chain_ends [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$core -max 8.0 $core_chains
set_input_delay {*}$core -min 0.0 $core_chains
set_output_delay {*}$core -max 8.0 $core_chain_ends
set_output_delay {*}$core -min 0.0 $core_chain_ends
set_input_delay {*}$bus -max 8.0 [get_ports {scan_in[9]}]
set_input_delay {*}$bus -min 0.0 [get_ports {scan_in[9]}]
set_output_delay {*}$bus -max 8.0 [get_ports {scan_out[9]}]
set_output_delay {*}$bus -min 0.0 [get_ports {scan_out[9]}]

# Crossings between clk and ahb_clk
# The handshake does not run while the chains shift, but its paths stay bounded: each
# crossing gets one shift period, and its hold check is dropped because the two clocks have
# no phase relation. Together they cover every path between the two clocks.

# request, into the core's synchronizer
set_max_delay 20.0 -ignore_clock_latency -from [get_cells {u_ahb.request$*}] -to [get_cells u_regs.u_sync_request.meta_q*]
set_false_path -hold -from [get_cells {u_ahb.request$*}] -to [get_cells u_regs.u_sync_request.meta_q*]

# Held address, direction and write data. They are loaded no later than request rises, and
# the core reads them only once request has come through its synchronizer.
set held_request [get_cells {u_ahb.request_address* u_ahb.request_write* u_ahb.request_data*}]
set_max_delay 20.0 -ignore_clock_latency -from $held_request -to [get_clocks clk]
set_false_path -hold -from $held_request -to [get_clocks clk]

# acknowledge, into the AHB side's synchronizer
set_max_delay 20.0 -ignore_clock_latency -from [get_cells {u_regs.acknowledge$*}] -to [get_cells u_ahb.u_sync_acknowledge.meta_q*]
set_false_path -hold -from [get_cells {u_regs.acknowledge$*}] -to [get_cells u_ahb.u_sync_acknowledge.meta_q*]

# core-ready flag, into the AHB side's synchronizer
set_max_delay 20.0 -ignore_clock_latency -from [get_cells {u_regs.core_ready$*}] -to [get_cells u_ahb.u_sync_ready.meta_q*]
set_false_path -hold -from [get_cells {u_regs.core_ready$*}] -to [get_cells u_ahb.u_sync_ready.meta_q*]

# Held read data and error flag. They are loaded no later than acknowledge rises, and the
# AHB side takes them only once acknowledge has come through its synchronizer.
set held_response [get_cells {u_regs.response_data* u_regs.response_error*}]
set_max_delay 20.0 -ignore_clock_latency -from $held_response -to [get_clocks ahb_clk]
set_false_path -hold -from $held_response -to [get_clocks ahb_clk]

# core reset
# Under test_mode rst_n reaches every core register's clear directly. It is held high while
# the chains shift and is asynchronous to both clocks, so we bound it to one shift period
# and drop the hold check.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
