include = ["signoff/aulrx.limits.toml", "signoff/aulrx.common.toml"]
design = "design.json"

# A trial layout in another results folder is judged with -D results=FOLDER.
[vars]
results = "build/aulrx"
release_1_1 = "build/release_1.1/build/aulrx_eco"

[files]
synth = "$results/1_synth.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# FROZEN
# The chip's top has placed release 1.1, so the layout keeps its die, core
# and pin shapes. make rebuilds release 1.1's final DEF from its commit.
[frozen]
start = "$release_1_1/6_final.def"
keep = ["outline", "pins"]
reason = "release 1.2 replaces release 1.1 in a top that has placed and wired it"

# POWER GOALS
# Release 1.2 takes 15% off the logic power of the baseline (the folded
# release 1.1 RTL laid out by the released flow: 22.992 sequential, 10.338
# combinational and 8.813 mW clock, 42.143 mW; 90.691 mW in all), and the
# same 6.32 mW off the whole, so that the SRAM figure cannot rise. Clock
# gating changes no cycle at a port, so the workload's cycle count stays.
[[goal]]
figure = "logic_power_mw"
value = "sequential_power_mw + combinational_power_mw + clock_power_mw"
max = 35.82

[[goal]]
figure = "power_mw"
max = 84.37

[[goal]]
figure = "bench_re_cycles"
max = 6786
