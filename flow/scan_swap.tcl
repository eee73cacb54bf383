source flow/settings.tcl
open_stage 2_2_power_grid

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# FLOPS TO SWAP
# Only the reset synchronizer stages stay plain flops.
set swap {}
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF} $master]} {
    continue
  }
  if {[regexp $sync_pattern [$inst getName]]} {
    lappend kept [$inst getName]
  } elseif {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} {
    lappend swap [list $inst SDFHx${drive}_ASAP7_75t_$flavour]
  } else {
    error "flop [$inst getName] of $master has no scan twin"
  }
}

# SCAN TWINS
# The twin has the extra pins SI and SE, so the instance is made anew under
# the same name and the old connections are carried over. SI stays open
# until the chains are stitched after global placement.
foreach item $swap {
  lassign $item inst twin_name
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster $twin_name] $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
}
global_connect

# CLOCK GATES OF SYNTHESIS
# Synthesis ties the test enable of the gates that it infers low. Every gate
# must pass the clock in shift mode, so their test enables join the scan
# enable, and a tie cell left without loads goes.
set gates_joined 0
set ties_removed 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set old_net [$test_enable getNet]
  if {$old_net ne "NULL" && [$old_net getName] eq [$scan_enable getName]} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates_joined
  if {$old_net eq "NULL"} {
    continue
  }
  set loads 0
  set driver ""
  foreach iterm [$old_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$old_net getBTerms]] == 0 && $driver ne ""
      && [string match TIE* [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    incr ties_removed
  }
}

# The scan enable keeps its thousands of loads until the stitch builds its
# tree, so the placer's own repairs must leave it alone.
$scan_enable setDoNotTouch 1

set report [open $reports_dir/scan_swap.txt w]
puts $report "swapped [llength $swap]"
puts $report "kept [llength $kept]"
puts $report "clock gates joined to the scan enable $gates_joined"
puts $report "tie cells removed $ties_removed"
foreach name [lsort $kept] {
  puts $report "  $name"
}
close $report

save_stage 2_3_scan_swap
