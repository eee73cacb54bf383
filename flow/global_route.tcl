source flow/settings.tcl
open_stage 4_2_shift_hold
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ROUTING RESOURCES
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_iterations 100 -allow_congestion -verbose \
  -congestion_report_file $reports_dir/congestion.rpt

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports_dir/global_route_timing.txt
report_tns -digits 1 >> $reports_dir/global_route_timing.txt
report_worst_slack -min -digits 1 >> $reports_dir/global_route_timing.txt

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $grt_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin {*}$hold_repair_options
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/congestion_repaired.rpt

check_placement -verbose -report_file_name $reports_dir/global_route_faults.txt

# TIMING
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 >> $reports_dir/global_route_timing.txt
report_tns -digits 1 >> $reports_dir/global_route_timing.txt
report_worst_slack -min -digits 1 >> $reports_dir/global_route_timing.txt
report_checks -path_delay max -group_path_count 20 -format end > $reports_dir/global_route_worst_setup.txt
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $reports_dir/global_route_worst_setup.txt
report_design_area > $reports_dir/global_route_area.txt

save_stage 5_1_global_route
