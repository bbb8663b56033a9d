# Daroca-ISP functional mode

# Clocks
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_rx -period 6274.5 [get_ports clk_rx]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 188.2 [get_clocks clk_rx]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_rx pclk}]

# Test controls
# Function mode holds the scan multiplexers and the reset bypass on their functional inputs.
# The flow's constraints leave scan_en free (constraints/flow.sdc), so that
# design repair sees the scan enable tree as well; scan_en has no input delay
# here, so no path from the port itself is timed.
set_case_analysis 0 [get_ports scan_mode]
if {![info exists ::flow_scan_en_free] || !$::flow_scan_en_free} {
  set_case_analysis 0 [get_ports scan_en]
}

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

# Port budgets
source /opt/signoff/sdc.tcl

# Link, against the clk_rx pin
set link_inputs [get_ports {link_data[*] link_kchar[*] link_valid}]
set_input_delay -clock clk_rx -max 2500 $link_inputs
set_input_delay -clock clk_rx -min 2500 $link_inputs

# Video out, against the mean clk_core arrival
set core_arrival [at_mean_arrival clk_core]
set video_outputs [get_ports {vid_data[*] vid_sof vid_eof vid_sol vid_eol vid_valid}]
set_output_delay {*}$core_arrival -max 500 $video_outputs
set_output_delay {*}$core_arrival -min 500 $video_outputs
set_input_delay {*}$core_arrival -max 450 [get_ports vid_ready]
set_input_delay {*}$core_arrival -min 450 [get_ports vid_ready]

# APB, against the mean pclk arrival
set apb_arrival [at_mean_arrival pclk]
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*] pstrb[*] pprot[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr irq}]
set_input_delay {*}$apb_arrival -max 5500 $apb_inputs
set_input_delay {*}$apb_arrival -min 5500 $apb_inputs
set_output_delay {*}$apb_arrival -max 5500 $apb_outputs
set_output_delay {*}$apb_arrival -min 5500 $apb_outputs

# Resets
# rst_core_n is asserted asynchronously and released through its reset_sync, so it is bounded to one clk_core period.
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] 1000
# rst_rx_n is asserted asynchronously and released through its reset_sync, so it is bounded to one clk_rx period.
set_max_delay -ignore_clock_latency -from [get_ports rst_rx_n] 6274.5
# presetn is asserted asynchronously and released through its reset_sync, so it is bounded to one pclk period.
set_max_delay -ignore_clock_latency -from [get_ports presetn] 10000
# Asynchronous assertion has no hold requirement, and the release is synchronized.
set_false_path -hold -from [get_ports {rst_core_n rst_rx_n presetn}]

# Scan chains
# The scan ports carry no data while scan_en is 0, so each is bounded to one clk_core period like a static input.
set_max_delay -ignore_clock_latency -from [get_ports {scan_in[*]}] 1000
# Function mode has no hold requirement on the static scan inputs.
set_false_path -hold -from [get_ports {scan_in[*]}]
# The scan outputs are read only in shift mode, so in function mode each is bounded to one clk_core period.
set_max_delay -ignore_clock_latency -to [get_ports {scan_out[*]}] 1000
# Function mode has no hold requirement on the scan outputs.
set_false_path -hold -to [get_ports {scan_out[*]}]

# Clock crossings
# Every crossing goes through a two-flop synchronizer or carries data held stable behind one, so each is bounded to one period of the faster clock.
set_max_delay -ignore_clock_latency -from [get_clocks {clk_rx pclk}] -to [get_clocks clk_core] 1000
# Crossings out of clk_core are bounded to one clk_core period.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks {clk_rx pclk}] 1000
# Crossings from clk_rx to pclk are bounded to one clk_rx period.
set_max_delay -ignore_clock_latency -from [get_clocks clk_rx] -to [get_clocks pclk] 6274.5
# Crossings from pclk to clk_rx are bounded to one clk_rx period.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_rx] 6274.5
# The three clocks are asynchronous, so no hold check applies between them.
set_false_path -hold -from [get_clocks clk_rx] -to [get_clocks {clk_core pclk}]
# No hold check out of clk_core into the asynchronous clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks {clk_rx pclk}]
# No hold check out of pclk into the asynchronous clocks.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks {clk_core clk_rx}]
