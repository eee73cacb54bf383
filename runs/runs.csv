run,stage,netlist,cells,area_um2,wns_ps,tns_ps,hold_ps,overflow,drc,timing,record
synth_standins,synthesis,stand-ins for estimator combiner and IDFT,85764,19698.6,2,,,,,synthesis estimate,runs/synthesis.rst
synth_first,synthesis,full RTL,138859,28351.8,-42,,,,,synthesis estimate,runs/synthesis.rst
synth_full,synthesis,full RTL,140541,28456.6,5,,,,,synthesis estimate,runs/synthesis.rst
synth_one_lane,synthesis,full RTL with one lane,130763,27156.1,1,,,,,synthesis estimate,runs/synthesis.rst
