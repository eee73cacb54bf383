# Release 1.1: the COT sharing indication as a functional ECO on the release
# 1.0 layout. The design keeps its name, so the locked limits of aulrx hold
# unchanged and the record check compares the main figures with the release
# 1.0 record.
include = ["signoff/aulrx.limits.toml", "signoff/aulrx.common.toml"]
name = "aulrx"
design = "eco/design.json"

[vars]
results = "build/aulrx_eco"
base = "build/aulrx"

# The patched RTL synthesizes to a netlist whose multipliers and adders are
# built anew, which sign-off's equivalence cannot decide against the 1.0
# layout. The synthesized netlist judged here is therefore the 1.0 one with
# the cone that the ECO took from the resynthesized netlist, as
# scripts/eco_plan.py writes it. The rtl check holds the layout to the
# patched RTL itself, and the own checks prove the resynthesized netlist
# against it.
[files]
synth = "$results/1_synth_patched.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# FROZEN
# Against the release 1.0 final layout: outline, placement, clock tree and
# pins stay.
[frozen]
start = "$base/6_final.def"
keep = ["outline", "placement", "clock_tree", "pins"]
except = ["uci_cot_share", "u_uci.uci_cot_share$_DFFE_PP_"]
reason = "uci_cot_share is the release 1.1 output, so its pin is new, and u_uci.uci_cot_share$_DFFE_PP_ is its port register, which joins the clock leaf of the other UCI port registers"

# ECO GOALS
# From the plan that scripts/eco_plan.py writes from the resynthesized
# netlist: the new register and 45 cells of its cone and port driver, no
# released cell removed or moved. 83 nets change their pins (46 new nets, 34
# released nets that gain a load, the clock leaf, the scan enable net and the
# scan chain net that the new register cuts). The router may also take up a
# few neighbouring wires while it routes them, so the bound on rerouted nets
# allows 10% more.
[[goal]]
figure = "cells_added"
max = 46

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 91
