source flow/settings.tcl
open_stage 4_1_cts

# SHIFT MODE
# With scan_en high every flop loads its neighbour in the chain through a
# short wire, so hold is repaired here in shift mode. Functional paths are
# cut at the scan muxes and keep their timing.
set ::clock_tree_built 1
read_constraints constraints/shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_worst_slack -min -digits 1 > $reports_dir/shift_hold.txt
repair_timing -hold -hold_margin $cts_hold_margin {*}$hold_repair_options
detailed_placement
check_placement -verbose -report_file_name $reports_dir/shift_hold_faults.txt

estimate_parasitics -placement
report_worst_slack -min -digits 1 >> $reports_dir/shift_hold.txt
report_checks -path_delay min -group_path_count 10 -format end >> $reports_dir/shift_hold.txt

save_stage 4_2_shift_hold
