# Scan shift mode: both clocks at 10 ns, scan enable high
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan enable is held high while the chains shift
set_case_analysis 1 [get_ports scan_en]

source constraints/variation.sdc

# Scan chains
# Chains 0 to 14 shift core registers and chain 15 the AXI registers.
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 4000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 4000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$axi -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$axi -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$axi -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$axi -min 0 [get_ports {scan_out[15]}]

# Functional ports
# They are quiet while the chains shift: 612 ps for the particle, field and brick ports, 750 ps for AXI4-Lite.
set core_inputs [get_ports {part_in_valid part_in_data[*] part_in_last field_out_ready brick_in_valid brick_in_data[*] brick_in_last}]
set core_outputs [get_ports {part_in_ready field_out_valid field_out_data[*] field_out_last field_out_error brick_in_ready}]
set_input_delay {*}$core -max 612 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 612 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi -max 750 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 750 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# Resets
# rst_n and axi_rst_n are asynchronous at the pins and reach only their own two-flop synchronizers,
# so they get a bound instead of a clocked budget.
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
