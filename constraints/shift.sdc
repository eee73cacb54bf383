source /opt/signoff/sdc.tcl

# CLOCKS
# The tester drives both clock ports with the same 100 MHz shift clock.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# SCAN MODE
# Shift mode holds the scan enable high, so every scan flop loads its
# neighbour in the chain and every clock gate is forced open.
set_case_analysis 1 [get_ports scan_en]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# RESETS
# rst_n and axi_rst_n are asynchronous and reach only their two-flop
# synchronizers, so they are bounded to one clk period and have no hold check.
set_max_delay 930 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]

# PORTS ON CLK
# Every port has half the shift period, against the clock of its side.
set core_arrival [at_mean_arrival clk]
set core_in [get_ports -filter "direction == input" {re_* harq_* dec_* scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_out [get_ports -filter "direction == output" {re_* harq_* dec_* uci_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_arrival -max 5000 $core_in
set_input_delay {*}$core_arrival -min 0 $core_in
set_output_delay {*}$core_arrival -max 5000 $core_out
set_output_delay {*}$core_arrival -min 0 $core_out

# PORTS ON AXI_CLK
set axi_arrival [at_mean_arrival axi_clk]
set axi_in [get_ports -filter "direction == input" {s_axi_* scan_in[8]}]
set axi_out [get_ports -filter "direction == output" {s_axi_* scan_out[8]}]
set_input_delay {*}$axi_arrival -max 5000 $axi_in
set_input_delay {*}$axi_arrival -min 0 $axi_in
set_output_delay {*}$axi_arrival -max 5000 $axi_out
set_output_delay {*}$axi_arrival -min 0 $axi_out
