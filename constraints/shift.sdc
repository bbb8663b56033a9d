# Daroca-ISP scan shift mode

# Clocks
create_clock -name scan_clk -period 10000 [get_ports {clk_core clk_rx pclk}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Test controls
# Shift mode selects the scan inputs of every flip-flop, opens every clock gate and passes the resets straight through.
set_case_analysis 1 [get_ports {scan_mode scan_en}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set memory_cells [get_lib_cells {*/fakeram7_2048x39 */fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $memory_cells
set_timing_derate -late 1.10 -cell_delay $memory_cells

# Port budgets, against the mean scan_clk arrival
source /opt/signoff/sdc.tcl
set scan_arrival [at_mean_arrival scan_clk]
set data_inputs [all_inputs -no_clocks]
set_input_delay {*}$scan_arrival -max 4000 $data_inputs
set_input_delay {*}$scan_arrival -min 0 $data_inputs
set_output_delay {*}$scan_arrival -max 4000 [all_outputs]
set_output_delay {*}$scan_arrival -min 0 [all_outputs]
