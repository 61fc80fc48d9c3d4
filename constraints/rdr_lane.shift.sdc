# CLOCK
create_clock -name clk -period 10000 [get_ports clk]

# The top's trunk delivers clk to the lane's clock pins 201.8 to 211.7 ps
# after the chip's clock port at the slow corner, with the late derate (flat
# timing of the assembled top of release 1.4), so the source latency is the
# latest of the four, and lane reports show the whole insertion delay
# against its 600 ps limit. Port delays count from the mean clock arrival at
# the lane's registers, so the source latency moves no path's slack.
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
# Shift mode: test mode on, so rst_n reaches the flops directly.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: flops capture SI and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port delays count from the mean clock arrival at the lane's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# PIX INTERFACE
set pix_inputs [get_ports {pix_valid pix_data[*] pix_first pix_last pix_header[*] pix_trailer[*]}]
set_input_delay {*}$outside -max 4000 $pix_inputs
set_input_delay {*}$outside -min 0 $pix_inputs
set_output_delay {*}$outside -max 4000 [get_ports pix_ready]
set_output_delay {*}$outside -min 0 [get_ports pix_ready]

# EST INTERFACE
set est_outputs [get_ports {est_valid est_shift_x[*] est_shift_y[*]}]
set_output_delay {*}$outside -max 4000 $est_outputs
set_output_delay {*}$outside -min 0 $est_outputs

# CAND INTERFACE
set_input_delay {*}$outside -max 4000 [get_ports cand_ready]
set_input_delay {*}$outside -min 0 [get_ports cand_ready]
set cand_outputs [get_ports {cand_valid cand_data[*]}]
set_output_delay {*}$outside -max 4000 $cand_outputs
set_output_delay {*}$outside -min 0 $cand_outputs

# RESET
# rst_n comes from the top's synchronizer on clk and is registered at the
# lane boundary.
set_input_delay {*}$outside -max 4000 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# SCAN PORTS
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 4000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
