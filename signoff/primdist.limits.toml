# Primitive distributor: the specification's limits

kind = "block"
kit = "asap7"

# Planned size, corrected after trial synthesis at the largest ORQ_DEPTH to
# about 26,000 synthesized cells; this is the ceiling, twice that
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

# Outline fixed at RTL freeze: 199.152 um by 99.900 um bounding box of the L,
# from 46% starting utilization of its core
[[goal]]
figure = "die_area_um2"
max = 19896
