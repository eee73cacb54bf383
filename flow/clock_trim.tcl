source flow/settings.tcl
open_stage 5_2_route

# CHOICE
# The candidate whose worst gap between the clocks' means, over both corners
# and over all and port registers, is least. Ties go to the fewer changes.
set chain [lsort -dictionary [lmap cell [get_cells axi_clk_delay*] {get_full_name $cell}]]
set best {}
set best_gap inf
foreach corner {slow fast} {
  set table [open $reports_dir/clock_trim_$corner.tsv]
  gets $table
  while {[gets $table line] >= 0} {
    lassign [split $line \t] flavor count clk_all clk_port axi_all axi_port
    dict set gaps "$flavor $count" $corner [list [expr {$axi_all - $clk_all}] [expr {$axi_port - $clk_port}]]
  }
  close $table
}
set report [open $reports_dir/clock_trim.txt w]
puts $report [format "%-6s %5s %10s %10s %10s %10s" flavor count "slow all" "slow port" "fast all" "fast port"]
dict for {candidate corners} $gaps {
  if {[dict size $corners] != 2} {
    error "candidate $candidate lacks a corner"
  }
  set values [concat [dict get $corners slow] [dict get $corners fast]]
  puts $report [format "%-6s %5d %10.1f %10.1f %10.1f %10.1f" {*}$candidate {*}$values]
  set worst [tcl::mathfunc::max {*}[lmap value $values {expr {abs($value)}}]]
  if {$worst < $best_gap - 0.05 || ($worst < $best_gap + 0.05 && [lindex $candidate 1] < [lindex $best 1])} {
    set best $candidate
    set best_gap $worst
  }
}

# TRIM
lassign $best flavor count
unset_dont_touch [get_cells $chain]
foreach buffer [lrange $chain 0 [expr {$count - 1}]] {
  replace_cell $buffer [string map [list _L _$flavor] $balance_buffer]
}
set_dont_touch [get_cells $chain]
puts $report [format "chosen: %d of %d delay buffers to %s, worst gap %.1f ps" $count [llength $chain] $flavor $best_gap]
close $report

save_stage 5_3_clock_trim
