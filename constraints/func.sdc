source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 930 [get_ports clk]

# The chip's clock controller divides clk by two, so axi_clk rises with every
# second clk edge and paths between the two are timed in one clk period.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_clk]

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
# Functional mode holds the scan enable low, which selects the data inputs of
# every scan flop and leaves the clock gates to their enables.
set_case_analysis 0 [get_ports scan_en]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# RESETS
# rst_n and axi_rst_n are asynchronous and reach only their two-flop
# synchronizers, so they are bounded to one clk period and have no hold check.
set_max_delay 930 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]

# RE INPUT, WEST
set core_arrival [at_mean_arrival clk]
set re_in [get_ports -filter "direction == input" re_*]
set re_out [get_ports -filter "direction == output" re_*]
set_input_delay {*}$core_arrival -max 420 $re_in
set_input_delay {*}$core_arrival -min 0 $re_in
set_output_delay {*}$core_arrival -max 420 $re_out
set_output_delay {*}$core_arrival -min 0 $re_out

# HARQ STORE, EAST
set harq_in [get_ports -filter "direction == input" harq_*]
set harq_out [get_ports -filter "direction == output" harq_*]
set_input_delay {*}$core_arrival -max 465 $harq_in
set_input_delay {*}$core_arrival -min 0 $harq_in
set_output_delay {*}$core_arrival -max 465 $harq_out
set_output_delay {*}$core_arrival -min 0 $harq_out

# TURBO DECODER OUTPUT, EAST
set dec_in [get_ports -filter "direction == input" dec_*]
set dec_out [get_ports -filter "direction == output" dec_*]
set_input_delay {*}$core_arrival -max 330 $dec_in
set_input_delay {*}$core_arrival -min 0 $dec_in
set_output_delay {*}$core_arrival -max 330 $dec_out
set_output_delay {*}$core_arrival -min 0 $dec_out

# UCI REPORTS, NORTH
set uci_out [get_ports -filter "direction == output" uci_*]
set_output_delay {*}$core_arrival -max 465 $uci_out
set_output_delay {*}$core_arrival -min 0 $uci_out

# AXI4-LITE, NORTH
set axi_arrival [at_mean_arrival axi_clk]
set axi_in [get_ports -filter "direction == input" s_axi_*]
set axi_out [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi_arrival -max 930 $axi_in
set_input_delay {*}$axi_arrival -min 0 $axi_in
set_output_delay {*}$axi_arrival -max 930 $axi_out
set_output_delay {*}$axi_arrival -min 0 $axi_out

# SCAN, SOUTH
# Chains 0 to 7 run on clk and chain 8 on axi_clk.
set scan_core_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_arrival -max 465 $scan_core_in
set_input_delay {*}$core_arrival -min 0 $scan_core_in
set_output_delay {*}$core_arrival -max 465 $scan_core_out
set_output_delay {*}$core_arrival -min 0 $scan_core_out
set_input_delay {*}$axi_arrival -max 465 [get_ports {scan_in[8]}]
set_input_delay {*}$axi_arrival -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$axi_arrival -max 465 [get_ports {scan_out[8]}]
set_output_delay {*}$axi_arrival -min 0 [get_ports {scan_out[8]}]
