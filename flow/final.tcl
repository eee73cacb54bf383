source flow/settings.tcl
set final_from 5_3_clock_trim
if {[info exists ::env(FINAL_FROM)]} {
  set final_from $::env(FINAL_FROM)
}
open_stage $final_from
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# CHECKS
global_connect
check_placement -verbose -report_file_name $reports_dir/final_placement_faults.txt
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports_dir/final_power_grid_$net.rpt
}

# The database and DEF are written before extraction, which would drop the
# router's patches.
save_stage 6_final
write_def $results_dir/6_final.def
write_verilog -remove_cells $physical_cells $results_dir/6_final.v

# TIMING ON EXTRACTED WIRES
# The timer sees the extracted wires once they are read back as SPEF.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results_dir/6_final.spef
}
report_parasitic_annotation > $reports_dir/final_annotation.txt
report_worst_slack -max -digits 1 > $reports_dir/final_timing.txt
report_tns -digits 1 >> $reports_dir/final_timing.txt
foreach corner {slow fast} {
  report_checks -path_delay min -corner $corner -format end -group_path_count 2 -digits 1 \
    >> $reports_dir/final_timing.txt
}
report_checks -path_delay max -group_path_count 20 -format end > $reports_dir/final_worst_setup.txt
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $reports_dir/final_worst_setup.txt
report_checks -path_delay min -group_path_count 20 -format end > $reports_dir/final_worst_hold.txt
report_clock_skew > $reports_dir/final_skew.txt

# PATHS BETWEEN THE CLOCKS
set crossing_report [open $reports_dir/final_crossings.txt w]
foreach {from to} {clk axi_clk axi_clk clk} {
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      set path [find_timing_paths -path_delay $delay -corner $corner -from [get_clocks $from] -to [get_clocks $to]]
      puts $crossing_report [format "%-8s -> %-8s %-5s %-6s %8.1f ps" $from $to $corner $check [get_property $path slack]]
    }
  }
}
close $crossing_report
report_design_area > $reports_dir/final_area.txt
