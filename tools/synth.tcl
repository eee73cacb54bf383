set platform $env(PLATFORM_DIR)
set out $env(SYNTH_OUT)
set reports $out/reports
file mkdir $reports
set_thread_count $env(SYNTH_THREADS)

# LIBRARIES
# LVT comes first and sets the units. The macros' views are typical only and go last.
foreach vt {LVT RVT SLVT} {
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_*.lib.gz]
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_*.lib.gz]
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_*.lib.gz]
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_*.lib.gz]
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef [glob $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef]
read_lef [glob $platform/lef/fakeram_256x*.lef]
flow_source $platform/setRC.tcl

# The port budgets count from the mean clock arrival at the registers, which
# the constraints pick up once the tree is built. Before that they name the
# clock's source, so the estimate gets no tree depth, which it would else
# charge to every port path.
set_layout_estimate -figures {latency 0}

# CELLS
# The platform's bars, and every flop without a rising-edge scan twin: the scan
# swap replaces DFFHQN by SDFH after the floorplan. Of the clock gates only the
# one that the RTL's wrapper names stays free, for the gates that synthesis
# inserts.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF*}
set_dont_use {ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_SL}
set_dont_use {DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# FAx1 carries its own V1 cuts and M2, and the router's vias to its pins
# stand too near them for the kit's V1.S.2 rule.
set_dont_use {FAx1_ASAP7*}

# REGISTERS
# Registers keep their names and polarity, so that sign-off and the
# equivalence check pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The IDFT's symbol store and the HARQ FIFO are registers by design.
set_memory_limit 32768

# CLOCK GATES
# Every enable of 8 register bits or more becomes a clock gate. One gate may
# serve up to 256 bits, so that a whole bank shares one gate and the tree
# behind it. The gates' test enables are tied low here and join scan_en in
# the scan-swap stage.
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 8 -max_bits 256

# Each unit stays a module for the counts, with logic optimised across the borders.
set_keep_hierarchy -all -across

# DESIGN
read_rtl -top aulrx -ignore_assertions {*}$env(RTL_FILES)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -stages $out/synth_stages

# REPORTS
report_results > $reports/synth_results.txt
report_estimate > $reports/synth_estimate.txt
report_cell_usage > $reports/synth_cells.txt
report_design_area > $reports/synth_area.txt

write_netlist -flat -paths $out/1_synth.v

# CELLS BY UNIT
# Counted from the written netlist, where each cell's name begins with the
# instance path of its unit.
array set cell_area {}
foreach lib_cell [get_lib_cells *] {
  set cell_area([get_name $lib_cell]) [get_property $lib_cell area]
}
array set count {}
array set unit_area {}
array set flavours {L 0 R 0 SL 0 macro 0}
set netlist [open $out/1_synth.v]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s+(\S+)\s+\\?(\S+)\s+\($} $line -> ref name] || ![info exists cell_area($ref)]} continue
  set unit [expr {[regexp {^(u_[^.]+)\.} $name -> first] ? $first : "top"}]
  if {![info exists count($unit)]} {
    set count($unit) 0
    set unit_area($unit) 0.0
  }
  incr count($unit)
  set unit_area($unit) [expr {$unit_area($unit) + $cell_area($ref)}]
  set flavour macro
  regexp {_ASAP7_75t_(SL|L|R)$} $ref -> flavour
  incr flavours($flavour)
}
close $netlist

set file [open $reports/synth_units.txt w]
puts $file [format "%-16s %8s %12s" unit cells area_um2]
set cells 0
set area 0.0
foreach unit [lsort [array names count]] {
  puts $file [format "%-16s %8d %12.2f" $unit $count($unit) $unit_area($unit)]
  incr cells $count($unit)
  set area [expr {$area + $unit_area($unit)}]
}
puts $file [format "%-16s %8d %12.2f" total $cells $area]
puts $file ""
foreach flavour {L R SL macro} {
  puts $file [format "%-16s %8d %11.1f%%" "vt $flavour" $flavours($flavour) [expr {100.0 * $flavours($flavour) / $cells}]]
}
close $file
