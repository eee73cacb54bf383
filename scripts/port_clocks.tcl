source flow/settings.tcl

# One corner a session, since the timer mixes the latencies of corners that
# are loaded together.
set corner $::env(CLOCK_CORNER)
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db $results_dir/6_final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $results_dir/6_final.spef

# REGISTERS AT THE PORTS
# A register is at a port when a path without another register joins them.
proc clock_pin {inst} {
  foreach name {CLK clk} {
    set pin [get_pins -quiet [get_full_name $inst]/$name]
    if {[llength $pin]} {
      return $pin
    }
  }
  error "no clock pin on [get_full_name $inst]"
}

set port_registers {}
foreach port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] in {clk axi_clk rst_n axi_rst_n scan_en}} {
    continue
  }
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach port [get_ports -filter "direction == output"] {
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    if {[get_property $pin is_port]} {
      continue
    }
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}

# ARRIVALS
# Each clock pin's arrival is taken midway between its early and late edge.
proc arrival {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

set report [open $reports_dir/port_clocks_$corner.txt w]
puts $report [format "%-8s %-6s %6s %9s %9s %9s %9s %9s %9s" clock corner ports \
  "all mean" "port min" "port mean" "port max" "skew" "off mean"]
foreach clock {clk axi_clk} {
  set all {}
  set ports {}
  foreach inst [all_registers -clock $clock -cells] {
    if {[string match fakeram* [get_property $inst ref_name]]} {
      continue
    }
    set time [arrival [clock_pin $inst]]
    lappend all $time
    if {[dict exists $port_registers [get_full_name $inst]]} {
      lappend ports $time
    }
  }
  if {![llength $all] || ![llength $ports]} {
    error "no registers of $clock found"
  }
  set all_mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set port_mean [expr {[tcl::mathop::+ {*}$ports] / [llength $ports]}]
  set port_min [tcl::mathfunc::min {*}$ports]
  set port_max [tcl::mathfunc::max {*}$ports]
  set off [expr {max($port_max - $all_mean, $all_mean - $port_min)}]
  puts $report [format "%-8s %-6s %6d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $clock $corner [llength $ports] \
    $all_mean $port_min $port_mean $port_max [expr {$port_max - $port_min}] $off]
}
close $report
