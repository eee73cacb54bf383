# PLATFORM
set platform_dir build/platform
set results_dir build/aulrx
if {[info exists ::env(RESULTS_DIR)]} {
  set results_dir $::env(RESULTS_DIR)
}
set synth_netlist $results_dir/1_synth.v
if {[info exists ::env(NETLIST)]} {
  set synth_netlist $::env(NETLIST)
}
set reports_dir $results_dir/reports
file mkdir $reports_dir

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $platform_dir/lef/fakeram_256x64.lef \
  $platform_dir/lef/fakeram_256x128.lef]

set lib_dir $platform_dir/lib/NLDM
# The SRAMs have one view, which serves both corners.
foreach {corner tag} {slow SS fast FF} {
  set ${corner}_libs {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%_@_nldm_211120.lib.gz INVBUF_%_@_nldm_220122.lib.gz OA_%_@_nldm_211120.lib.gz
                   SIMPLE_%_@_nldm_211120.lib.gz SEQ_%_@_nldm_220123.lib} {
      lappend ${corner}_libs $lib_dir/asap7sc7p5t_[string map [list % $vt @ $tag] $group]
    }
  }
  lappend ${corner}_libs $lib_dir/fakeram_256x64.lib $lib_dir/fakeram_256x128.lib
}

set func_sdc constraints/func.sdc
if {[info exists ::env(FUNC_SDC)]} {
  set func_sdc $::env(FUNC_SDC)
}
set design aulrx
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L

# The platform's bars on the smallest cells, as synthesis has them, and flops
# without a scan twin. Scan flops are free for the swap. The full adder
# carries its own V1 cuts and M2, which the router's vias to its pins stand
# too near for the kit's V1.S.2 rule.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* FAx1_ASAP7*}

# FLOORPLAN
set core_utilization 0.56
set core_aspect 1.4
set scan_flop_area 0.3645
set core_margin 2.16          ;# eight rows between core and die
set macro_halo 2.16           ;# rows kept off every macro edge
set macro_gap 1.08            ;# between macros of a staging column
set weight_channel 14.0       ;# between the weight macros' pin edges
set weight_channel_x 0.30     ;# channel middle, share of the core width
set staging_channel 20.0      ;# between the staging columns' pin edges
set staging_strip 20.0        ;# east column to the east core edge
set tap_distance 25

# PINS
set outline_pins_def flow/outline_pins_1.1.def  ;# die, rows and pins of release 1.1
set pin_layer_horizontal M4
set pin_layer_vertical M5
set axi_pin_span {0.02 0.45}  ;# shares of the die width
set uci_pin_span {0.50 0.68}
set reset_pin_span {0.45 0.50}

# POWER GRID
set rail_width 0.018
set m5_width 0.216
set m5_pitch 1.62
set m6_width 0.544
set m6_pitch 7.56
set m7_width 0.544
set m7_pitch 6.48
set m6_m7_cut_pitch {0.08 0.08}
set m7_share_limit 0.25
set m6_share_limit 0.20
set feed_tile 40.0

# SCAN
set sync_pattern {u_[a-z]+_sync[./]stage[12]}
set clk_chains 8
set axi_chains 1
set scan_column 8.0           ;# width of a column of a chain's snake
set scan_en_fanout 24         ;# loads of one buffer of the scan_en tree
set scan_en_buffer BUFx4f_ASAP7_75t_L
set scan_out_buffer BUFx2_ASAP7_75t_L

# SPARE CELLS
# Groups stand on a grid of points over the core, and a point that falls on
# a macro or its keep-out gets none. The kinds are LVT and of the sizes that
# the repairs may use, because the smallest cells are barred above.
set spare_columns 8
set spare_rows 5
set spare_kinds {
  inv  INVx1_ASAP7_75t_L    2
  buf  BUFx2_ASAP7_75t_L    2
  nand NAND2x1_ASAP7_75t_L  2
  nor  NOR2x1_ASAP7_75t_L   2
  and  AND2x2_ASAP7_75t_L   1
  or   OR2x2_ASAP7_75t_L    1
  xor  XOR2x1_ASAP7_75t_L   1
  aoi  AOI22x1_ASAP7_75t_L  1
  oai  OAI22x1_ASAP7_75t_L  1
  dff  DFFHQNx1_ASAP7_75t_L 2
}
set spare_tie TIELOx1_ASAP7_75t_L

# PLACEMENT
set routing_layers M2-M7
set clock_layers M4-M7
set place_density 0.66
set port_buffer BUFx4_ASAP7_75t_L

# CLOCK TREE
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_max_skew 25
set cts_cluster_size 20
set cts_cluster_diameter 30
set sram_leaf_buffer BUFx16f_ASAP7_75t_L
set sram_gate_cell ICGx3_ASAP7_75t_L
set sram_clock_buffer BUFx8_ASAP7_75t_L
set sram_buffer_distance 20.0  ;# um from the leaf's buffer
set cts_setup_margin 5
set cts_hold_margin 10
# Options of the hold repair that only the place-and-route tool takes are
# given by tools/, through the environment.
set hold_repair_options {}
if {[info exists ::env(HOLD_REPAIR_OPTIONS)]} {
  set hold_repair_options $::env(HOLD_REPAIR_OPTIONS)
}
set balance_buffer BUFx4_ASAP7_75t_L
set balance_step 18.0          ;# one delay buffer, ps
set balance_chain_limit 24

# ROUTING
set route_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set grt_setup_margin 5
set filler_cells {}
foreach vt {L R SL} {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${size}_ASAP7_75t_$vt
  }
}
set physical_cells {FILLER* DECAP* TAPCELL*}

# STAGE HELPERS
# Setup is repaired at the slow corner and hold at both.
proc read_timing_libraries {} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [set ::${corner}_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

proc open_stage {checkpoint} {
  read_timing_libraries
  read_db $::results_dir/$checkpoint.odb
}

# A constraint that names nothing only warns while it is read, so every
# warning of the read stops the flow, with two exceptions. Once the trees are
# built the timer warns that axi_clk has no way from clk, which is so: the
# divider lies outside the block and axi_clk comes in on a port of its own.
# And the kit's fast XNOR and XOR cells lack an arc that the slow ones have,
# which the timer reports when it links the second corner.
proc read_constraints {{sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::func_sdc
  }
  tee -variable messages [list read_sdc $sdc]
  foreach line [split $messages \n] {
    if {[regexp {WARNING|ERROR|Warning|Error} $line]
        && ![regexp {STA-1062.*generated clock axi_clk} $line]
        && ![regexp {STA-1122\] .*_FF_nldm_.*/X(N)?OR2x[12]_ASAP7} $line]} {
      error "the constraints read with faults, first: $line"
    }
  }
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
  set_routing_layers -signal $::routing_layers -clock $::clock_layers
}

proc save_stage {checkpoint} {
  write_db $::results_dir/$checkpoint.odb
}
