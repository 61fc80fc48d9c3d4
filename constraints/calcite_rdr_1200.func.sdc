# CLOCKS
create_clock -name clk -period 833 -waveform {0 416.5} [get_ports clk]

# axi_clk is clk divided by two in the chip's clock controller, with its rising
# edges on every second clk edge. Both start at time 0, so the two clocks are
# timed together and the request/acknowledge handshake between them is checked
# as ordinary synchronous paths.
create_clock -name axi_clk -period 1666 -waveform {0 833} [get_ports axi_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# Functional mode holds the scan enable and the test mode low, which selects
# the functional data inputs of the scan flops and the synchronized resets.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# BUDGETS FROM THE MEAN CLOCK ARRIVAL
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# INGRESS
set ingress_inputs [get_ports {in_valid in_first in_data[*] in_header[*]}]
set_input_delay {*}$core_outside -max 420 $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max 420 [get_ports in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports in_ready]

# EGRESS
set egress_outputs [get_ports {out_valid out_data[*]}]
set_input_delay {*}$core_outside -max 380 [get_ports out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports out_ready]
set_output_delay {*}$core_outside -max 380 $egress_outputs
set_output_delay {*}$core_outside -min 0 $egress_outputs

# AXI4-LITE
set axi_inputs [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set axi_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
set_input_delay {*}$axi_outside -max 940 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 940 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# RESETS
# rst_n and axi_rst_n are asynchronous and enter only through their reset
# synchronizers, whose two flops resolve the release. The wire from the port is
# bounded to one core period, and the hold check is removed because no clock
# launches the reset.
set reset_inputs [get_ports {rst_n axi_rst_n}]
set_max_delay 833 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# TEST
# The scan ports are static in functional mode. They are timed against the
# clock of their chain with the 94 ps and 189 ps outside of the 1.06 GHz
# grade, so that their paths stay checked.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$core_outside -max 94 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 94 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$axi_outside -max 189 [get_ports {scan_in[9]}]
set_input_delay {*}$axi_outside -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$axi_outside -max 189 [get_ports {scan_out[9]}]
set_output_delay {*}$axi_outside -min 0 [get_ports {scan_out[9]}]
