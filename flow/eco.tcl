# FUNCTIONAL ECO ON THE RELEASED LAYOUT
# Opens the released final database, adds the port, registers and cone cells
# that scripts/eco_plan.py found in the patched synthesized netlist, places
# each new cell on filler and decap sites only, and routes the nets that
# changed. Every released cell keeps its master and place, and every wire of
# a net whose pins did not change stays as it was.
source flow/settings.tcl
set base_dir $::env(ECO_BASE)
set plan $::env(ECO_PLAN)
source $plan

read_timing_libraries
read_db $base_dir/6_final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_log [open $reports_dir/eco_edit.txt w]
proc note {text} {
  puts $::eco_log $text
  puts $text
}

# The router's incremental mode follows every change made from here on.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental -allow_congestion

proc is_signal_pin {iterm} {
  return [expr {[[$iterm getMTerm] getSigType] ni {POWER GROUND}}]
}

proc fail {text} {
  error "eco: $text"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# PORTS
# Each new output takes the first free M5 track on the north edge east of the
# UCI pins, with the gap that the closest UCI pins keep to every pin and
# strap.
set m5 [[$db getTech] findLayer $pin_layer_vertical]
set die [$block getDieArea]
set pin_half_width 12
set pin_half_height 42
set track_grid [$block findTrackGrid $m5]
set track_xs [lsort -integer [$track_grid getGridX]]

set span_low [expr {int([lindex $uci_pin_span 0] * [$die xMax])}]
set span_high [expr {int([lindex $uci_pin_span 1] * [$die xMax])}]
set taken {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m5 && [$box yMax] >= [$die yMax] - 1000} {
        lappend taken [list [$box xMin] [$box xMax]]
      }
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m5 && [$box yMax] >= [$die yMax] - 1000} {
        lappend taken [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set uci_east 0
foreach bterm [$block getBTerms] {
  if {[string match uci_* [$bterm getName]]} {
    set uci_east [expr {max($uci_east, [lindex [$bterm getFirstPinLocation] 1])}]
  }
}
set uci_pin_xs [lsort -integer [lmap bterm [$block getBTerms] {
  if {![string match uci_* [$bterm getName]]} continue
  lindex [$bterm getFirstPinLocation] 1
}]]
set pin_pitch [expr {[lindex $uci_pin_xs end] - [lindex $uci_pin_xs 0]}]
foreach left [lrange $uci_pin_xs 0 end-1] right [lrange $uci_pin_xs 1 end] {
  set pin_pitch [expr {min($pin_pitch, $right - $left)}]
}
set pin_gap [expr {$pin_pitch - 2 * $pin_half_width}]
foreach entry $eco_ports {
  lassign $entry name direction
  set best ""
  foreach x $track_xs {
    if {$x <= $uci_east || $x > $span_high} continue
    set clear 1
    foreach range $taken {
      lassign $range low high
      if {$x + $pin_half_width + $pin_gap > $low && $x - $pin_half_width - $pin_gap < $high} {
        set clear 0
        break
      }
    }
    if {$clear} {
      set best $x
      break
    }
  }
  if {$best eq ""} {
    fail "no free $pin_layer_vertical track on the north edge east of the UCI pins for $name"
  }
  set net [odb::dbNet_create $block $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType [string toupper $direction]
  $bterm setSigType SIGNAL
  set bpin [odb::dbBPin_create $bterm]
  set y [expr {[$die yMax] - $pin_half_height}]
  odb::dbBox_create $bpin $m5 [expr {$best - $pin_half_width}] [expr {$y - $pin_half_height}] \
    [expr {$best + $pin_half_width}] [expr {$y + $pin_half_height}]
  $bpin setPlacementStatus PLACED
  lappend taken [list [expr {$best - $pin_half_width}] [expr {$best + $pin_half_width}]]
  note "port $name: $pin_layer_vertical at x [expr {double($best) / $dbu}] um on the north edge"
}

# CELLS
foreach entry $eco_cells {
  lassign $entry name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL" || $master eq ""} {
    fail "no master $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    fail "$name is already in the layout"
  }
  odb::dbInst_create $block $master $name
}

# The net that a cone input joins: the released register's output net, or,
# where that net feeds a buffer tree, the net of the tree nearest the
# register that the new cell takes its place from.
proc tree_nets {net} {
  set nets [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $nets
}

proc driver_center {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [center [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    return [lrange [$bterm getFirstPinLocation] 1 2]
  }
  return ""
}

set anchors {}
foreach entry $eco_registers {
  lassign $entry name reference
  set ref [$block findInst $reference]
  if {$ref eq "NULL"} {
    fail "no register $reference in the released layout"
  }
  lappend anchors [center $ref]
}
set anchor [list [expr {[tcl::mathop::+ {*}[lmap point $anchors {lindex $point 0}]] / [llength $anchors]}] \
                 [expr {[tcl::mathop::+ {*}[lmap point $anchors {lindex $point 1}]] / [llength $anchors]}]]

set touched {}
foreach entry $eco_connections {
  lassign $entry name pin kind value
  set inst [$block findInst $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "$name has no pin $pin"
  }
  switch $kind {
    new {
      set net [$block findNet $value]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $value]
      }
    }
    port {
      set net [$block findNet $value]
      if {$net eq "NULL"} {
        fail "no net of port $value"
      }
    }
    base {
      lassign $value base_name base_pin
      set base_inst [$block findInst $base_name]
      if {$base_inst eq "NULL"} {
        fail "no instance $base_name in the released layout"
      }
      set net [[$base_inst findITerm $base_pin] getNet]
      set best ""
      foreach candidate [tree_nets $net] {
        set point [driver_center $candidate]
        set distance [expr {abs([lindex $point 0] - [lindex $anchor 0]) + abs([lindex $point 1] - [lindex $anchor 1])}]
        if {$best eq "" || $distance < $best_distance} {
          set best $candidate
          set best_distance $distance
        }
      }
      set net $best
      dict set touched [$net getName] 1
    }
  }
  $iterm connect $net
}

# REGISTERS
# A new register takes the clock leaf of the released register named beside
# it. It enters the shortest scan chain that holds a register of that leaf,
# after that register, and its scan enable comes from the nearest scan_en
# buffer with a load to spare.
set chains {}
set chain_of [dict create]
set chain_file [open $base_dir/reports/chains.txt]
while {[gets $chain_file line] >= 0} {
  if {[regexp {^chain } $line]} {
    lappend chains [list $line {}]
  } elseif {[string trim $line] ne ""} {
    set index [expr {[llength $chains] - 1}]
    set chain [lindex $chains $index]
    lset chains $index 1 [concat [lindex $chain 1] [list [string trim $line]]]
    dict set chain_of [string trim $line] $index
  }
}
close $chain_file

set enable_loads [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SE] getNet]
  if {$net ne "NULL"} {
    dict incr enable_loads [$net getName]
  }
}

