rtl/aulrx_pkg.sv
rtl/soft_demap.sv
rtl/clock_gate.sv
tb/macros/icg_model.sv
tests/units/demap/tb_demap.sv
