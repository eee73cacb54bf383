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

# The scan enable keeps its thousands of loads until the stitch builds its
# tree, so the placer's own repairs must leave it alone.
$scan_enable setDoNotTouch 1

set report [open $reports_dir/scan_swap.txt w]
puts $report "swapped [llength $swap]"
puts $report "kept [llength $kept]"
foreach name [lsort $kept] {
  puts $report "  $name"
}
close $report

save_stage 2_3_scan_swap
