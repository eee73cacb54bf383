source flow/settings.tcl

# INSERTED BY STAGE
# The stage logs count what each repair inserted, including buffers that a
# later step took out again.
set hold_stages {4_1_cts 4_2_shift_hold 5_1_global_route}
set inserted {}
foreach stage $hold_stages {
  set log $results_dir/logs/$stage.log
  if {![file exists $log]} {
    error "no log of $stage at $log"
  }
  set file [open $log]
  set text [read $file]
  close $file
  set count 0
  set repairs 0
  foreach {line number} [regexp -all -inline {RSZ-0032\] Inserted ([0-9]+) hold buffers} $text] {
    incr count $number
    incr repairs
  }
  incr repairs [regexp -all {RSZ-0033\]} $text]
  if {$repairs == 0} {
    error "$log holds no result of a hold repair"
  }
  dict set inserted $stage $count
}

# STAGE OF EACH BUFFER
# A repair names its buffers hold<N>, counting up through the flow and never
# reusing a name, so the first checkpoint that holds a name is the stage that
# inserted that buffer.
proc hold_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

set stage_of {}
foreach stage $hold_stages {
  set checkpoint $results_dir/$stage.odb
  if {![file exists $checkpoint]} {
    error "no checkpoint of $stage at $checkpoint"
  }
  read_db $checkpoint
  foreach name [hold_names] {
    if {![dict exists $stage_of $name]} {
      dict set stage_of $name $stage
    }
  }
  ord::clear
}

# SRAM HOLD IN LIBERTY
proc liberty_hold {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp {time_unit\s*:\s*"1(ns|ps)"} $text -> unit]} {
    error "no time unit in $file"
  }
  set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
  set worst {}
  foreach chunk [lrange [split [string map {hold_rising \x01} $text] \x01] 1 end] {
    if {![regexp {values\s*\(([^)]*)\)} $chunk -> values]} {
      error "a hold table without values in $file"
    }
    foreach value [regexp -all -inline {[-0-9.]+} $values] {
      if {$worst eq "" || $value * $scale > $worst} {
        set worst [expr {$value * $scale}]
      }
    }
  }
  if {$worst eq ""} {
    error "no hold check in $file"
  }
  return $worst
}

set sram_hold 0.0
foreach lib [lsearch -all -inline $slow_libs */fakeram_*] {
  set sram_hold [expr {max($sram_hold, [liberty_hold $lib])}]
}

# TIMING AT EACH CORNER
# One corner a session, as sign-off times them. Each buffer is judged by the
# worst hold path through its output. The delay of the hold buffers on that
# path is taken off its slack to estimate the slack that the repair found.
proc clock_pin {inst} {
  foreach name {CLK clk} {
    set pin [get_pins -quiet [get_full_name $inst]/$name]
    if {[llength $pin]} {
      return $pin
    }
  }
  return ""
}

