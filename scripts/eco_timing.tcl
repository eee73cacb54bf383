source flow/settings.tcl
source $::env(ECO_PLAN)

# One corner and mode a session, since the timer mixes the latencies of
# corners that are loaded together.
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db $results_dir/6_final.odb
set ::clock_tree_built 1

# NEW PATHS
# Setup and hold of every path through the ECO's cells, into and out of each
# new register's scan pins, and to each new port, in both modes.
set report [open $reports_dir/eco_timing_${mode}_$corner.txt w]
puts $report [format "%-6s %-6s %-44s %10s %10s" mode corner paths "setup ps" "hold ps"]
foreach mode [list $mode] {
  read_constraints constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  read_spef $results_dir/6_final.spef
  set cells [get_cells [lmap entry $eco_cells {lindex $entry 0}]]
  set groups [list "through the new cells" [list -through [get_pins -of_objects $cells]]]
  foreach entry $eco_registers {
    set name [lindex $entry 0]
    set scan_out [get_nets -of_objects [get_pins $name/QN]]
    lappend groups "into $name/SI" [list -to [get_pins $name/SI]]
    lappend groups "from $name to the next scan input" [list -from [get_pins $name/CLK] \
      -to [get_pins -of_objects $scan_out -filter "direction == input && name == SI"]]
  }
  foreach entry $eco_ports {
    lappend groups "to [lindex $entry 0]" [list -to [get_ports [lindex $entry 0]]]
  }
  foreach {label options} $groups {
    set slacks {}
    foreach delay {max min} {
      set path [find_timing_paths -path_delay $delay {*}$options]
      lappend slacks [expr {[llength $path] ? [format %.1f [get_property $path slack]] : "none"}]
    }
    puts $report [format "%-6s %-6s %-44s %10s %10s" $mode $corner $label {*}$slacks]
  }
}
close $report
