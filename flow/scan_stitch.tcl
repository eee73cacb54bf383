source flow/settings.tcl
open_stage 3_1_global_place

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc new_instance {master_name name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# CLOCK DOMAINS
# A flop's domain is the clock port reached by walking back from its clock
# pin through clock gates and clock buffers.
proc clock_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "clock net [$net getName] is driven by $master"
    }
  }
}

array set domain_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend domain_flops([clock_port [[$inst findITerm CLK] getNet]]) $inst
  }
}
if {[lsort [array names domain_flops]] ne {axi_clk clk}} {
  error "scan flops are clocked by [array names domain_flops], not by clk and axi_clk"
}

# CHAIN ORDER
# A domain's flops are cut into chains by x, as many flops to each as can
# be, so that the chains' lengths differ by one at most. Each chain snakes
# up and down an even number of columns, so it starts and ends at the south
# edge, where its scan pins are.
proc flop_x {inst} {
  return [lindex [$inst getLocation] 0]
}

proc flop_y {inst} {
  return [lindex [$inst getLocation] 1]
}

proc snake {flops column_width} {
  set flops [lsort -command {apply {{a b} {expr {[flop_x $a] - [flop_x $b]}}}} $flops]
  set left [flop_x [lindex $flops 0]]
  set right [flop_x [lindex $flops end]]
  set columns [expr {2 * max(1, int(round(($right - $left) / (2.0 * $column_width))))}]
  set width [expr {max(1.0, double($right - $left + 1) / $columns)}]
  array set column {}
  foreach inst $flops {
    lappend column([expr {min($columns - 1, int(([flop_x $inst] - $left) / $width))}]) $inst
  }
  set order {}
  for {set index 0} {$index < $columns} {incr index} {
    if {![info exists column($index)]} {
      continue
    }
    set by_height [lsort -command {apply {{a b} {expr {[flop_y $a] - [flop_y $b]}}}} $column($index)]
    if {$index % 2} {
      set by_height [lreverse $by_height]
    }
    lappend order {*}$by_height
  }
  return $order
}

proc split_chains {flops count} {
  set flops [lsort -command {apply {{a b} {expr {[flop_x $a] - [flop_x $b]}}}} $flops]
  set chains {}
  set first 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set last [expr {($chain + 1) * [llength $flops] / $count - 1}]
    lappend chains [lrange $flops $first $last]
    set first [expr {$last + 1}]
  }
  return $chains
}

# Within a chain the flops of one clock gate are stitched one after another,
# each gate's flops in a snake of their own, gates from west to east. A hop
# from one gate's flops to another's parts the two clock paths above the
# gates, and the hold check then derates both branches in full. Such hops
# took most of the scan hold buffers when the chains ignored the gates.
proc gate_groups {flops} {
  array set group {}
  foreach inst $flops {
    lappend group([[[$inst findITerm CLK] getNet] getName]) $inst
  }
  set groups {}
  foreach name [array names group] {
    set x 0.0
    foreach inst $group($name) {
      set x [expr {$x + [flop_x $inst]}]
    }
    lappend groups [list [expr {$x / [llength $group($name)]}] $group($name)]
  }
  return [lmap entry [lsort -real -index 0 $groups] {lindex $entry 1}]
}

proc chain_order {flops column_width} {
  set order {}
  foreach group [gate_groups $flops] {
    lappend order {*}[snake $group $column_width]
  }
  return $order
}

# Chains 0 to 7 run on clk from west to east, as their pins do, and the last
# one on axi_clk.
set column_width [expr {$scan_column * $dbu}]
set chain_orders {}
foreach flops [split_chains $domain_flops(clk) $clk_chains] {
  lappend chain_orders [chain_order $flops $column_width]
}
foreach flops [split_chains $domain_flops(axi_clk) $axi_chains] {
  lappend chain_orders [chain_order $flops $column_width]
}


