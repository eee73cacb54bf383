source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# CONGESTION MAP
# The map holds the router's usage and capacity of every gcell and layer, as
# the global-route stage wrote them. The DEF brings the gcell grid itself.
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set map [open $::env(IMAGE_MAP)]
while {[gets $map line] >= 0} {
  set layer [[ord::get_db_tech] findLayer [lindex $line 0]]
  if {$layer eq "NULL"} {
    error "congestion map names an unknown layer: [string range $line 0 40]"
  }
  set x [lindex $line 1]
  set y 0
  foreach gcell [lrange $line 2 end] {
    lassign [split $gcell /] usage capacity
    $grid setCapacity $layer $x $y $capacity
    $grid setUsage $layer $x $y $usage
    incr y
  }
}
close $map

# STAGING AREA
set dbu [$block getDefUnits]
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [regexp {^u_stage[./]} [$inst getName]]} {
    lappend boxes [$inst getBBox]
  }
}
if {[llength $boxes] != 6} {
  error "expected 6 staging macros, found [llength $boxes]"
}
set margin 12.0
set area [list \
  [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] / double($dbu) - $margin}] \
  [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] / double($dbu) - $margin}] \
  [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] / double($dbu) + $margin}] \
  [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] / double($dbu) + $margin}]]

# HEAT MAP
# Vertical layers only, since the channel between the staging columns runs
# north to south and its overflow is on M3, M5 and M7.
gui::set_heatmap Routing Direction Vertical
gui::set_heatmap Routing DisplayMin 50
gui::set_heatmap Routing DisplayMax 100
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild

save_image -area $area -width 1400 \
  -display_option [list "Heat Maps/Routing Congestion" true] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $::env(IMAGE_PNG)

exit
