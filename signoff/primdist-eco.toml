include = ["signoff/primdist.limits.toml", "signoff/primdist.power.toml"]
design = "eco/design.json"

# Edge-aligned clocks from one generator
related_clocks = [["core_clk", "axi_clk"]]

# Folder of the ECO layout; -D eco_layout=FOLDER judges another build of it
[vars]
eco_layout = "build/eco/pnr"

[files]
synth = "build/eco/synth/primdist.v"
def = "$eco_layout/7_eco.def"
gds = "$eco_layout/7_eco.gds"

# Kit macro with a model of its own pins, and a typical view without the
# clock-pin energy that the specified 3 mW per macro already covers
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]
lib = { typical = "build/views/fakeregfile_128x64.lib" }

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Inputs that the interface defines as ignored
[[allow]]
what = "unread_input"
names = ["pa_desc[112]", "pa_desc[113]", "pa_desc[114]", "pa_desc[115]", "pa_desc[116]", "pa_desc[117]", "pa_desc[118]", "pa_desc[119]", "pa_desc[120]", "pa_desc[121]", "pa_desc[122]", "pa_desc[123]", "pa_desc[124]", "pa_desc[125]", "pa_desc[126]", "pa_desc[127]", "s_axi_awprot", "s_axi_arprot", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "descriptor bits 127:112 are reserved, AXI4-Lite protection types are ignored, and address bits 1:0 fall inside a 32-bit register"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "each reset input is asserted asynchronously and released through its domain's two-stage synchronizer (reset_sync); the core reset reaches the AXI ready outputs only through the register block's bit synchronizer (sync_bit u_regs.u_sync, two axi_clk flops), a timed path between the related clocks"

# The bump map that the floorplan writes, held equal to the committed copy
[[rebuilt]]
committed = "signoff/primdist.power.toml"
built = "build/pnr/primdist.bumps.toml"

[power]
mode = "func"
workload = "test=workload"

# The ECO is laid out on the signed-off base, whose ports, pins, outline,
# clock tree and supply straps stay as they are
[frozen]
start = "build/pnr/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9"]
except = ["*token_out_next_sole$*", "u_master.deferred_pop$*", "u_regs.run_retire_off$*"]
reason = "the ring's next-sole-owner bit and the deferred pop are new flops, each on the clock leaf of the register beside it; RUN_RETIRE_OFF is the new CONTROL flop, on the clock leaf of the ENABLE register beside it"

# At most 2% of the base's 33,789 cells may be moved or resized
[[goal]]
figure = "eco_changed_pct"
value = "(cells_moved + cells_resized) * 100.0 / 33789"
max = 2.0

# Two ordered primitives of one owner retire in one rotation
[[goal]]
figure = "bench_cycles_per_retired"
max = 6.0
