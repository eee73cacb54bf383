source flow/settings.tcl
set checkpoint 3_2_scan_stitch
if {[info exists ::env(CHECK_CHECKPOINT)]} {
  set checkpoint $::env(CHECK_CHECKPOINT)
}
open_stage $checkpoint

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set faults {}

proc fault {text} {
  lappend ::faults $text
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# SETTINGS
foreach {name target} {core_utilization 0.56 core_aspect 1.4 clk_chains 8 axi_chains 1
                       m7_share_limit 0.25 m6_share_limit 0.20} {
  if {[set ::$name] != $target} {
    fault "setting $name is [set ::$name], the target is $target"
  }
}

# LAYERS
# The trimmed stack ends at M7, and so do signals, clocks, pins and straps.
foreach name {M8 M9 V7 V8} {
  if {[$tech findLayer $name] ne "NULL"} {
    fault "the technology still has $name"
  }
}
set top_level [[$tech findLayer M7] getRoutingLevel]
foreach {name value} [list routing_layers $routing_layers clock_layers $clock_layers] {
  foreach layer [split $value -] {
    if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
      fault "setting $name reaches $layer"
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fault "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        fault "supply wire of [$net getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}

# OUTLINE AND UTILIZATION
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![string match *TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set aspect [expr {double([$core dx]) / [$core dy]}]
# The outline is release 1.1's, fixed when the 1.0 RTL was frozen at the
# target utilization, so a smaller netlist starts below it and only a
# larger one is a fault.
if {$utilization > $core_utilization + 0.02} {
  fault [format "utilization %.3f is more than 0.02 over %.2f" $utilization $core_utilization]
}
set file [open $outline_pins_def]
set frozen [read $file]
close $file
if {![regexp {\nDIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;} $frozen -> \
        die_x0 die_y0 die_x1 die_y1]} {
  fault "$outline_pins_def has no rectangular DIEAREA"
} elseif {[list $die_x0 $die_y0 $die_x1 $die_y1] ne [lmap edge {xMin yMin xMax yMax} {[$block getDieArea] $edge}]} {
  fault "the die is not that of $outline_pins_def"
}
if {abs($aspect - $core_aspect) > 0.01} {
  fault [format "core aspect %.3f is not %.2f" $aspect $core_aspect]
}

# MACROS
# Weight and staging macros face their partner across a pin channel, which
# needs the west one of each pair mirrored.
set masters {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  dict lappend masters [[$inst getMaster] getName] $inst
  if {[$inst getOrient] ni {R0 MY}} {
    fault "macro $name is turned [$inst getOrient]"
  }
  set halo [expr {int(round($macro_halo * $dbu))}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo - 1 && [$box xMin] - $halo + 1 < [$row_box xMax]
        && [$row_box yMin] < [$box yMax] + $halo - 1 && [$box yMin] - $halo + 1 < [$row_box yMax]} {
      fault "row [$row getName] reaches into the keep-out of macro $name"
    }
  }
}

# Global placement still lets cells overlap the macros, so cells are held
# to the keep-outs only once they are legal.
if {[string match *detail_place $checkpoint]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    foreach macro $macros {
      set box [$macro getBBox]
      if {[$cell xMin] < [$box xMax] + $halo - 1 && [$box xMin] - $halo + 1 < [$cell xMax]
          && [$cell yMin] < [$box yMax] + $halo - 1 && [$box yMin] - $halo + 1 < [$cell yMax]} {
        fault "cell [$inst getName] lies in the keep-out of macro [$macro getName]"
      }
    }
  }
}

proc facing {pair what} {
  set pair [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $pair]
  lassign $pair west east
  if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
    fault "$what macros [$west getName] and [$east getName] do not face each other"
  }
  return [list $west $east]
}

set weights [dict get $masters fakeram_256x128]
if {[llength $weights] != 2} {
  fault "[llength $weights] weight macros, not 2"
} else {
  facing $weights weight
  foreach inst $weights {
    if {[[$inst getBBox] yMin] != [$core yMin] || [[$inst getBBox] xMax] > [$core xMin] + [$core dx] / 2} {
      fault "weight macro [$inst getName] is not on the south edge of the west half"
    }
  }
}
set staging {}
foreach inst [dict get $masters fakeram_256x64] {
  if {[regexp {^u_stage[./]} [$inst getName]]} {
    lappend staging $inst
  } elseif {[[$inst getBBox] yMin] != [$core yMin]} {
    fault "reorder macro [$inst getName] is not on the south edge"
  }
}
if {[llength $staging] != 6} {
  fault "[llength $staging] staging macros, not 6"
} else {
  set columns [lsort -integer -unique [lmap inst $staging {[$inst getBBox] xMin}]]
  if {[llength $columns] != 2} {
    fault "staging macros stand in [llength $columns] columns, not 2"
  }
  set east_edge [tcl::mathfunc::max {*}[lmap inst $staging {[$inst getBBox] xMax}]]
  set strip [um [expr {[$core xMax] - $east_edge}]]
  if {abs($strip - $staging_strip) > 1.0} {
    fault [format "strip east of the staging macros is %.1f um, not %.0f" $strip $staging_strip]
  }
  foreach row_y [lsort -integer -unique [lmap inst $staging {[$inst getBBox] yMin}]] {
    set pair {}
    foreach inst $staging {
      if {[[$inst getBBox] yMin] == $row_y} {
        lappend pair $inst
      }
    }
    if {[llength $pair] == 2} {
      facing $pair staging
    } else {
      fault "staging macros at y [um $row_y] are not a pair"
    }
  }
}

# PIN SIDES
proc side {bterm} {
  set box [$bterm getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] <= [$die xMin]} {
    return west
  } elseif {[$box xMax] >= [$die xMax]} {
    return east
  } elseif {[$box yMax] >= [$die yMax]} {
    return north
  } elseif {[$box yMin] <= [$die yMin]} {
    return south
  }
  return inside
}

