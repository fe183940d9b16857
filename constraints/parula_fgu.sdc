# Parula-FGU functional constraints (ps, fF), read by the flow with scan_en left free
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 941.176 [get_ports clk]

# axi_clk is divided from the core's source and rises with every other clk edge, so the two are timed
# as one synchronous pair.
create_clock -name axi_clk -period 1882.353 -waveform {0 941.176} [get_ports axi_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source constraints/variation.sdc

# Particle and field ports
set core [at_mean_arrival clk]
set particle_inputs [get_ports {part_in_valid part_in_data[*] part_in_last}]
set field_inputs [get_ports field_out_ready]
set_input_delay {*}$core -max 612 [concat $particle_inputs $field_inputs]
set_input_delay {*}$core -min 0 [concat $particle_inputs $field_inputs]

set stream_outputs [get_ports {part_in_ready field_out_valid field_out_data[*] field_out_last field_out_error}]
set_output_delay {*}$core -max 612 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# Brick stream
set brick_inputs [get_ports {brick_in_valid brick_in_data[*] brick_in_last}]
set_input_delay {*}$core -max 425 $brick_inputs
set_input_delay {*}$core -min 0 $brick_inputs
set_output_delay {*}$core -max 425 [get_ports brick_in_ready]
set_output_delay {*}$core -min 0 [get_ports brick_in_ready]

# AXI4-Lite
set axi [at_mean_arrival axi_clk]
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi -max 750 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 750 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# Scan enable
# It settles before any capture clock, so the flow gets the whole period to fan it out to
# every scan flop and clock gate. Sign-off holds it by case analysis in each mode.
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# Scan ports at functional speed
# Chains 0 to 14 hold core registers and chain 15 the AXI registers. Half a period is budgeted
# outside, which the shift mode's 10 ns clock relaxes.
set_input_delay {*}$core -max 470 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_output_delay {*}$core -max 470 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$axi -max 940 [get_ports {scan_in[15]}]
set_input_delay {*}$axi -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$axi -max 940 [get_ports {scan_out[15]}]
set_output_delay {*}$axi -min 0 [get_ports {scan_out[15]}]

# Resets
# rst_n and axi_rst_n are asynchronous at the pins and reach only their own two-flop synchronizers,
# so they get a bound instead of a clocked budget.
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
