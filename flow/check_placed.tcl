source flow/settings.tcl
open_stage 3_2_scan_stitch

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set faults {}

# CONSTRAINTS
read_constraints
check_setup -verbose > $reports_dir/check_setup.txt

# An asynchronous input is timed by its set_max_delay alone and has no input
# delay, so the timer lists it, and the endpoints that it reaches, as open.
# Those are taken out. Every other gap is a fault.
write_sdc $reports_dir/constraints_as_read.sdc
set file [open $reports_dir/constraints_as_read.sdc]
set written [string map [list "\\\n" " "] [read $file]]
close $file
set asynchronous {}
foreach command [split $written \n] {
  if {[regexp {^set_max_delay .*-from (.*)$} $command -> from]} {
    regsub { -to .*$} $from {} from
    foreach {match port} [regexp -all -inline {get_ports \{([^\}]+)\}} $from] {
      lappend asynchronous $port
    }
  }
}
set reached {}
if {[llength $asynchronous] > 0} {
  set reached [lmap pin [get_fanout -from [get_ports $asynchronous] -endpoints_only] {get_full_name $pin}]
}

set file [open $reports_dir/check_setup.txt]
set section {}
foreach line [split [read $file] \n] {
  if {[regexp {^Warning: (.*)$} $line -> section]} {
    if {![regexp {missing set_input_delay|unconstrained endpoints} $section]} {
      lappend faults "constraints: $section"
    }
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    if {[string match *missing\ set_input_delay* $section] && $name ni $asynchronous} {
      lappend faults "constraints: input $name has no input delay"
    } elseif {[string match *unconstrained* $section] && $name ni $reached} {
      lappend faults "constraints: endpoint $name is unconstrained"
    }
  }
}
close $file

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend faults "macro $name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macro $name overlaps [$other getName]"
    }
  }
  set halo [expr {int(round($macro_halo * $dbu)) - 1}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$row_box xMax]
        && [$row_box yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$row_box yMax]} {
      lappend faults "row [$row getName] reaches into the keep-out of macro $name"
    }
  }
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
    }
  }
}

# Cells are not yet on their rows, so the grid is checked with its macros
# and ports alone. Detailed placement checks it again with every cell.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $reports_dir/power_grid_$net.rpt} message]} {
    lappend faults "power grid of $net: $message"
  }
}

set report [open $reports_dir/check_placed.txt w]
foreach fault $faults {
  puts $report $fault
}
puts $report "faults [llength $faults]"
close $report

if {[llength $faults] > 0} {
  error "[llength $faults] faults after placement, first: [lindex $faults 0]"
}
