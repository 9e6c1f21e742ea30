# Skiddaw-CSE slice, 1.2 GHz grade, both revisions
include = "signoff/cse_slice_1200.limits.toml"
name = "cse_slice_1200-$revision"
design = "designs/cse_slice_1200-$revision.json"

[vars]
revision = "base"
build = "build"

[files]
synth = "$build/cse_slice_1200-$revision/synth/synth.v"
def = "$build/cse_slice_1200-$revision/final.def"
gds = "$build/cse_slice_1200-$revision/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cse_slice_1200.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cse_slice_1200.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/macros/fakeram7_64x256.v"]

# Slice port budgets of the grade, derived in the plan
[[timing.port]]
name = ["upd_valid", "upd_index*", "upd_bytes*", "upd_packets*"]
input_ns = [0.0, 0.45225]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["upd_ready"]
output_ns = [0.0, 0.395]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["rst_n", "snap_start", "cfg_valid", "cfg_write", "cfg_addr*", "cfg_wdata*", "drain_ready"]
input_ns = [0.0, 0.250]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["snap_done", "sweep_busy", "cfg_rvalid", "cfg_rdata*", "drain_valid", "drain_data*", "drain_last"]
output_ns = [0.0, 0.250]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Scan ports, in both modes
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Drivers and loads of every other port, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location during layout; the RTL ties scan_out low"

[power]
workload = "test=workload"
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"

[[extra_bench]]
top = "slice_drain_tb"
files = ["tests/slice/slice_drain_tb.sv"]
plusargs = ["+seed=1"]

# The committed abstract is the top's and the chip's view of the slice in both grades
[[rebuilt]]
committed = "views/cse_slice.lef"
built = "$build/cse_slice_1200-$revision/abstract/cse_slice.lef"
