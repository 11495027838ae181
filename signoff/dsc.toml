include = "signoff/dsc.limits.toml"
design = "design.json"
patience = 3

[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/dsc/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/dsc/$variant/6_final.odb"
gds = "build/flow/results/asap7/dsc/$variant/6_final.gds"

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dsc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsc_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_en_ring = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into nine chains after placement"

# PORTS IN THE OTHER MODE
# Every port keeps its delay, driver and load in both modes, at the budget that the limits give it.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "fill_in_*"
modes = ["shift"]
input_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "fill_out_*"
modes = ["shift"]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "req_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "vox_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "clk"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_clk_in"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_rst_n"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_clk_out"
modes = ["func", "shift"]
load_ff = 5

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, asserted and released through a two-flop synchronizer without a clear in their own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "both resets are held inactive during scan shift, and shift timing does not depend on them"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_link.request_n", "u_ring.u_core.acknowledge_n", "u_ring.u_core.armed", "u_ring.u_core.busy_held"]
reason = "four-phase command handshake between the ring and core clocks, and the core's busy and ready levels"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_link.command_table", "u_ring.u_link.command_addr", "u_ring.u_link.command_data", "u_ring.u_link.ring_cfg"]
reason = "held by the ring from before the request until the acknowledge; the core takes them only after its synchronized request"

# POWER
[power]
workload = "test=workload"
from_ns = "resident_start_ns"
to_ns = "resident_end_ns"

# Release 1.3: at least 15% below release 1.2.1's 83.9 mW (route-11) on the same workload, window, mode, corner,
# sources and volts (specification, section "Power").
[[goal]]
figure = "power_mw"
max = 71.3

# HAND-OFF VIEWS
# make views writes them into build/views before every whole run, and views-commit copies them into views/.
[[rebuilt]]
committed = "views/dsc.lef"
built = "build/views/dsc.lef"

[[rebuilt]]
committed = "views/dsc.pins"
built = "build/views/dsc.pins"

[[rebuilt]]
committed = "views/dsc_ss.lib"
built = "build/views/dsc_ss.lib"

[[rebuilt]]
committed = "views/dsc_tt.lib"
built = "build/views/dsc_tt.lib"

[[rebuilt]]
committed = "views/dsc_ff.lib"
built = "build/views/dsc_ff.lib"

[[rebuilt]]
committed = "views/dsc_ss_early.lib"
built = "build/views/dsc_ss_early.lib"

[[rebuilt]]
committed = "views/dsc_tt_early.lib"
built = "build/views/dsc_tt_early.lib"

[[rebuilt]]
committed = "views/dsc_ff_early.lib"
built = "build/views/dsc_ff_early.lib"

[[rebuilt]]
committed = "views/dsc_func.sdc"
built = "build/views/dsc_func.sdc"

[[rebuilt]]
committed = "views/dsc_shift.sdc"
built = "build/views/dsc_shift.sdc"

[[rebuilt]]
committed = "views/manifest.txt"
built = "build/views/manifest.txt"
