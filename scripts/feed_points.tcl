source flow/settings.tcl
set checkpoint 2_2_power_grid
if {[info exists ::env(FEED_CHECKPOINT)]} {
  set checkpoint $::env(FEED_CHECKPOINT)
}
open_stage $checkpoint

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set tile [expr {int(round($feed_tile * $dbu))}]

# One feed point of each rail per 40 x 40 um tile of the die, on the M7
# strap nearest the tile's centre. A tile cut by the die edge keeps its point
# if a strap of the rail crosses it.
set file [open $reports_dir/feed_points.toml w]
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
  set points {}
  for {set left [$die xMin]} {$left < [$die xMax]} {incr left $tile} {
    set right [expr {min($left + $tile, [$die xMax])}]
    for {set bottom [$die yMin]} {$bottom < [$die yMax]} {incr bottom $tile} {
      set top [expr {min($bottom + $tile, [$die yMax])}]
      set x_middle [expr {($left + $right) / 2}]
      set y_middle [expr {($bottom + $top) / 2}]
      set best {}
      foreach strap $straps {
        lassign $strap x low high
        if {$x < $left || $x >= $right || $y_middle < $low || $y_middle > $high} {
          continue
        }
        if {$best eq "" || abs($x - $x_middle) < abs([lindex $best 0] - $x_middle)} {
          set best [list $x $y_middle]
        }
      }
      if {$best ne ""} {
        lappend points [format {["M7", %.3f, %.3f]} \
          [expr {[lindex $best 0] / double($dbu)}] [expr {[lindex $best 1] / double($dbu)}]]
      }
    }
  }
  puts $file "sources.$net_name = \[[join $points {, }]\]"
  puts "$net_name: [llength $points] feed points"
}
close $file
