source flow/settings.tcl
open_stage 3_2_scan_stitch
read_constraints

# SPARE CELLS
# Added after the chains are stitched, so that no chain takes a spare flop
source flow/spares.tcl

# PORT BUFFERS
# Every port that switches gets a buffer of its own next to its pin.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# REPAIR
estimate_parasitics -placement
repair_design

# LEGALIZATION
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose -report_file_name $reports_dir/detail_place_faults.txt

# SUPPLIES
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports_dir/power_grid_$net.rpt
}

# TIMING
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports_dir/detail_place_timing.txt
report_tns -digits 1 >> $reports_dir/detail_place_timing.txt

# Worst path of each pair of units, for the owners of the RTL
set report [open $reports_dir/detail_place_timing.txt a]
puts $report ""
puts $report [format "%-9s %-16s %-16s %s" slack "start unit" "end unit" "startpoint -> endpoint"]
set seen {}
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
  if {[get_property $path slack] >= 0} {
    break
  }
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set units {}
  foreach point [list $start $end] {
    if {![regexp {^(u_[a-z0-9_]+)[./]} $point -> unit]} {
      set unit top
    }
    lappend units $unit
  }
  if {$units in $seen} {
    continue
  }
  lappend seen $units
  puts $report [format "%-9.1f %-16s %-16s %s -> %s" [get_property $path slack] {*}$units $start $end]
}
close $report

report_design_area > $reports_dir/detail_place_area.txt

save_stage 3_3_detail_place
write_def $results_dir/3_3_detail_place.def