foreach entry $eco_registers {
  lassign $entry name reference
  set inst [$block findInst $name]
  set ref [$block findInst $reference]
  set clock [[$ref findITerm CLK] getNet]
  [$inst findITerm CLK] connect $clock
  dict set touched [$clock getName] 1
  note "$name/CLK joins [$clock getName], as $reference/CLK"

  set ref_center [center $ref]
  set best ""
  foreach iterm [$clock getITerms] {
    set peer [$iterm getInst]
    set peer_name [string map {\\ ""} [$peer getName]]
    if {[[$iterm getMTerm] getName] ne "CLK" || ![dict exists $chain_of $peer_name]} continue
    set length [llength [lindex $chains [dict get $chain_of $peer_name] 1]]
    lassign [center $peer] px py
    set distance [expr {abs($px - [lindex $ref_center 0]) + abs($py - [lindex $ref_center 1])}]
    if {$best eq "" || $length < [lindex $best 0] || ($length == [lindex $best 0] && $distance < [lindex $best 1])} {
      set best [list $length $distance $peer]
    }
  }
  if {$best eq ""} {
    fail "no register on [$clock getName] is on a scan chain"
  }
  set previous [lindex $best 2]
  set previous_out [[$previous findITerm QN] getNet]
  set next ""
  foreach iterm [$previous_out getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set next $iterm
    }
  }
  if {$next eq ""} {
    fail "[$previous getName]/QN drives no scan input, so $name cannot follow it in its chain"
  }
  set own_out [[$inst findITerm QN] getNet]
  $next disconnect
  $next connect $own_out
  [$inst findITerm SI] connect $previous_out
  dict set touched [$previous_out getName] 1
  set previous_name [string map {\\ ""} [$previous getName]]
  set index [dict get $chain_of $previous_name]
  set members [lindex $chains $index 1]
  set position [lsearch -exact $members $previous_name]
  lset chains $index 1 [linsert $members [expr {$position + 1}] $name]
  note "$name enters scan chain $index after [$previous getName], before [[$next getInst] getName]"

  set best ""
  dict for {enable count} $enable_loads {
    if {$count >= $scan_en_fanout} continue
    set point [driver_center [$block findNet $enable]]
    set distance [expr {abs([lindex $point 0] - [lindex $ref_center 0]) + abs([lindex $point 1] - [lindex $ref_center 1])}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $enable]
    }
  }
  if {$best eq ""} {
    fail "every scan_en buffer already drives $scan_en_fanout loads"
  }
  set enable [lindex $best 1]
  [$inst findITerm SE] connect [$block findNet $enable]
  dict incr enable_loads $enable
  dict set touched $enable 1
  note "$name/SE joins $enable ([dict get $enable_loads $enable] loads)"
}

