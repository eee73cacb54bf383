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

proc port_registers {} {
  set registers {}
  foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] in {clk axi_clk rst_n axi_rst_n scan_en}} {
      continue
    }
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      dict set registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach port [get_ports -filter "direction == output"] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      if {[get_property $pin is_port]} {
        continue
      }
      dict set registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  return $registers
}

# ARRIVALS
# Each clock pin's arrival is taken midway between its early and late edge,
# with one corner loaded. The SRAMs are left out, as they are not registers
# of the ports.
proc arrival {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Returns the mean over all registers of the clock, then the mean, least and
# greatest arrival over those at the ports, and their count.
proc clock_arrivals {clock port_registers} {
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
  return [list [mean $all] [mean $ports] [tcl::mathfunc::min {*}$ports] [tcl::mathfunc::max {*}$ports] \
    [llength $ports]]
}
