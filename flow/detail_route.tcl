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

# CONGESTION MAP
# One line for each layer and gcell column: the layer, the column, then the
# usage and capacity of each gcell from south to north.
set grid [[ord::get_db_block] getGCellGrid]
set map [open $reports_dir/congestion_map.txt w]
lassign [lmap name [split $routing_layers -] {[[ord::get_db_tech] findLayer $name] getRoutingLevel}] lowest highest
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < $lowest || [$layer getRoutingLevel] > $highest} {
    continue
  }
  for {set x 0} {$x < [llength [$grid getGridX]]} {incr x} {
    set line [list [$layer getName] $x]
    for {set y 0} {$y < [llength [$grid getGridY]]} {incr y} {
      lappend line [format %d/%d [expr {int([$grid getUsage $layer $x $y])}] [expr {int([$grid getCapacity $layer $x $y])}]]
    }
    puts $map $line
  }
}
close $map

# FILL
# Fillers go in before the router, so nothing is added next to finished wires.
filler_placement $filler_cells
global_connect
check_placement -verbose -report_file_name $reports_dir/filled_faults.txt

# DETAILED ROUTE
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $reports_dir/route_drc.rpt -verbose 1

save_stage 5_2_route