# The chain list in the form the scan flush reads
set chain_file [open $reports_dir/chains.txt w]
foreach chain $chains {
  lassign $chain header members
  lassign $header word index clock length first last
  puts $chain_file "chain $index $clock [llength $members] $first $last"
  foreach member $members {
    puts $chain_file "  $member"
  }
}
close $chain_file

foreach inst [$block getInsts] {
  if {[string match *eco_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[is_signal_pin $iterm] && [$iterm getNet] eq "NULL"} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is left open"
      }
    }
  }
}

# PLACEMENT
# Each new cell takes the run of abutting filler and decap cells whose widths
# add up to its own, nearest the middle of the cells it connects. Nothing else
# moves, and no filler is added.
set site_rows {}
set fills_by_row [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match FILLER* $master] && ![string match DECAP* $master]} continue
  set box [$inst getBBox]
  dict lappend fills_by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
foreach y [dict keys $fills_by_row] {
  dict set fills_by_row $y [lsort -integer -index 0 [dict get $fills_by_row $y]]
}
set row_ys [lsort -integer [dict keys $fills_by_row]]

proc cell_target {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    if {![is_signal_pin $iterm] || [[$iterm getMTerm] getName] in {CLK SE}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getITerms]] > 24} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![$other_inst isPlaced]} continue
      lappend points [center $other_inst]
    }
    foreach bterm [$net getBTerms] {
      lappend points [lrange [$bterm getFirstPinLocation] 1 2]
    }
  }
  if {![llength $points]} {
    return $::anchor
  }
  return [list [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}] \
               [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]]
}

set removed_fills 0
foreach entry $eco_cells {
  lassign $entry name master_name
  set inst [$block findInst $name]
  set width [[$inst getMaster] getWidth]
  lassign [cell_target $inst] tx ty
  set best ""
  foreach y $row_ys {
    if {abs($y - $ty) > 40 * $dbu} continue
    set fills [dict get $fills_by_row $y]
    set count [llength $fills]
    for {set i 0} {$i < $count} {incr i} {
      set start [lindex $fills $i 0]
      if {abs($start - $tx) > 60 * $dbu} continue
      set end [lindex $fills $i 1]
      set j $i
      while {$end - $start < $width && $j + 1 < $count && [lindex $fills [expr {$j + 1}] 0] == $end} {
        incr j
        set end [lindex $fills $j 1]
      }
      if {$end - $start != $width} continue
      set distance [expr {abs($start + $width / 2 - $tx) + abs($y - $ty)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $y $i $j]
      }
    }
  }
  if {$best eq ""} {
    fail "no run of filler sites $width wide near [expr {$tx / $dbu}] [expr {$ty / $dbu}] for $name"
  }
  lassign $best distance y i j
  set fills [dict get $fills_by_row $y]
  set first [lindex $fills $i 2]
  set x [lindex $fills $i 0]
  set orient [$first getOrient]
  set names {}
  foreach fill [lrange $fills $i $j] {
    lappend names [[lindex $fill 2] getName]
    odb::dbInst_destroy [lindex $fill 2]
    incr removed_fills
  }
  dict set fills_by_row $y [lreplace $fills $i $j]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  note [format "%s %s at (%.3f, %.3f) %s, %.1f um from its connections, in place of %s" $name $master_name \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient [expr {double($distance) / $dbu}] $names]
}
note "filler and decap cells taken out: $removed_fills"
global_connect
check_placement -verbose -report_file_name $reports_dir/eco_placement_faults.txt

# TIMING BEFORE ROUTING
estimate_parasitics -placement
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    set worst [find_timing_paths -path_delay $delay -corner $corner -through [get_pins -of_objects [get_cells *eco_*]]]
    note [format "new cells, %s %s worst slack at placement: %.1f ps" $corner $check [get_property $worst slack]]
  }
}
save_stage 7_1_eco_place

# ROUTING
# The wires of each net whose pins changed are taken up; the router's
# incremental mode routes those nets again and leaves the rest.
foreach inst [$block getInsts] {
  if {![string match *eco_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[is_signal_pin $iterm] && [$iterm getNet] ne "NULL"} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
foreach entry $eco_registers {
  set inst [$block findInst [lindex $entry 0]]
  foreach iterm [$inst getITerms] {
    if {[is_signal_pin $iterm] && [$iterm getNet] ne "NULL"} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
set rerouted [open $reports_dir/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $rerouted $name
}
close $rerouted
note "nets routed again: [dict size $touched]"
global_route -end_incremental -congestion_report_file $reports_dir/eco_congestion.rpt

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $reports_dir/eco_route_drc.rpt -verbose 1
save_stage 7_2_eco_route
close $eco_log
