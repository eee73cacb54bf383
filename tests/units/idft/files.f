rtl/aulrx_pkg.sv
rtl/idft_radix2.sv
rtl/idft_rotate.sv
rtl/idft_radix3.sv
rtl/idft_radix5.sv
rtl/idft_reorder.sv
rtl/idft.sv
rtl/sram_256x64.sv
tb/macros/fakeram_256x64.sv
rtl/clock_gate.sv
tb/macros/icg_model.sv
tests/units/idft/tb_idft.sv
