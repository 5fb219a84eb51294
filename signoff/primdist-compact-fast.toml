include = ["signoff/primdist-compact-fast.limits.toml", "signoff/primdist-compact.power.toml"]
design = "compact-fast/design.json"

# Edge-aligned clocks from one generator
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/compact-fast/synth/primdist.v"
def = "build/compact-fast/pnr/7_eco.def"
gds = "build/compact-fast/pnr/7_eco.gds"

# Kit macro with a model of its own pins, and a typical view without the
# clock-pin energy that the specified 3.6 mW per macro already covers
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]
lib = { typical = "build/views/fakeregfile_128x64.lib" }

[[mode]]
name = "func"
sdc = ["constraints/func_fast.sdc"]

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

# The compact derivative's bump map under the same tile, written by the
# level's floorplan and held equal to the committed copy
[[rebuilt]]
committed = "signoff/primdist-compact.power.toml"
built = "build/compact-fast/pnr/primdist.bumps.toml"

[power]
mode = "func"
workload = "test=workload"
