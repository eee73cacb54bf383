rtl/aulrx_pkg.sv
rtl/reset_sync.sv
rtl/reset_ctrl.sv
rtl/axi_lite_if.sv
rtl/cfg_regs.sv
tests/units/regs/tb_regs.sv
