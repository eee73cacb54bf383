set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# FREE SITES
# Every row piece, and the fixed cells (taps, end caps) on each row height
set row_pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_pieces [list [$box yMin] [$box xMin] [$box xMax] [$row getSpacing] [$row getOrient]]
}
array set taken {}
set keepouts {}
set halo [expr {int(round($macro_halo * $dbu))}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  } elseif {[$inst isFixed]} {
    lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
  }
}

# The free stretch of a row piece nearest to x where a cell of this width
# fits, as its site-aligned left edge, or nothing.
proc free_slot {piece width x} {
  lassign $piece y left right step
  set stretches {}
  set from $left
  set spans {}
  if {[info exists ::taken($y)]} {
    set spans [lsort -integer -index 0 $::taken($y)]
  }
  foreach span $spans {
    lassign $span span_left span_right
    if {$span_right <= $left || $span_left >= $right} {
      continue
    }
    lappend stretches [list $from $span_left]
    set from [expr {max($from, $span_right)}]
  }
  lappend stretches [list $from $right]
  set best {}
  foreach stretch $stretches {
    lassign $stretch low high
    set low [expr {$left + (($low - $left + $step - 1) / $step) * $step}]
    set high [expr {$left + (($high - $left - $width) / $step) * $step}]
    if {$high < $low} {
      continue
    }
    set wanted [expr {$left + int(round(double($x - $width / 2 - $left) / $step)) * $step}]
    set slot [expr {min(max($wanted, $low), $high)}]
    if {$best eq "" || abs($slot - $wanted) < abs($best - $wanted)} {
      set best $slot
    }
  }
  return $best
}

# GROUPS
# Cells of a group go one by one to the free site nearest its point, within
# a few rows, so each group stays a small cluster.
set cells {}
foreach {kind master count} $spare_kinds {
  for {set index 0} {$index < $count} {incr index} {
    lappend cells $kind$index $master
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach [expr {6 * $row_height}]

set places {}
set group 0
for {set grid_row 0} {$grid_row < $spare_rows} {incr grid_row} {
  for {set grid_column 0} {$grid_column < $spare_columns} {incr grid_column} {
    set x [expr {int([$core xMin] + ($grid_column + 0.5) * [$core dx] / $spare_columns)}]
    set y [expr {int([$core yMin] + ($grid_row + 0.5) * [$core dy] / $spare_rows)}]
    set blocked 0
    foreach box $keepouts {
      lassign $box left bottom right top
      if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
        set blocked 1
      }
    }
    if {$blocked} {
      continue
    }

    set tie_net [odb::dbNet_create $block spare_${group}_lo]
    set members {}
    foreach {name master_name} [list tie0 $spare_tie {*}$cells] {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "spare cell $master_name is not in the libraries"
      }
      set width [$master getWidth]
      set best {}
      foreach piece $row_pieces {
        lassign $piece piece_y
        if {abs($piece_y + $row_height / 2 - $y) > $reach} {
          continue
        }
        set slot [free_slot $piece $width $x]
        if {$slot eq ""} {
          continue
        }
        set cost [expr {abs($slot + $width / 2 - $x) + abs($piece_y + $row_height / 2 - $y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $slot $piece_y [lindex $piece 4]]
        }
      }
      if {$best eq ""} {
        error "no free site for spare group $group near [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] um"
      }
      lassign $best cost slot slot_y orient
      lappend taken($slot_y) [list $slot [expr {$slot + $width}]]

      set inst [odb::dbInst_create $block $master spare_${group}_$name]
      $inst setOrient $orient
      $inst setLocation $slot $slot_y
      $inst setPlacementStatus FIRM
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        } elseif {$name eq "tie0" && [$iterm isOutputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend members $inst
    }
    lappend places [list $group $x $y $tie_net $members]
    incr group
  }
}
global_connect

# The spares and their tie nets are kept from every repair. The flops' clock
# pins are tied too, so they are no clock sinks and the tree builder, which
# stops on a dont_touch sink, never sees them.
foreach place $places {
  lassign $place group x y tie_net members
  $tie_net setDoNotTouch 1
  foreach inst $members {
    $inst setDoNotTouch 1
  }
}

# REPORT
set report [open $reports_dir/spares.txt w]
puts $report [format "%-6s %-22s %6s" kind cell count]
set total 0
foreach {kind master count} [list tie $spare_tie 1 {*}$spare_kinds] {
  puts $report [format "%-6s %-22s %6d" $kind $master [expr {$count * [llength $places]}]]
  incr total [expr {$count * [llength $places]}]
}
puts $report "groups [llength $places], cells $total"
puts $report ""
puts $report [format "%-24s %-22s %9s %9s %s" instance cell "x um" "y um" orient]
foreach place $places {
  lassign $place group x y tie_net members
  puts $report [format "group %d at %.3f %.3f um, tie net %s" $group [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}] [$tie_net getName]]
  foreach inst $members {
    lassign [$inst getLocation] inst_x inst_y
    puts $report [format "%-24s %-22s %9.3f %9.3f %s" [$inst getName] [[$inst getMaster] getName] \
      [expr {$inst_x / double($dbu)}] [expr {$inst_y / double($dbu)}] [$inst getOrient]]
  }
}
close $report
puts "spares: [llength $places] groups, $total cells"
