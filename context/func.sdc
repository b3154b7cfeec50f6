# Track fitter in a chip context, functional mode

# core clock
create_clock -name clk -period 7.142 [get_ports clk]
set_clock_uncertainty -setup 0.214 [get_clocks clk]
set_clock_uncertainty -hold 0.050 [get_clocks clk]

# AHB clock
create_clock -name ahb_clk -period 10.0 [get_ports ahb_clk]
set_clock_uncertainty -setup 0.300 [get_clocks ahb_clk]
set_clock_uncertainty -hold 0.050 [get_clocks ahb_clk]

set_propagated_clock [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The block's Liberty views already carry its derates in every arc, so the block is not derated
# again where it stands as a macro. Timed flat, its cells take the derates above.
if {![get_property [get_cells u_fitter] is_hierarchical]} {
  set_timing_derate -early 1.0 -cell_delay [get_cells u_fitter]
  set_timing_derate -late 1.0 -cell_delay [get_cells u_fitter]
}

# the chip's neighbours, as the block's own constraints assume them
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# scan shift off
set_case_analysis 0 [get_ports scan_en]
# resets through the synchronizer
set_case_analysis 0 [get_ports test_mode]

# Budgets count from the block's mean port-register clock arrival after the edge at its clock
# pin. The context has no registers of its own, so that arrival is typed for each revision,
# corner and mode from the revision's sign-off and added to the edge at the clock buffer's
# output, which drives the block's clock pin. The port buffers are on the chip's side.
source context/clock_arrivals.tcl
set revision $::env(CONTEXT_REVISION)
set corner $::env(SIGNOFF_CORNER)
set core_arrival [dict get $clock_arrival $revision func $corner clk]
set bus_arrival [dict get $clock_arrival $revision func $corner ahb_clk]
set core [list -clock clk -reference_pin [get_pins u_in_clk/X]]
set bus [list -clock ahb_clk -reference_pin [get_pins u_in_ahb_clk/X]]

proc budget_inputs {reference arrival max ports} {
  set_input_delay {*}$reference -max [expr {$max + $arrival}] $ports
  set_input_delay {*}$reference -min $arrival $ports
}

proc budget_outputs {reference arrival max ports} {
  set_output_delay {*}$reference -max [expr {$max - $arrival}] $ports
  set_output_delay {*}$reference -min [expr {-$arrival}] $ports
}

# hit streams, west
budget_inputs $core $core_arrival 3.2 [get_ports {hit0_* hit1_* hit2_* hit3_*}]

# track input, north
budget_inputs $core $core_arrival 2.9 [get_ports {track_valid track_data[*]}]
budget_outputs $core $core_arrival 2.9 [get_ports track_ready]

# result, east
budget_inputs $core $core_arrival 3.6 [get_ports result_ready]
budget_outputs $core $core_arrival 3.6 [get_ports {result_valid result_data[*]}]

# pass-through, south to north
budget_inputs $core $core_arrival 3.9 [get_ports {daq_in[*]}]
budget_outputs $core $core_arrival 3.9 [get_ports {daq_out[*]}]

# AHB-Lite slave, south
budget_inputs $bus $bus_arrival 4.5 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hready ahb_hwdata[*]}]
budget_outputs $bus $bus_arrival 4.5 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]

# AHB reset, released on ahb_clk, with recovery and removal at the block's registers
budget_inputs $bus $bus_arrival 4.5 [get_ports ahb_rst_n]

# scan ports, idle in this mode but kept timed, chain 9 on the AHB clock
budget_inputs $core $core_arrival 2.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
budget_outputs $core $core_arrival 2.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
budget_inputs $bus $bus_arrival 2.0 [get_ports {scan_in[9]}]
budget_outputs $bus $bus_arrival 2.0 [get_ports {scan_out[9]}]

# core reset
# rst_n is asynchronous and reaches only the block's reset synchronizer, so it keeps the
# block's bound of one core period and no hold check.
set_max_delay 7.142 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
