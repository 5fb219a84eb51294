# Primitive distributor, compact derivative in a rectangular tile: the
# specification's limits

kind = "block"
kit = "asap7"

# The revision's function at the same size: twice the ~26,000 synthesized
# cells of trial synthesis at the largest ORQ_DEPTH
cells = 52000

[limits]
ir_drop_pct = 2.0

[power]
macro_mw = { fakeregfile_128x64 = 3.0 }

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.06667
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.13333
uncertainty_ns = [0.008, 0.032]

# Scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

# Engine work, request and offset links
[[timing.port]]
name = "e*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Primitive input from geometry assembly
[[timing.port]]
name = "pa_*"
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# AXI4-Lite
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.750]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Clocks, resets and scan ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Throughput, from the testbench's FIGURE lines
[[goal]]
figure = "bench_rotation_cycles"
max = 9

[[goal]]
figure = "bench_visible_cycles"
max = 8

[[goal]]
figure = "bench_broadcast_rate_pct"
min = 100

# Single-owner ordered stream: the run-retirement revision's cut by a third
[[goal]]
figure = "bench_cycles_per_retired"
max = 6.0

# Rectangular tile from 55% starting utilization of its core, within half a
# point on the rail and site grids, about a sixth below the base's L
[[goal]]
figure = "die_area_um2"
max = 14900
