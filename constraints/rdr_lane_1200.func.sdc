# CLOCK
create_clock -name clk -period 833 [get_ports clk]

# The top's tree delivers clk to every lane clock pin within 10 ps of this
# source latency at the slow corner, and the lane's flow reads the same
# figure. Port delays count from the mean clock arrival at the lane's
# registers, so the source latency moves no path's slack.
set_clock_latency -source 212 [get_clocks clk]

set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so they take twice the derate of
# the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x28}]

# Their setup and hold checks take the same 10%, so every SRAM input is held
# to 55 ps of hold at each corner.
set_timing_derate -cell_check -early 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -cell_check -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x28}]

# MODE
# Functional mode: test mode off, so the lane's reset register is in use.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: flops capture D and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port delays count from the mean clock arrival at the lane's registers.
# They started at half a period outside every port and were rebudgeted once
# from flat timing of the assembled top with extracted parasitics (run record
# Release 1.5): each is the external delay that the top leaves the port
# group, worst over the four instances, at the slow corner for -max and the
# fast corner for -min, plus a margin of 10% or 20 ps, whichever is larger,
# rounded outwards to 5 ps. One set serves every instance, mirrored or not.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# PIX INTERFACE
set pix_inputs [get_ports {pix_valid pix_data[*] pix_first pix_last pix_header[*] pix_trailer[*]}]
set_input_delay {*}$outside -max 490 $pix_inputs
set_input_delay {*}$outside -min 20 $pix_inputs
set_output_delay {*}$outside -max 515 [get_ports pix_ready]
set_output_delay {*}$outside -min 35 [get_ports pix_ready]

# EST INTERFACE
set est_outputs [get_ports {est_valid est_shift_x[*] est_shift_y[*]}]
set_output_delay {*}$outside -max 520 $est_outputs
set_output_delay {*}$outside -min -20 $est_outputs

# CAND INTERFACE
set_input_delay {*}$outside -max 250 [get_ports cand_ready]
set_input_delay {*}$outside -min 15 [get_ports cand_ready]
set cand_outputs [get_ports {cand_valid cand_data[*]}]
set_output_delay {*}$outside -max 265 $cand_outputs
set_output_delay {*}$outside -min -20 $cand_outputs

# RESET
# rst_n comes from the top's synchronizer on clk and is registered at the
# lane boundary.
set_input_delay {*}$outside -max 470 [get_ports rst_n]
set_input_delay {*}$outside -min 95 [get_ports rst_n]

# SCAN PORTS
# scan_en and test_mode are held by case analysis in this mode and take the
# figures of scan_in.
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 525 $scan_inputs
set_input_delay {*}$outside -min 5 $scan_inputs
set_output_delay {*}$outside -max 490 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 20 [get_ports {scan_out[*]}]
