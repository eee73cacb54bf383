# Picture of the ECO's region: the plan's new cells and registers in
# highlight among the released cells, with the new ports' nets up to their pins.
# Other wires are left out, and so are filler and decap cells, so the sites
# that the ECO took are the highlighted ones.
source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

set block [ord::get_db_block]
source $::env(ECO_PLAN)
set new_names {}
foreach entry [concat $eco_cells $eco_registers] {
  lappend new_names [lindex $entry 0]
}
set new_ports {}
foreach entry $eco_ports {
  lappend new_ports [lindex $entry 0]
}

set names {}
set x0 1e9; set y0 1e9; set x1 -1e9; set y1 -1e9
foreach name $new_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO cell $name is not in $::env(IMAGE_DEF)"
  }
  lappend names $name
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
}
if {[llength $names] == 0} {
  error "no ECO cell in $::env(ECO_PLAN)"
}
foreach port $new_ports {
  set box [[$block findBTerm $port] getBBox]
  set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
}
set dbu [$block getDbUnitsPerMicron]
# A square around the cells and the pin, 4 um wider than they spread
set margin [expr {4 * $dbu}]
set half [expr {(max($x1 - $x0, $y1 - $y0) + 2 * $margin) / 2}]
set cx [expr {($x0 + $x1) / 2}]
set cy [expr {($y0 + $y1) / 2}]
set area [list [expr {double($cx - $half) / $dbu}] [expr {double($cy - $half) / $dbu}] \
  [expr {double($cx + $half) / $dbu}] [expr {double($cy + $half) / $dbu}]]
puts "ECO cells: [llength $names], area $area"

# Highlighting needs the GUI itself, so the picture is drawn by a script
# that the offscreen GUI runs and then leaves.
proc eco_image {names ports area} {
  foreach name $names {
    select -type Inst -name $name -highlight 0
  }
  foreach port $ports {
    select -type Net -name $port -highlight 1
  }
  save_image -area $area -width 1400 \
    -display_option {Nets/* false} \
    -display_option {Instances/Physical/* false} \
    $::env(IMAGE_PNG)
}
gui::show [list eco_image $names $new_ports $area] false