set sides {re_* west harq_* east dec_* east s_axi_* north uci_* north rst_n north axi_rst_n north
           scan_* south clk north axi_clk north}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted {}
  foreach {pattern edge} $sides {
    if {[string match $pattern $name]} {
      set wanted $edge
      break
    }
  }
  if {$wanted eq ""} {
    fault "port $name belongs to no interface"
  } elseif {[side $bterm] ne $wanted} {
    fault "port $name is on the [side $bterm] edge, not the $wanted edge"
  }
}

# SCAN CHAINS
# Each chain is followed from its scan_in port through the SI pins to the
# buffer that drives its scan_out port.
proc clock_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return none
    }
    set pin [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $pin] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  } elseif {[string match DFF* [[$inst getMaster] getName]] && ![regexp $sync_pattern [$inst getName]]
            && ![string match spare_* [$inst getName]]} {
    fault "flop [$inst getName] is not a scan flop"
  }
}

# Nets that a net reaches through buffers, which repairs may put anywhere
# along a chain.
proc buffered {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $nets
}

set lengths {clk {} axi_clk {}}
set chained 0
for {set chain 0} {$chain < $clk_chains + $axi_chains} {incr chain} {
  set wanted [expr {$chain < $clk_chains ? "clk" : "axi_clk"}]
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set length 0
  set last NULL
  while {1} {
    set next NULL
    foreach reached [buffered $net] {
      foreach iterm [$reached getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set next [$iterm getInst]
        }
      }
    }
    if {$next eq "NULL"} {
      break
    }
    incr length
    set domain [clock_port [[$next findITerm CLK] getNet]]
    if {$domain ne $wanted} {
      fault "chain $chain, a $wanted chain, holds [$next getName] on $domain"
    }
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  set reaches_out 0
  foreach reached [buffered $net] {
    foreach bterm [$reached getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} {
        set reaches_out 1
      }
    }
  }
  if {!$reaches_out} {
    fault "chain $chain does not reach scan_out\[$chain\]"
  }
  if {$last ne "NULL" && [regexp {stage1} [$last getName]] && [regexp $sync_pattern [$last getName]]} {
    fault "chain $chain ends on the synchronizer stage [$last getName]"
  }
  dict lappend lengths $wanted $length
  incr chained $length
}
if {$chained != $scan_flops} {
  fault "chains hold $chained of $scan_flops scan flops"
}
dict for {domain counts} $lengths {
  if {[llength $counts] > 0 && [tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 1} {
    fault "$domain chains are not balanced within one flop: $counts"
  }
}

# RESULT
set report [open $reports_dir/check_floorplan_$checkpoint.txt w]
puts $report [format "utilization %.3f, aspect %.3f, %d scan flops, chain lengths %s" \
  $utilization $aspect $scan_flops $lengths]
foreach text $faults {
  puts $report $text
}
puts $report "faults [llength $faults]"
close $report
puts [format "utilization %.3f, aspect %.3f, chain lengths %s" $utilization $aspect $lengths]
if {[llength $faults] > 0} {
  foreach text [lrange $faults 0 19] {
    puts $text
  }
  error "floorplan check: [llength $faults] faults"
}
puts "floorplan check: no faults"
