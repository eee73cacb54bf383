source flow/settings.tcl
source flow/clock_means.tcl

# One corner a session, since the timer mixes the latencies of corners that
# are loaded together.
set corner $::env(CLOCK_CORNER)
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db $results_dir/5_2_route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/5_2_route_$corner.spef
read_spef $results_dir/5_2_route_$corner.spef

# CANDIDATES
# Each candidate gives the first buffers of the delay chain, counted from the
# port, another threshold voltage. The cells keep their footprint and pins,
# so the routing stands as it is.
set chain [lsort -dictionary [lmap cell [get_cells axi_clk_delay*] {get_full_name $cell}]]
if {![llength $chain]} {
  error "no delay chain on axi_clk"
}
unset_dont_touch [get_cells $chain]
set registers [port_registers]
set table [open $reports_dir/clock_trim_$corner.tsv w]
puts $table "flavor\tcount\tclk_all\tclk_port\taxi_all\taxi_port"
foreach flavor {SL R} {
  for {set count 0} {$count <= [llength $chain]} {incr count} {
    if {$flavor eq "R" && $count == 0} {
      continue
    }
    foreach buffer [lrange $chain 0 [expr {$count - 1}]] {
      replace_cell $buffer [string map [list _L _$flavor] $balance_buffer]
    }
    set row [list $flavor $count]
    foreach clock {clk axi_clk} {
      lassign [clock_arrivals $clock $registers] all_mean port_mean
      lappend row [format %.2f $all_mean] [format %.2f $port_mean]
    }
    puts $table [join $row \t]
    foreach buffer $chain {
      replace_cell $buffer $balance_buffer
    }
  }
}
close $table
