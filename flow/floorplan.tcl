source flow/settings.tcl

# NETLIST
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_timing_libraries
read_verilog $synth_netlist
link_design $design

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# CORE SIZE
# Every flop but the synchronizer stages becomes a scan flop, so the core is
# sized for that area now, before the swap.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master isSequential] && [string match DFF* [$master getName]]
            && ![regexp $sync_pattern [$inst getName]]} {
    set cell_area [expr {$cell_area + $scan_flop_area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  set site_object [$lib findSite $site]
  if {$site_object ne "NULL"} {
    break
  }
}
set site_width [expr {[$site_object getWidth] / double($dbu)}]
set row_height [expr {[$site_object getHeight] / double($dbu)}]
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_width [expr {sqrt($core_area * $core_aspect)}]
set core_height [expr {$core_width / $core_aspect}]
set sites [expr {int(ceil($core_width / $site_width))}]
set rows [expr {2 * int(ceil($core_height / $row_height / 2))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

set report [open $reports_dir/floorplan_area.txt w]
puts $report [format "cells after scan swap  %10.1f um2" $cell_area]
puts $report [format "macros                 %10.1f um2  (%d)" $macro_area [llength $macros]]
puts $report [format "core                   %10.1f um2  %.3f x %.3f um" \
  [expr {$core_width * $core_height}] $core_width $core_height]
puts $report [format "utilization            %10.3f" \
  [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report

# OUTLINE
set x0 $core_margin
set y0 $core_margin
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$x1 + $core_margin}] [expr {$y1 + $core_margin}]] \
  -core_area [list $x0 $y0 $x1 $y1]
source $platform_dir/openRoad/make_tracks.tcl

# MACROS
proc macros_of {master_name {name_pattern .*}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $name_pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

set weights [macros_of fakeram_256x128]
set reorders [macros_of fakeram_256x64 {^u_idft[./]}]
set staging [macros_of fakeram_256x64 {^u_stage[./]}]
if {[llength $weights] != 2 || [llength $reorders] != 1 || [llength $staging] != 6} {
  error "expected 2 weight, 1 reorder and 6 staging macros, found\
    [llength $weights], [llength $reorders] and [llength $staging]"
}
set reorder [lindex $reorders 0]

# Weights face each other across their pin channel, west of the core's middle
lassign [macro_size [lindex $weights 0]] weight_width weight_height
set channel_middle [expr {$x0 + $weight_channel_x * $core_width}]
place_macro -macro_name [lindex $weights 0] -orientation MY \
  -location [list [expr {$channel_middle - $weight_channel / 2 - $weight_width}] $y0]
place_macro -macro_name [lindex $weights 1] -orientation R0 \
  -location [list [expr {$channel_middle + $weight_channel / 2}] $y0]

# Reorder macro at the middle of the south edge, pins west towards the IDFT
lassign [macro_size $reorder] reorder_width reorder_height
place_macro -macro_name $reorder -orientation R0 \
  -location [list [expr {$x0 + ($core_width - $reorder_width) / 2}] $y0]

# Staging banks as two columns of three, pins facing across their channel.
# Bank 0 takes the west column and bank 1 the east one.
lassign [macro_size [lindex $staging 0]] stage_width stage_height
set column_height [expr {3 * $stage_height + 2 * $macro_gap}]
set column_bottom [expr {$y0 + ($core_height - $column_height) / 2}]
set east_column_x [expr {$x1 - $staging_strip - $stage_width}]
set west_column_x [expr {$east_column_x - $staging_channel - $stage_width}]
foreach name $staging index {0 1 2 3 4 5} {
  set y [expr {$column_bottom + ($index % 3) * ($stage_height + $macro_gap)}]
  if {$index < 3} {
    place_macro -macro_name $name -orientation MY -location [list $west_column_x $y]
  } else {
    place_macro -macro_name $name -orientation R0 -location [list $east_column_x $y]
  }
}

foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
set die_width [expr {$x1 + $core_margin}]
set die_height [expr {$y1 + $core_margin}]

proc ports_like {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc edge_span {edge span length} {
  lassign $span from to
  return [format "%s:%.2f-%.2f" $edge [expr {$from * $length}] [expr {$to * $length}]]
}

set_io_pin_constraint -region left:* -pin_names [ports_like re_*]
set_io_pin_constraint -region right:* -pin_names [concat [ports_like harq_*] [ports_like dec_*]]
set_io_pin_constraint -region [edge_span top $axi_pin_span $die_width] -pin_names [ports_like s_axi_*]
set_io_pin_constraint -region [edge_span top $uci_pin_span $die_width] -pin_names [ports_like uci_*]
set_io_pin_constraint -region [edge_span top $reset_pin_span $die_width] -pin_names {rst_n axi_rst_n}
foreach bus {re_data harq_rsp_data harq_wr_data dec_data s_axi_wdata s_axi_rdata} {
  set_io_pin_constraint -group -order -pin_names [ports_like [string cat $bus {\[*}]]
}

# The clock pins sit together at the middle of the north edge, so that both
# trees start half a core height from the macros' clock pins and the axi_clk
# tree can be matched to the clk tree from one point.
# Pins placed by location are put on a vertical track, since the router
# takes a wire off the grid for a rule violation.
proc on_track {x} {
  set track [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $::pin_layer_vertical]]
  set origin [expr {[lindex [$track getGridX] 0] / double([[ord::get_db_block] getDefUnits])}]
  set pitch [expr {([lindex [$track getGridX] 1] - [lindex [$track getGridX] 0]) / double([[ord::get_db_block] getDefUnits])}]
  return [expr {$origin + round(($x - $origin) / $pitch) * $pitch}]
}

set pin_depth 0.5
place_pin -pin_name clk -layer $pin_layer_vertical -pin_size [list 0.024 $pin_depth] \
  -location [list [on_track [expr {$die_width / 2 - 0.48}]] [expr {$die_height - $pin_depth / 2}]]
place_pin -pin_name axi_clk -layer $pin_layer_vertical -pin_size [list 0.024 $pin_depth] \
  -location [list [on_track [expr {$die_width / 2 + 0.48}]] [expr {$die_height - $pin_depth / 2}]]

# Scan pins spread along the stretches of the south edge that no macro
# covers, chain by chain from west to east with the axi_clk chain first.
set free_spans [list [list $x0 $x1]]
foreach inst $macros {
  set box [$inst getBBox]
  set left [expr {[$box xMin] / double($dbu) - $macro_halo}]
  set right [expr {[$box xMax] / double($dbu) + $macro_halo}]
  if {[$box yMin] / double($dbu) > $y0 + 1.0} {
    continue
  }
  set remaining {}
  foreach span $free_spans {
    lassign $span from to
    if {$right <= $from || $left >= $to} {
      lappend remaining $span
      continue
    }
    if {$left > $from} {
      lappend remaining [list $from $left]
    }
    if {$right < $to} {
      lappend remaining [list $right $to]
    }
  }
  set free_spans $remaining
}

set scan_pins [list scan_in\[$clk_chains\] scan_out\[$clk_chains\]]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  lappend scan_pins scan_in\[$chain\] scan_out\[$chain\]
}
lappend scan_pins scan_en

set free_length 0.0
foreach span $free_spans {
  set free_length [expr {$free_length + [lindex $span 1] - [lindex $span 0]}]
}
set step [expr {$free_length / [llength $scan_pins]}]
set along [expr {$step / 2}]
foreach pin $scan_pins {
  set position $along
  foreach span $free_spans {
    lassign $span from to
    if {$position <= $to - $from} {
      break
    }
    set position [expr {$position - ($to - $from)}]
  }
  place_pin -pin_name $pin -layer $pin_layer_vertical -pin_size [list 0.024 $pin_depth] \
    -location [list [on_track [expr {$from + $position}]] [expr {$pin_depth / 2}]] -force_to_die_boundary
  set along [expr {$along + $step}]
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

save_stage 2_1_floorplan
