rtl/aulrx_pkg.sv
rtl/sram_256x64.sv
rtl/clock_gate.sv
tb/macros/fakeram_256x64.sv
tb/macros/icg_model.sv
rtl/llr_stage.sv
rtl/comb_walker.sv
rtl/comb_datapath.sv
rtl/soft_combiner.sv
tests/units/combiner/tb_combiner.sv
