# FMC unit, next stepping: the specification's limits
# These are the base revision's limits with 10 ps of hold uncertainty on both clocks in both
# modes and 100 ps of data transition, and the ECO's allowance of added and moved cells.

kind = "block"
kit = "asap7"
cells = 98000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_slew_ns = 0.100
max_delay_ns = 0.943

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9434
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "mgmt_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "mgmt_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.060]

# West: frame tap and verdict
[[timing.port]]
name = "tap_*"
modes = ["func"]
input_ns = [0.0, 0.610]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "vrd_*"
modes = ["func"]
output_ns = [0.0, 0.610]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# East: mirror egress
[[timing.port]]
name = "mir_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# North: management ring, drain and time of day
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "drn_*"
modes = ["func"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "tod_*"
modes = ["func"]
input_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# South: scan chain ends in func, half the period of the chain's clock each way
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Clocks, resets and test controls in func
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# SRAM power at full load, for IR drop
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_64x256 = 2.0
macro_mw.fakeram7_128x64 = 1.0

# Sustained workload
[[goal]]
figure = "bench_lookups_per_kcycle"
min = 500

[[goal]]
figure = "bench_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_verdict_latency_max"
max = 11

# Outline fixed at RTL freeze: 211.410 x 294.300 um
[[goal]]
figure = "die_area_um2"
max = 62218

# ECO allowance: 3% added and 2% moved, of the base's 106,072 cells and macros (its 9,339 taps
# and the fill are not counted)
[[goal]]
figure = "cells_added"
max = 3182

[[goal]]
figure = "cells_moved"
max = 2121