# Takes off the tie cell, and the port buffers after it, that held a scan
# output low, as far as nothing else uses them.
proc remove_tie_off {net} {
  while {$net ne "NULL"} {
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
      return
    }
    set source NULL
    if {$driver ne "NULL"} {
      set master [[$driver getMaster] getName]
      if {[string match BUF* $master]} {
        set source [[$driver findITerm A] getNet]
      } elseif {![string match TIE* $master]} {
        error "scan output net [$net getName] is driven by $master, not by a tie"
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $source
  }
}

# STITCHING
# The chain runs through QN, so every flop inverts the shifted data. The
# scan outputs come from the RTL tied low: the tie is taken off and a
# buffer drives the port from the chain's last flop.
set chain_file [open $reports_dir/chains.txt w]
set chain 0
foreach order $chain_orders {
  set previous [port_net scan_in\[$chain\]]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set out_port [$block findBTerm scan_out\[$chain\]]
  set tied [$out_port getNet]
  $out_port disconnect
  remove_tie_off $tied
  set out_net [odb::dbNet_create $block scan_out\[$chain\]]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block scan_out_net_$chain]
  }
  $out_port connect $out_net
  set pin_box [$out_port getBBox]
  set buffer [new_instance $scan_out_buffer scan_out_buffer_$chain [$pin_box xMin] [expr {[$pin_box yMax] + 3 * $dbu}]]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net

  set clock [expr {$chain < $clk_chains ? "clk" : "axi_clk"}]
  puts $chain_file "chain $chain $clock [llength $order] scan_in\[$chain\] scan_out\[$chain\]"
  foreach inst $order {
    puts $chain_file "  [string map {\\ {}} [$inst getName]]"
  }
  incr chain
}
close $chain_file

# SCAN ENABLE TREE
# Loads are cut along the longer side into as many groups as buffers are
# needed, each buffer at the centre of its group. The buffers of one level are
# the loads of the next, until the port can drive what is left.
proc pin_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc cluster {loads parts} {
  if {$parts <= 1} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [pin_location $load] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set sorted [lsort -integer -index 0 [lmap load $loads {list [lindex [pin_location $load] $axis] $load}]]
  set first_parts [expr {$parts / 2}]
  set cut [expr {[llength $sorted] * $first_parts / $parts}]
  return [concat \
    [cluster [lmap item [lrange $sorted 0 [expr {$cut - 1}]] {lindex $item 1}] $first_parts] \
    [cluster [lmap item [lrange $sorted $cut end] {lindex $item 1}] [expr {$parts - $first_parts}]]]
}

set scan_enable [port_net scan_en]
$scan_enable setDoNotTouch 0
set loads [lmap iterm [$scan_enable getITerms] {set iterm}]
set level 0
set scan_en_buffers {}
while {[llength $loads] > $scan_en_fanout} {
  set next {}
  set index 0
  set groups [expr {([llength $loads] + $scan_en_fanout - 1) / $scan_en_fanout}]
  foreach group [cluster $loads $groups] {
    set x 0
    set y 0
    foreach load $group {
      lassign [pin_location $load] load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
    }
    set count [llength $group]
    set buffer [new_instance $scan_en_buffer scan_en_buffer_${level}_$index [expr {$x / $count}] [expr {$y / $count}]]
    lappend scan_en_buffers $buffer
    set net [odb::dbNet_create $block scan_en_net_${level}_$index]
    [$buffer findITerm Y] connect $net
    foreach load $group {
      $load disconnect
      $load connect $net
    }
    [$buffer findITerm A] connect $scan_enable
    lappend next [$buffer findITerm A]
    incr index
  }
  set loads $next
  incr level
}

# Setup repair after the clock tree removed whole groups of this tree and
# hung up to 75 enables on one upper buffer, whose slew then broke the limit
# at sign-off. The buffers stay as built, and repair may still buffer their
# nets.
foreach buffer $scan_en_buffers {
  $buffer setDoNotTouch 1
}

global_connect

save_stage 3_2_scan_stitch
write_verilog -remove_cells [list $tap_master] $results_dir/3_2_scan_stitch.v
write_def $results_dir/3_2_scan_stitch.def
