rtl/aulrx_pkg.sv
rtl/uci_accum.sv
rtl/uci_trellis.sv
rtl/uci_decoder.sv
rtl/clock_gate.sv
tb/macros/icg_model.sv
tests/units/uci/tb_uci.sv