proc latency {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

# Drivers of the clock net from a clock pin up to the port, nearest first
proc clock_drivers {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  set leaf [$net getName]
  if {[dict exists $::clock_paths $leaf]} {
    return [dict get $::clock_paths $leaf]
  }
  set drivers {}
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    lappend drivers [get_full_name [sta::db_to_sta_pin $driver]]
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  dict set ::clock_paths $leaf $drivers
  return $drivers
}

# Hold compares the early launch with the late capture. Only the clock path
# below the last shared driver counts, since the timer gives back the
# difference above it.
proc hold_skew {launch_pin capture_pin} {
  set launch_path [clock_drivers $launch_pin]
  set capture_path [clock_drivers $capture_pin]
  set credit 0.0
  foreach driver $launch_path {
    if {$driver in $capture_path} {
      set pin [get_pins $driver]
      set credit [expr {[get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise]}]
      break
    }
  }
  return [expr {[get_property $capture_pin arrival_max_rise] - $credit - [get_property $launch_pin arrival_min_rise]}]
}

# Where the two clock paths part: on one leaf, under one clock gate, or
# above the gates
proc shared_level {launch_pin capture_pin} {
  set launch_path [clock_drivers $launch_pin]
  set capture_path [clock_drivers $capture_pin]
  if {[lindex $launch_path 0] eq [lindex $capture_path 0]} {
    return leaf
  }
  set launch_gate [lsearch -inline -glob $launch_path */GCLK]
  if {$launch_gate ne "" && $launch_gate eq [lsearch -inline -glob $capture_path */GCLK]} {
    return gate
  }
  return root
}

proc pin_side {pin} {
  if {[get_property $pin is_port]} {
    return [list port [get_full_name $pin] "" ""]
  }
  set inst [get_cells -of_objects $pin]
  set pin_name [lindex [split [get_full_name $pin] /] end]
  return [list [get_property $inst ref_name] [get_full_name $inst] $pin_name [clock_pin $inst]]
}

# Buffers are judged against the margin of the last hold repair.
set margin $cts_hold_margin
if {[info exists grt_hold_margin]} {
  set margin $grt_hold_margin
}

set clock_paths {}
set timing {}
set crossings {}
set cells {}
set leakage {}
set location {}
set reached {}
set means {}
foreach corner {slow fast} {
  define_corners $corner
  foreach lib [set ${corner}_libs] {
    read_liberty -corner $corner $lib
  }
  read_db $results_dir/6_final.odb
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  read_spef -corner $corner $results_dir/6_final.spef

  set buffers [lsort -dictionary [lmap cell [get_cells -quiet hold*] {get_full_name $cell}]]
  set buffers [lsearch -all -inline -regexp $buffers {^hold[0-9]+$}]
  if {![llength $buffers]} {
    error "no hold buffers in 6_final"
  }

  # Mean arrival at each clock's flops
  foreach clock {clk axi_clk} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
      }
      set total [expr {$total + [latency $pin]}]
      incr count
    }
    if {$count == 0} {
      error "no flops on $clock"
    }
    dict set means $corner $clock [expr {$total / $count}]
  }

  # Worst path through each buffer
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set latencies {}
  foreach name $buffers {
    if {$corner eq "slow"} {
      dict set location $name ""
      dict set reached $name [llength [get_fanout -from [get_pins $name/Y] -endpoints_only -flat]]
    }
    set worst ""
    foreach end [find_timing_paths -path_delay min -through [get_pins $name/Y] -group_path_count 1] {
      if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
        set worst $end
      }
    }
    if {$worst eq ""} {
      dict set timing $name $corner {}
      continue
    }

    set chain {}
    set delay 0.0
    foreach point [get_property $worst points] {
      if {[regexp {^(hold[0-9]+)/(A|Y)$} [get_full_name [get_property $point pin]] -> hold pin]} {
        if {$pin eq "A"} {
          set input_arrival [get_property $point arrival]
        } else {
          lappend chain $hold
          set delay [expr {$delay + [get_property $point arrival] - $input_arrival}]
        }
      }
    }

    set start [pin_side [get_property $worst startpoint]]
    set finish [pin_side [get_property $worst endpoint]]
    set start_clock ""
    set end_clock ""
    if {[get_property $worst startpoint_clock] ne ""} {
      set start_clock [get_name [get_property $worst startpoint_clock]]
    }
    if {[get_property $worst endpoint_clock] ne ""} {
      set end_clock [get_name [get_property $worst endpoint_clock]]
    }
    set launch ""
    set capture ""
    foreach {var side} [list launch $start capture $finish] {
      set pin [lindex $side 3]
      if {$pin ne ""} {
        set key [get_full_name $pin]
        if {![dict exists $latencies $key]} {
          dict set latencies $key [latency $pin]
        }
        set $var [dict get $latencies $key]
      }
    }
    set skew ""
    set shared ""
    if {[lindex $start 3] ne "" && [lindex $finish 3] ne ""} {
      set skew [hold_skew [lindex $start 3] [lindex $finish 3]]
      set shared [shared_level [lindex $start 3] [lindex $finish 3]]
    }
    dict set timing $name $corner [dict create \
      slack [get_property $worst slack] chain $chain delay $delay \
      start $start finish $finish start_clock $start_clock end_clock $end_clock \
      launch $launch capture $capture skew $skew shared $shared]

    if {$corner eq "slow"} {
      set distance ""
      if {[lindex $start 0] ne "port" && [lindex $finish 0] ne "port"} {
        set from [[sta::sta_to_db_inst [get_cells [lindex $start 1]]] getLocation]
        set to [[sta::sta_to_db_inst [get_cells [lindex $finish 1]]] getLocation]
        set distance [expr {(abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])) \
          / double($units)}]
      }
      dict set location $name $distance
    }
  }

  # Crossings after balancing
  # Balancing axi_clk onto clk takes the offset off every crossing, and ends
  # from axi_clk to clk lose that much hold slack. The ends that would then
  # miss the margin are counted, with buffers or without.
  set crossing_ends 0
  set crossing_deficit 0.0
  set reach [expr {$margin + max(0.0, [dict get $means $corner axi_clk] - [dict get $means $corner clk])}]
  foreach end [find_timing_paths -path_delay min -from [get_clocks axi_clk] -to [get_clocks clk] \
                 -group_path_count 100000 -endpoint_path_count 1 -slack_max $reach] {
    incr crossing_ends
    set crossing_deficit [expr {$crossing_deficit + $reach - [get_property $end slack]}]
  }
  dict set crossings $corner [list $crossing_ends $crossing_deficit]

  # Area and leakage
  set power_file $reports_dir/hold_buffers_power_$corner.json
  report_power -instances [get_cells $buffers] -corner $corner -format json -digits 4 > $power_file
  set handle [open $power_file]
  set text [read $handle]
  close $handle
  foreach {match name watts} [regexp -all -inline {"name": "(hold[0-9]+)",[^\}]*"leakage": ([-+.e0-9]+)} $text] {
    dict set leakage $name $corner $watts
  }
  foreach name $buffers {
    if {![dict exists $leakage $name $corner]} {
      error "no leakage of $name at $corner in $power_file"
    }
    if {$corner eq "slow"} {
      set cell [get_cells $name]
      dict set cells $name [list [get_property $cell ref_name] [get_property $cell area]]
    }
  }
  ord::clear
}

