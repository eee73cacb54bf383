source flow/settings.tcl
read_timing_libraries
read_db $::env(CLOCK_SOURCE)

set chain [get_cells axi_clk_delay*]
if {![llength $chain]} {
  error "no delay chain on axi_clk"
}
unset_dont_touch $chain
foreach buffer $chain {
  replace_cell [get_full_name $buffer] BUFx4_ASAP7_75t_R
}
write_db $::env(CLOCK_DAMAGED)
