include = ["signoff/ceq.limits.toml", "signoff/ceq.common.toml"]
design = "design.json"

[vars]
build = "build/flow"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"
