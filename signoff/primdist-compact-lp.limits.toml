# Primitive distributor, power-recovered compact derivative: the
# specification's limits

kind = "block"
kit = "asap7"

# The revision's function at the same size: twice the ~26,000 synthesized
# cells of trial synthesis at the largest ORQ_DEPTH
cells = 52000

[limits]
ir_drop_pct = 2.0

# Power at the sustained workload of the testbench, in the functional mode,
# with 3 mW per macro
[power]
mode = "func"
workload = "test=workload"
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

# The same tile as the compact derivative: its rectangle of 149.040 um by
# 98.820 um, sized from 55% starting utilization
[[goal]]
figure = "die_area_um2"
max = 14900

# Power recovery: the compact derivative's 41.10 mW holds about 31.48 mW of
# macros (3 mW each and the view's 0.148 mW), so its cells draw about
# 9.62 mW; at least 15% of that is recovered
[[goal]]
figure = "power_mw"
max = 39.66

# Slack is spent, the margins are kept: setup at SS, and hold at FF with the
# allowance that flat timing at the chip takes
[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.006
