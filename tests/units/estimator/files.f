rtl/aulrx_pkg.sv
rtl/clock_gate.sv
rtl/sram_256x128.sv
rtl/cordic.sv
rtl/dmrs_gen.sv
rtl/est_vector.sv
rtl/chan_est.sv
rtl/mrc_combiner.sv
tb/macros/icg_model.sv
tb/macros/fakeram_256x128.sv
tests/units/estimator/est_harness.sv
tests/units/estimator/ref_sweep.sv
tests/units/estimator/tb_estimator.sv
