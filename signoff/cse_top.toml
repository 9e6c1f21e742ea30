# Skiddaw-CSE top, both revisions
include = ["signoff/cse_top.limits.toml", "signoff/cse_top.common.toml"]
name = "cse_top-$revision"
design = "designs/cse_top-$revision.json"

[vars]
revision = "base"
build = "build"

[files]
synth = "$build/cse_top-$revision/synth/synth.v"
def = "$build/cse_top-$revision/final.def"
gds = "$build/cse_top-$revision/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cse_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cse_top.shift.sdc"]
