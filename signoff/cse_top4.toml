# Skiddaw-CSE four-slice top, both revisions
# Built from the fixed RTL with the spare field and no ECO, on the 1.125 GHz slices' views
include = ["signoff/cse_top4.limits.toml", "signoff/cse_top.common.toml"]
name = "cse_top4-$revision"
design = "designs/cse_top4-$revision.json"

[vars]
revision = "base"
build = "build"

[files]
synth = "$build/cse_top4-$revision/synth/synth.v"
def = "$build/cse_top4-$revision/final.def"
gds = "$build/cse_top4-$revision/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cse_top4.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cse_top4.shift.sdc"]
