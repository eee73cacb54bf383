source flow/settings.tcl
source flow/clock_means.tcl

# One corner a session, since the timer mixes the latencies of corners that
# are loaded together.
set corner $::env(CLOCK_CORNER)
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}

# A copy of the database, its parasitics and the report may be named apart.
set database $results_dir/6_final.odb
set spef $results_dir/6_final.spef
set report_file $reports_dir/port_clocks_$corner.txt
foreach {variable name} {database CLOCK_DATABASE spef CLOCK_SPEF report_file CLOCK_REPORT} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}
read_db $database
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $spef

set registers [port_registers]
set report [open $report_file w]
puts $report [format "%-8s %-6s %6s %9s %9s %9s %9s %9s %9s" clock corner ports \
  "all mean" "port min" "port mean" "port max" "skew" "off mean"]
foreach clock {clk axi_clk} {
  lassign [clock_arrivals $clock $registers] all_mean port_mean port_min port_max count
  dict set means $clock [list $all_mean $port_mean]
  set off [expr {max($port_max - $all_mean, $all_mean - $port_min)}]
  puts $report [format "%-8s %-6s %6d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $clock $corner $count \
    $all_mean $port_min $port_mean $port_max [expr {$port_max - $port_min}] $off]
}

# ALIGNMENT
# Paths between the clocks are timed in one clk period, so the two clocks'
# registers must arrive together, within the project's 10 ps.
lassign [dict get $means clk] clk_all clk_port
lassign [dict get $means axi_clk] axi_all axi_port
set all_gap [expr {$axi_all - $clk_all}]
set port_gap [expr {$axi_port - $clk_port}]
puts $report [format "axi_clk - clk: all registers %.1f ps, port registers %.1f ps, limit 10.0 ps" $all_gap $port_gap]
if {abs($all_gap) <= 10.0 && abs($port_gap) <= 10.0} {
  puts $report "PORT_CLOCKS PASS $corner: the clocks' means lie within 10 ps"
} else {
  puts $report "PORT_CLOCKS FAIL $corner: the clocks' means lie [format %.1f [expr {max(abs($all_gap), abs($port_gap))}]] ps apart"
}
close $report
