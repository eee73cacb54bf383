source flow/settings.tcl
open_stage 2_3_scan_swap

read_constraints

# PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max > $reports_dir/global_place_timing.txt
report_tns >> $reports_dir/global_place_timing.txt

save_stage 3_1_global_place