# CLASS OF EACH BUFFER
# The class comes from the worst path through the buffer at the corner where
# the repair needed most.
set offset {}
foreach corner {slow fast} {
  dict set offset $corner [expr {[dict get $means $corner axi_clk] - [dict get $means $corner clk]}]
}

proc path_class {path} {
  if {$path eq ""} {
    return untimed
  }
  lassign [dict get $path start] start_ref start_name
  lassign [dict get $path finish] end_ref end_name end_pin
  set start_clock [dict get $path start_clock]
  set end_clock [dict get $path end_clock]
  if {[string match fakeram* $end_ref]} {
    return sram
  }
  if {$end_pin eq "SI"} {
    return scan
  }
  if {$start_ref eq "port"} {
    return input_port
  }
  if {$end_ref eq "port"} {
    return output_port
  }
  if {$start_clock ne $end_clock} {
    return ${start_clock}_to_$end_clock
  }
  if {$start_clock eq "clk"} {
    return flop_clk
  }
  if {$start_clock eq "axi_clk"} {
    return flop_axi_clk
  }
  return other
}

# A path with k hold buffers of total delay D needs ceil((margin - S0) / (D / k))
# of them, where S0 is its slack without them. Buffers are counted needed in
# their order along the path.
proc needed {path name gain margin} {
  if {$path eq ""} {
    return 0
  }
  set chain [dict get $path chain]
  set count [llength $chain]
  set delay [dict get $path delay]
  if {$count == 0 || $delay <= 0} {
    return 0
  }
  set bare [expr {[dict get $path slack] - $delay}]
  set need [expr {int(ceil(($margin - $bare - $gain) / ($delay / $count)))}]
  return [expr {[lsearch -exact $chain $name] < $need}]
}

