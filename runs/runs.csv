run,stage,netlist,cells,area_um2,wns_ps,tns_ps,hold_ps,overflow,drc,timing,record
synth_standins,synthesis,stand-ins for estimator combiner and IDFT,85764,19698.6,2,,,,,synthesis estimate,runs/synthesis.rst
synth_first,synthesis,full RTL,138859,28351.8,-42,,,,,synthesis estimate,runs/synthesis.rst
synth_full,synthesis,full RTL,140541,28456.6,5,,,,,synthesis estimate,runs/synthesis.rst
synth_one_lane,synthesis,full RTL with one lane,130763,27156.1,1,,,,,synthesis estimate,runs/synthesis.rst
place_standins_first,detailed placement,stand-ins for estimator combiner and IDFT,,21475,-97.0,-7814,,0.099,,placement estimate without repair of the smallest-cell bar,runs/placement.rst
place_standins,detailed placement,stand-ins for estimator combiner and IDFT,92165,21820,-49.8,-4061,,0.100,,placement estimate,runs/placement.rst
place_full_first,detailed placement,full RTL,146600,31710,-56.2,-1599,,0.099,,placement estimate,runs/placement.rst
eq_place,detailed placement,full RTL at 5b08f64,145029,31497,-47.3,-2660.1,,,,placement with ideal clocks,runs/equivalence.rst
place_full,detailed placement,full RTL,148045,31785,-24.1,-533,,0.100,,placement estimate,runs/placement.rst
place_full_m5_thin,detailed placement,full RTL,143371,31440,-0.4,-0.4,,0.100,,placement estimate,runs/placement.rst
place_full_m5_wide,detailed placement,full RTL,143379,31441,2.2,0,,0.100,,placement estimate,runs/placement.rst
place_latest,detailed placement,full RTL,148106,31749,-18.9,-222,,0.099,,placement estimate,runs/placement.rst
layout_first,GDS and whole sign-off,full RTL with FAx1 at 6bb6c05,,24676,27.2,0,9.7,0,2194,"sign-off, both modes and corners; SRAMs on other gates' leaves",runs/layout.rst
layout_final,GDS and whole sign-off,full RTL without FAx1 at 3188f91,166270,25907,24.5,0,9.7,0,0,"sign-off, both modes and corners",runs/layout.rst
layout_closed,GDS and whole sign-off,full RTL at dfe5900 (run at 61ecf91),,25505,24.2,0,5.8,0,0,"sign-off, both modes and corners",runs/closure.rst
release_1.0,GDS and whole sign-off with the release bars,full RTL at 39e2705 (layout of dfe5900),,25505,24.2,0,5.8,0,0,"sign-off --release, both modes and corners",runs/release_1.0.rst
findings_1.0,GDS and whole sign-off after the release findings,full RTL at 0673674 (layout of dfe5900),,25505,24.2,0,5.8,0,0,"sign-off, both modes and corners, -j 2",runs/release_1.0.rst
release_1.1,ECO and whole sign-off with the release bars,patched RTL at b080472 (ECO on the layout of dfe5900),,25509,24.2,0,5.8,0,0,"sign-off --release, both modes and corners, -j 2",runs/release_1.1.rst
baseline_1.2,GDS and sign-off placement slack routing power,folded RTL at de7de86 (released flow),161136,25464,30.8,0,5.65,0,0,"sign-off, both modes and corners",runs/power_analysis.rst
clock_gating_trial,GDS and sign-off power,folded RTL with synthesis's clock-gate insertion,146057,,24.0,0,,,,"flow's timer, slow corner",runs/power_analysis.rst
layout_1.2_first,GDS and sign-off power slack clocks electrical structure placement frozen,RTL and flow of 99c8d02,131536,25091,21.3,0,4.6,0,,"sign-off, both modes and corners",runs/power_analysis.rst
signoff_1.2,GDS and whole sign-off,RTL and flow of 333b0da,131527,24884,23.2,0,3.8,0,0,"sign-off, both modes and corners, -j 2",runs/signoff_1.2.rst
signoff_686e129,GDS and whole sign-off (failed electrical),RTL and flow of 686e129,132570,24864,21.9,0,6.5,0,0,"sign-off, both modes and corners, -j 2",runs/empty_allocation.rst
layout_0cc949a,GDS and sign-off structure grid equiv placement frozen lvs electrical parasitics slack corners,RTL and flow of 0cc949a,132570,,24.3,0,5.8,,,"sign-off, both modes and corners, -j 4",runs/empty_allocation.rst
signoff_e2c2e19,GDS and whole sign-off,RTL and flow of e2c2e19 (layout of 0cc949a),132572,24990,24.3,0,5.8,0,0,"sign-off, both modes and corners, -j 2",runs/empty_allocation.rst
