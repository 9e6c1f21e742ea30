# Skiddaw-CSE top, metal-only ECO 1 of the base layers, both revisions
include = ["signoff/cse_top.limits.toml", "signoff/cse_top.common.toml"]
name = "cse_top-$revision-eco1"
design = "designs/cse_top-$revision-eco1.json"

[vars]
revision = "base"
build = "build"

[files]
synth = "$build/cse_top-$revision-eco1/synth/synth.v"
def = "$build/cse_top-$revision-eco1/final.def"
gds = "$build/cse_top-$revision-eco1/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cse_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cse_top.shift.sdc"]

[frozen]
start = "$build/cse_top-$revision-eco1/frozen.start.def"
keep = ["base_layers", "pins", "outline"]
layers = ["V0", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "the READ_STATUS busy fix is wired from spare cells in metal only, and the rerouting left these layers unchanged"