proc skew_gain {path} {
  set skew [dict get $path skew]
  if {$skew eq ""} {
    return 0.0
  }
  return [expr {max(0.0, $skew)}]
}

# Causes and their gain in slack at a corner
proc cause_gain {cause class path corner} {
  if {$path eq ""} {
    return 0.0
  }
  switch $cause {
    margin {
      return $::margin
    }
    offset {
      if {$class eq "clk_to_axi_clk"} {
        return [dict get $::offset $corner]
      }
      if {$class eq "axi_clk_to_clk"} {
        return [expr {-[dict get $::offset $corner]}]
      }
    }
    scan_skew {
      if {$class eq "scan"} {
        return [skew_gain $path]
      }
    }
    sram_skew {
      if {$class eq "sram"} {
        return [skew_gain $path]
      }
    }
    sram_hold_half {
      if {$class eq "sram"} {
        return [expr {$::sram_hold / 2.0}]
      }
    }
    sram_hold_zero {
      if {$class eq "sram"} {
        return $::sram_hold
      }
    }
    flop_skew {
      if {$class eq "flop_clk"} {
        return [skew_gain $path]
      }
    }
    port_late {
      if {$class eq "input_port"} {
        set capture [dict get $path capture]
        set clock [dict get $path end_clock]
        if {$capture ne "" && [dict exists $::means $corner $clock]} {
          return [expr {max(0.0, $capture - [dict get $::means $corner $clock])}]
        }
      }
    }
  }
  return 0.0
}

set classes {input_port sram flop_clk clk_to_axi_clk axi_clk_to_clk scan output_port flop_axi_clk other untimed}
set causes {margin offset scan_skew sram_skew sram_hold_half sram_hold_zero flop_skew port_late}
set records {}
foreach name [dict keys $cells] {
  set need {}
  set bare {}
  foreach corner {slow fast} {
    set path [dict get $timing $name $corner]
    dict set need $corner [needed $path $name 0.0 $margin]
    if {$path ne ""} {
      dict set bare $corner [expr {[dict get $path slack] - [dict get $path delay]}]
    } else {
      dict set bare $corner inf
    }
  }
  set worst_corner [expr {[dict get $bare fast] <= [dict get $bare slow] ? "fast" : "slow"}]
  set class [path_class [dict get $timing $name $worst_corner]]
  set need_slow [dict get $need slow]
  set need_fast [dict get $need fast]
  if {$need_slow && $need_fast} {
    set corners both
  } elseif {$need_fast} {
    set corners fast
  } elseif {$need_slow} {
    set corners slow
  } else {
    set corners neither
  }

  set gone {}
  foreach cause $causes {
    set still 0
    foreach corner {slow fast} {
      set path [dict get $timing $name $corner]
      set gain [cause_gain $cause $class $path $corner]
      if {$cause eq "margin"} {
        incr still [needed $path $name 0.0 0.0]
      } else {
        incr still [needed $path $name $gain $margin]
      }
    }
    dict set gone $cause [expr {$corners ne "neither" && $still == 0}]
  }

  set stage unknown
  if {[dict exists $stage_of $name]} {
    set stage [dict get $stage_of $name]
  }
  lassign [dict get $cells $name] master area
  set record [dict create class $class stage $stage corners $corners \
    master $master area $area leak_slow [dict get $leakage $name slow] leak_fast [dict get $leakage $name fast] \
    bare_slow [dict get $bare slow] bare_fast [dict get $bare fast]]
  foreach cause $causes {
    dict set record gone_$cause [dict get $gone $cause]
  }
  dict set records $name $record
}

