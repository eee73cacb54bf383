source flow/settings.tcl
open_stage 3_3_detail_place
read_constraints

set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the flops. Each SRAM is clocked through a gate of its own, whose
# clock pin comes off the net here and goes back onto the register tree's
# nearest leaf once it is built. An SRAM without its own gate is treated so
# with its own clock pin.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm clk]
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal] && [string match ICG* [[[$other getInst] getMaster] getName]]} {
      set iterm [[$other getInst] findITerm CLK]
    }
  }
  lappend sram_clocks [list $inst $iterm [$iterm getNet]]
  $iterm disconnect
}

# TREE
set_wire_rc -clock -layer M5
clock_tree_synthesis \
  -root_buf $cts_root_buffer \
  -buf_list $cts_buffers \
  -max_skew $cts_max_skew \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter

# SRAMS ONTO THE REGISTER TREE
# A leaf is a tree buffer that drives flop clock pins. Each SRAM takes the
# nearest leaf under its own clock gate that no other SRAM has taken. An
# SRAM clock pin loads its leaf as much as twenty flops do, so that leaf's
# buffer is made stronger to keep the edge at the flops sharp.
proc tree_root {net} {
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver NULL
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops > 0 && $driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
    lappend leaves [list $net $driver {*}[$driver getLocation]]
  }
}

set report [open $reports_dir/cts_srams.txt w]
set taken {}
foreach entry $sram_clocks {
  lassign $entry inst clock_pin old_net
  set pin [$clock_pin getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best {}
  set best_distance inf
  foreach leaf $leaves {
    lassign $leaf net driver leaf_x leaf_y
    if {[$net getName] in $taken || [[tree_root $net] getName] ne [$old_net getName]} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_driver $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of the register tree for [$inst getName]"
  }
  $clock_pin connect $best
  lappend taken [$best getName]
  replace_cell [$best_driver getName] $sram_leaf_buffer

  # The SRAM's clock pin loads its gate as much as twenty flops do, which
  # the smallest gate cannot drive within the slew limit, and the repairs
  # leave clock gates alone.
  set gate [$clock_pin getInst]
  if {[string match ICG* [[$gate getMaster] getName]]} {
    replace_cell [$gate getName] $sram_gate_cell
  }

  # A gate whose flops lie far from its SRAM has no leaf nearby, so the
  # long wire gets a buffer of its own at the SRAM's clock pin. That buffer
  # is fed from the net above the leaf and so stands in for the leaf buffer.
  # Fed from the leaf, it clocked the SRAM a buffer later than its flops, and
  # the SRAM's 50 ps hold then took hold buffers on every input.
  set units [$block getDefUnits]
  if {$best_distance > $sram_buffer_distance * $units} {
    insert_buffer -buffer_cell $sram_clock_buffer \
      -load_pins [get_pins "[[$clock_pin getInst] getName]/[[$clock_pin getMTerm] getName]"] \
      -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
      -buffer_name sram_clock -net_name sram_clock
    foreach iterm [[$clock_pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin_buffer_input [[$iterm getInst] findITerm A]
      }
    }
    $pin_buffer_input disconnect
    $pin_buffer_input connect [[$best_driver findITerm A] getNet]
  }
  puts $report [format "%-40s %-28s %-28s %8.1f um" [$inst getName] [$old_net getName] [$best getName] \
    [expr {$best_distance / double([$block getDefUnits])}]]
}
close $report

# AXI_CLK BALANCE
# axi_clk has a few hundred registers and so a far shorter tree than clk.
# A chain of buffers at its port brings its mean arrival up to that of clk,
# so the paths between the two clocks see little skew.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The mean is taken over the late arrivals at the flops, since the extremes
# of the large tree stand far from its mean.
proc mean_latency {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  if {$count == 0} {
    error "no flops on $clock"
  }
  return [expr {$total / $count}]
}

set axi_net [[$block findBTerm axi_clk] getNet]
set axi_pin [lindex [[$block findBTerm axi_clk] getBPins] 0]
set port_box [lindex [$axi_pin getBoxes] 0]
set units [$block getDefUnits]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $units}]
set port_y [expr {[$port_box yMin] / double($units) - $core_margin - 1.0}]
set report [open $reports_dir/cts_balance.txt w]
set chain 0
while {1} {
  set gap [expr {[mean_latency clk] - [mean_latency axi_clk]}]
  puts $report [format "delay buffers %2d  clk - axi_clk %6.1f ps" $chain $gap]
  if {$gap < $balance_step / 2.0 || $chain >= $balance_chain_limit} {
    break
  }
  set buffer [insert_buffer -buffer_cell $balance_buffer -net $axi_net \
    -location [list $port_x [expr {$port_y - 1.1 * $chain}]] \
    -buffer_name axi_clk_delay -net_name axi_clk_delay]
  set_dont_touch $buffer
  incr chain
  estimate_parasitics -placement
}
close $report

detailed_placement

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the mean arrival at the registers.
read_constraints
set_propagated_clock [all_clocks]

# REPAIR
estimate_parasitics -placement
report_clock_skew > $reports_dir/cts_skew_before_repair.txt
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin {*}$hold_repair_options
detailed_placement
check_placement -verbose -report_file_name $reports_dir/cts_faults.txt

# TIMING
estimate_parasitics -placement
report_clock_skew > $reports_dir/cts_skew.txt
report_worst_slack -max -digits 1 > $reports_dir/cts_timing.txt
report_tns -digits 1 >> $reports_dir/cts_timing.txt
report_worst_slack -min -digits 1 >> $reports_dir/cts_timing.txt
report_checks -path_delay max -group_path_count 20 -format end > $reports_dir/cts_worst_setup.txt
report_checks -path_delay min -group_path_count 20 -format end > $reports_dir/cts_worst_hold.txt
report_design_area > $reports_dir/cts_area.txt

save_stage 4_1_cts
