source flow/settings.tcl
open_stage 5_1_global_route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# GUIDES
# The guides are made again here without -allow_congestion, so a route
# with overflow stops the stage before detailed routing starts.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $reports_dir/congestion_final.rpt

# FILL
# Fillers go in before the router, so nothing is added next to finished wires.
filler_placement $filler_cells
global_connect
check_placement -verbose -report_file_name $reports_dir/filled_faults.txt

# DETAILED ROUTE
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $reports_dir/route_drc.rpt -verbose 1

save_stage 5_2_route