# REPORT
# Conditions are pairs of a record's key and the value it must have.
proc sum_records {records conditions} {
  set count 0
  set area 0.0
  set slow 0.0
  set fast 0.0
  dict for {name record} $records {
    set match 1
    foreach {key value} $conditions {
      if {[dict get $record $key] ne $value} {
        set match 0
      }
    }
    if {!$match} {
      continue
    }
    incr count
    set area [expr {$area + [dict get $record area]}]
    set slow [expr {$slow + [dict get $record leak_slow]}]
    set fast [expr {$fast + [dict get $record leak_fast]}]
  }
  return [list $count $area [expr {$slow * 1e6}] [expr {$fast * 1e6}]]
}

proc class_condition {class} {
  return [expr {$class eq "all" ? {} : [list class $class]}]
}

set report [open $reports_dir/hold_buffers.txt w]
set total [dict size $records]
puts $report "hold buffers in 6_final: $total (margin $margin ps, SRAM Liberty hold [format %.1f $sram_hold] ps)"
foreach corner {slow fast} {
  puts $report [format "%-5s mean flop arrival clk %.1f ps, axi_clk %.1f ps, axi_clk - clk %.1f ps" $corner \
    [dict get $means $corner clk] [dict get $means $corner axi_clk] [dict get $offset $corner]]
}

puts $report "\nby stage (inserted from the logs, left in 6_final from the checkpoints)"
puts $report [format "%-18s %9s %9s %10s" stage inserted left "area um2"]
foreach stage [concat $hold_stages unknown] {
  set left [sum_records $records [list stage $stage]]
  set count [expr {[dict exists $inserted $stage] ? [dict get $inserted $stage] : "-"}]
  puts $report [format "%-18s %9s %9d %10.2f" $stage $count [lindex $left 0] [lindex $left 1]]
}

puts $report "\nby class and stage"
puts $report [format "%-16s %7s %7s %10s %12s %12s %9s %9s %9s %9s" class count share "area um2" \
  "leak SS uW" "leak FF uW" 4_1_cts 4_2_shift 5_1_grt unknown]
foreach class [concat $classes all] {
  lassign [sum_records $records [class_condition $class]] count area slow fast
  if {$count == 0 && $class ne "all"} {
    continue
  }
  set line [format "%-16s %7d %6.1f%% %10.2f %12.4f %12.4f" $class $count [expr {100.0 * $count / $total}] $area $slow $fast]
  foreach stage [concat $hold_stages unknown] {
    append line [format " %9d" [lindex [sum_records $records [concat [class_condition $class] stage $stage]] 0]]
  }
  puts $report $line
}

puts $report "\nby corner that needs the buffer (estimate: slack without the path's hold buffers against the margin)"
puts $report [format "%-16s %7s %7s %7s %7s %11s" class fast slow both neither "margin only"]
foreach class [concat $classes all] {
  if {[lindex [sum_records $records [class_condition $class]] 0] == 0 && $class ne "all"} {
    continue
  }
  set line [format "%-16s" $class]
  foreach corners {fast slow both neither} {
    append line [format " %7d" [lindex [sum_records $records [concat [class_condition $class] corners $corners]] 0]]
  }
  append line [format " %11d" [lindex [sum_records $records [concat [class_condition $class] gone_margin 1]] 0]]
  puts $report $line
}

