source flow/settings.tcl
set checkpoint 2_2_power_grid
if {[info exists ::env(STRAP_CHECKPOINT)]} {
  set checkpoint $::env(STRAP_CHECKPOINT)
}
open_stage $checkpoint

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]

# A track counts as taken where a wire of least width on it would come closer
# to a supply strap than the spacing that the strap's width asks for. The
# share is the taken length over the length of all tracks of the layer.
proc track_share {layer_name} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set track_length [expr {$vertical ? [$die dy] : [$die dx]}]
  set half_wire [expr {[$layer getWidth] / 2}]

  set reach {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        if {$vertical} {
          set width [$box getDX]
          lassign [list [$box xMin] [$box xMax] [$box getDY]] low high length
        } else {
          set width [$box getDY]
          lassign [list [$box yMin] [$box yMax] [$box getDX]] low high length
        }
        set keep_off [expr {[$layer getSpacing $width $length] + $half_wire}]
        lappend reach [list [expr {$low - $keep_off}] [expr {$high + $keep_off}] $length]
      }
    }
  }

  set taken 0.0
  foreach track $tracks {
    foreach item $reach {
      lassign $item low high length
      if {$track > $low && $track < $high} {
        set taken [expr {$taken + $length}]
      }
    }
  }
  return [expr {$taken / ([llength $tracks] * double($track_length))}]
}

set report [open $reports_dir/strap_share.txt w]
set over {}
foreach {layer limit} [list M6 $m6_share_limit M7 $m7_share_limit] {
  set share [track_share $layer]
  set line [format "%s straps take %.1f%% of the tracks, limit %.0f%%" $layer [expr {100 * $share}] [expr {100 * $limit}]]
  puts $report $line
  puts $line
  if {$share > $limit} {
    lappend over $layer
  }
}
close $report
if {[llength $over] > 0} {
  error "strap share over the limit on $over"
}
