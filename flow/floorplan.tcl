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

# FROZEN OUTLINE
# The chip's top has placed release 1.1, so die and core are its own, read
# from the outline-and-pins file, whose rows give the core, whatever the
# netlist's area.
set file [open $outline_pins_def]
set frozen [read $file]
close $file
if {![regexp {\nUNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;} $frozen -> frozen_dbu] || $frozen_dbu != $dbu} {
  error "$outline_pins_def: its UNITS are missing or differ from the database's $dbu"
}
if {![regexp {\nDIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;} $frozen -> \
        die_x0 die_y0 die_x1 die_y1]} {
  error "$outline_pins_def has no rectangular DIEAREA"
}
set frozen_die [list $die_x0 $die_y0 $die_x1 $die_y1]
set row_height_dbu [$site_object getHeight]
set row_edges {}
foreach {- row_x row_y sites step} [regexp -all -inline \
    {\nROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0\s*;} $frozen] {
  lappend row_edges [list $row_x $row_y [expr {$row_x + $sites * $step}] [expr {$row_y + $row_height_dbu}]]
}
if {[llength $row_edges] == 0} {
  error "$outline_pins_def has no rows, so its core is not defined"
}
set frozen_core [list \
  [tcl::mathfunc::min {*}[lmap edges $row_edges {lindex $edges 0}]] \
  [tcl::mathfunc::min {*}[lmap edges $row_edges {lindex $edges 1}]] \
  [tcl::mathfunc::max {*}[lmap edges $row_edges {lindex $edges 2}]] \
  [tcl::mathfunc::max {*}[lmap edges $row_edges {lindex $edges 3}]]]
if {![regexp {\nPINS\s+\d+\s*;(.*)\nEND PINS} $frozen -> frozen_pins]} {
  error "$outline_pins_def has no PINS section"
}

set core_width [expr {([lindex $frozen_core 2] - [lindex $frozen_core 0]) / double($dbu)}]
set core_height [expr {([lindex $frozen_core 3] - [lindex $frozen_core 1]) / double($dbu)}]
if {[lindex $frozen_core 0] != round($core_margin * $dbu) || [lindex $frozen_core 1] != round($core_margin * $dbu)} {
  error "$outline_pins_def: the core does not start at the core margin of $core_margin um"
}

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

# The outline built must be the file's to the database unit.
set built_die [lmap edge {xMin yMin xMax yMax} {[$block getDieArea] $edge}]
set built_core [lmap edge {xMin yMin xMax yMax} {[$block getCoreArea] $edge}]
if {$built_die ne $frozen_die || $built_core ne $frozen_core} {
  set um {apply {{box} {lmap value $box {format %.3f [expr {$value / double($::dbu)}]}}}}
  error "the outline built for this netlist (die [{*}$um $built_die], core [{*}$um $built_core] um)\
    is not that of $outline_pins_def (die [{*}$um $frozen_die], core [{*}$um $frozen_core] um)"
}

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
# The chip's top is wired to the pins of release 1.1, so every signal and
# clock pin takes its layer, shape and place from that layout. The supply
# pins are the grid's M7 straps and come with the grid.
set tech [ord::get_db_tech]
set placed 0
foreach statement [split $frozen_pins ";"] {
  if {![regexp {^\s*-\s+(\S+)\s+\+\s+NET\s+\S+(.*)$} $statement -> name options]} {
    if {[string trim $statement] ne ""} {
      error "$outline_pins_def: cannot read the pin statement '[string trim $statement]'"
    }
    continue
  }
  if {[regexp {\+\s+SPECIAL\M|\+\s+USE\s+(POWER|GROUND)} $options]} {
    continue
  }
  if {[regexp -all {\+\s+LAYER} $options] != 1
      || ![regexp {\+\s+DIRECTION\s+(\S+).*\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*$} \
             $options -> direction layer_name left bottom right top status x y orient]} {
    error "$outline_pins_def: pin $name is not one placed rectangle with a direction"
  }
  if {$orient ne "N"} {
    error "$outline_pins_def: pin $name has orientation $orient, and only N is taken"
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "$outline_pins_def: pin $name is no port of the netlist"
  }
  if {[$bterm getIoType] ne $direction} {
    error "$outline_pins_def: pin $name is an $direction, and the netlist's port an [$bterm getIoType]"
  }
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "$outline_pins_def: pin $name is on $layer_name, which the technology lacks"
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]
  $bpin setPlacementStatus LOCKED
  incr placed
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin in $outline_pins_def"
  }
}
puts "placed $placed pins from $outline_pins_def"

save_stage 2_1_floorplan
