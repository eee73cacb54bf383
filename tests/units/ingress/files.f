rtl/aulrx_pkg.sv
rtl/re_ingress.sv
tests/units/ingress/tb_ingress.sv
