include = ["signoff/aulrx.limits.toml", "signoff/aulrx.common.toml"]
design = "design.json"

# A trial layout in another results folder is judged with -D results=FOLDER.
[vars]
results = "build/aulrx"

[files]
synth = "$results/1_synth.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

