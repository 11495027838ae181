# Sabzevar-DSC derivative at eight range-tap lanes, one flat ASAP7 macro
kind = "block"
kit = "asap7"
cells = 114000                 # ceiling: twice the planned 57,000 (50,000 and the growth of the lanes)

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeram7_128x64 = 2.0

[timing]
max_delay_ns = 1.0             # crossings and asynchronous inputs

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk_out"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PORTS
[[timing.port]]
name = "fill_in_*"
modes = ["func"]
input_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "fill_out_*"
modes = ["func"]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "vox_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_in_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_out_*"
modes = ["func", "shift"]
output_ns = [0.0, 4.0]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# GOALS
[[goal]]
figure = "bench_range_lanes"
min = 8
max = 8

[[goal]]
figure = "bench_resident_cycles_per_voxel"   # 125 Mvoxel/s at 1.0 GHz with blocks resident
max = 8.0

[[goal]]
figure = "resident_lane_cycles_per_voxel"   # one voxel every 64/N cycles with blocks resident
value = "bench_resident_cycles_per_voxel * bench_range_lanes"
max = 64.0

# OUTLINE
# A rectangle of 1.4:1 at 54% starting utilization of dsc8's own synthesized netlist (69,554 cells):
# 212.1 x 151.5 um (32,120 um2). The band is one point of utilization either side.
[[goal]]
figure = "die_area_um2"
min = 31600.0
max = 32700.0
