# Skiddaw-CSE top, the settings of the eight-slice and four-slice configurations
# Each configuration names its own modes, since the four-slice top has constraints of its own.

[[macro]]
name = "fakeregfile_128x64"
model = ["models/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/macros/fakeram7_64x256.v"]

[[macro]]
name = "cse_slice"
lef = "$build/cse_slice-$revision/abstract/cse_slice.lef"
gds = "$build/cse_slice-$revision/final.gds"
lib = { slow = "$build/cse_slice-$revision/abstract/cse_slice.slow.lib", typical = "$build/cse_slice-$revision/abstract/cse_slice.typical.lib", fast = "$build/cse_slice-$revision/abstract/cse_slice.fast.lib" }

# Budgets the specification leaves open, derived in the plan
[[timing.port]]
name = ["upd*_ready"]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["exp_ready"]
input_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# The specification's budgets hold in shift mode too, since the functional ports keep their constraints there
[[timing.port]]
name = ["upd*"]
modes = ["shift"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = ["cfg_*"]
modes = ["shift"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = ["exp_*"]
modes = ["shift"]
output_ns = [0.0, 0.450]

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

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "rst_export_n"]
modes = ["func"]
reason = "both reset inputs are asynchronous and are synchronized to their own clock for assertion and release"

[[crossing]]
scheme = "synchroniser"
from = ["u_export_fifo.ack_q", "u_export_fifo.alarm_q", "u_export_fifo.flush_request_q", "u_export_fifo.read_gray_q", "u_export_fifo.write_gray_q"]
reason = "the export FIFO's Gray pointers change one bit at a time, and its flush request, acknowledge and alarm are levels held until the other side answers"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.u_sync.sync_q", "u_export_reset_sync.u_sync.sync_q"]
reason = "each domain's synchronized reset reaches the other domain only through the export FIFO's own two-stage synchronizer, which starts the flush"

[[crossing]]
scheme = "qualified"
from = ["u_export_fifo.g_entry[*].word_q"]
to = ["u_export_port.exp_data", "u_export_port.exp_first", "u_export_port.exp_last"]
reason = "a FIFO entry is read only after the synchronized write pointer has passed it, and it is not written again until the synchronized read pointer has passed it"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func"]
reason = "scan inputs are captured only while scan_en is high, which the functional mode holds low"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location during layout; the RTL ties scan_out low"

[power]
workload = "test=workload"
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"
