source flow/settings.tcl

# One corner a session, as for the views
set corner $::env(PORT_CORNER)
set mode $::env(PORT_MODE)
set table_file $::env(PORT_TABLE)
set model ""
if {[info exists ::env(PORT_MODEL)]} {
  set model $::env(PORT_MODEL)
}
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}

# FLAT DATABASE OR MODEL
# The model stands in a wrapper with the block's own ports, declared as in
# the final netlist.
set netlist $results_dir/6_final.v
if {$model eq ""} {
  read_db $results_dir/6_final.odb
} else {
  read_liberty $model
  set names {}
  set declarations {}
  set source [open $netlist]
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([\w$]+)\s*;} $line -> direction range name]} {
      lappend names $name
      lappend declarations "  $direction $range$name;"
    } elseif {[regexp {^\s*(wire\s|[A-Za-z]\w*\s+[\\\w])} $line] && [llength $names]} {
      break
    }
  }
  close $source
  if {![llength $names]} {
    error "no port declarations in $netlist"
  }
  set wrapper_file [file rootname $table_file].v
  set wrapper [open $wrapper_file w]
  puts $wrapper "module aulrx_wrapper ([join $names {, }]);"
  puts $wrapper [join $declarations \n]
  puts $wrapper "  aulrx u_block ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $wrapper_file
  link_design aulrx_wrapper
}

# CONSTRAINTS
# Port delays count from the clock edge at the port, so that the flat block
# and the model are timed alike. The ports have no driving cell, as when the
# models were written: a driver would see the model's one pin capacitance
# instead of the extracted net, and at clk, whose port lies some way from the
# tree's root, that alone put the model 3.2 ps late. A Liberty model cannot carry the resets'
# set_max_delay -ignore_clock_latency, so the reset inputs are timed against
# both clocks like the other inputs. The model's delays carry no derates, so
# the wrapper takes the SDC's derates as the flat block does.
set source [open constraints/$mode.sdc]
set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_max_delay\s.*rst_n}]
set lines [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
close $source
lappend lines {set_input_delay 0 -clock clk [get_ports {rst_n axi_rst_n}]}
lappend lines {set_input_delay 0 -clock axi_clk -add_delay [get_ports {rst_n axi_rst_n}]}
set port_sdc [file rootname $table_file].sdc
set copy [open $port_sdc w]
puts $copy [join $lines \n]
close $copy
read_sdc $port_sdc
set_propagated_clock [all_clocks]
if {$model eq ""} {
  read_spef $results_dir/6_final.spef
}

# PORTS
# Worst setup and hold slack of the paths from each input and to each
# output, and the latest and earliest arrival at each output.
proc worst {args} {
  set path [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if {![llength $path]} {
    return {}
  }
  return [get_property [lindex $path 0] slack]
}

proc arrival {port side} {
  set path [find_timing_paths -to $port -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $path]} {
    return {}
  }
  return [get_property [lindex [get_property [lindex $path 0] points] end] arrival]
}

set table [open $table_file w]
puts $table [join {port direction setup hold late early} \t]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {clk axi_clk}} {
    continue
  }
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set row [list $name input [worst -from $port -path_delay max] [worst -from $port -path_delay min] {} {}]
  } else {
    set row [list $name output [worst -to $port -path_delay max] [worst -to $port -path_delay min] \
      [arrival $port max] [arrival $port min]]
  }
  puts $table [join [lmap value $row {expr {$value eq "" ? "-" : $value}}] \t]
}
close $table