puts $report "\nSRAM inputs at the fast corner (skew as the hold check sees it: late SRAM clock less early flop clock, shared path given back)"
puts $report [format "%-36s %7s %10s %10s" SRAM count "mean skew" "max skew"]
set srams {}
dict for {name record} $records {
  set path [dict get $timing $name fast]
  if {[dict get $record class] ne "sram" || $path eq ""} {
    continue
  }
  set sram [lindex [dict get $path finish] 1]
  dict lappend srams $sram [expr {[dict get $path skew] eq "" ? 0.0 : [dict get $path skew]}]
}
foreach sram [lsort -dictionary [dict keys $srams]] {
  set skews [dict get $srams $sram]
  puts $report [format "%-36s %7d %10.1f %10.1f" $sram [llength $skews] \
    [expr {[tcl::mathop::+ {*}$skews] / [llength $skews]}] [tcl::mathfunc::max {*}$skews]]
}

puts $report "\nwhere the clock paths of the worst fast path part, by class"
puts $report [format "%-16s %7s %7s %7s %7s" class leaf gate root none]
foreach class $classes {
  set counts {leaf 0 gate 0 root 0 none 0}
  dict for {name record} $records {
    set path [dict get $timing $name fast]
    if {[dict get $record class] ne $class || $path eq ""} {
      continue
    }
    set level [dict get $path shared]
    dict incr counts [expr {$level eq "" ? "none" : $level}]
  }
  if {[tcl::mathop::+ {*}[dict values $counts]] > 0} {
    puts $report [format "%-16s %7d %7d %7d %7d" $class {*}[dict values $counts]]
  }
}

puts $report "\nends from axi_clk to clk under the margin plus the offset, which balancing the clocks would add"
foreach corner {slow fast} {
  lassign [dict get $crossings $corner] ends deficit
  puts $report [format "%-5s %5d ends, %7.1f ps short in all" $corner $ends $deficit]
}

puts $report "\nbuffers that would go without each cause (estimate, one cause at a time)"
puts $report [format "%-16s %7s %10s %12s %12s" cause count "area um2" "leak SS uW" "leak FF uW"]
foreach cause $causes {
  lassign [sum_records $records [list gone_$cause 1]] count area slow fast
  puts $report [format "%-16s %7d %10.2f %12.4f %12.4f" $cause $count $area $slow $fast]
}
close $report

set table [open $reports_dir/hold_buffers.tsv w]
puts $table [join [concat {name master stage class corners area leak_slow_w leak_fast_w bare_slack_slow bare_slack_fast
  slack_slow slack_fast chain_slow chain_fast skew_slow skew_fast shared distance_um ends start end} $causes] \t]
dict for {name record} $records {
  set line {}
  foreach key {master stage class corners area leak_slow leak_fast} {
    lappend line [dict get $record $key]
  }
  set line [linsert $line 0 $name]
  foreach corner {slow fast} {
    set bare [dict get $record bare_$corner]
    lappend line [expr {$bare eq "inf" ? "" : [format %.1f $bare]}]
  }
  set path_slow [dict get $timing $name slow]
  set path_fast [dict get $timing $name fast]
  foreach path [list $path_slow $path_fast] {
    lappend line [expr {$path eq "" ? "" : [format %.1f [dict get $path slack]]}]
  }
  foreach path [list $path_slow $path_fast] {
    lappend line [expr {$path eq "" ? "" : [llength [dict get $path chain]]}]
  }
  foreach path [list $path_slow $path_fast] {
    set skew ""
    if {$path ne "" && [dict get $path skew] ne ""} {
      set skew [format %.1f [dict get $path skew]]
    }
    lappend line $skew
  }
  lappend line [expr {$path_fast eq "" ? "" : [dict get $path_fast shared]}]
  set distance [dict get $location $name]
  lappend line [expr {$distance eq "" ? "" : [format %.1f $distance]}] [dict get $reached $name]
  set path [expr {$path_fast ne "" ? $path_fast : $path_slow}]
  if {$path ne ""} {
    lappend line [lindex [dict get $path start] 1] "[lindex [dict get $path finish] 1]/[lindex [dict get $path finish] 2]"
  } else {
    lappend line "" ""
  }
  foreach cause $causes {
    lappend line [dict get $record gone_$cause]
  }
  puts $table [join $line \t]
}
close $table
