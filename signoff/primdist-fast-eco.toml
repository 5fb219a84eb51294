include = ["signoff/primdist-fast.limits.toml", "signoff/primdist.power.toml"]
design = "eco/revision3/design.json"

# Edge-aligned clocks from one generator
related_clocks = [["core_clk", "axi_clk"]]

# Folder of revision 3's layout; -D revision3_layout=FOLDER judges another build of it
[vars]
revision3_layout = "build/fast-eco/pnr"

[files]
synth = "build/fast-eco/synth/primdist.v"
def = "$revision3_layout/8_metal.def"
gds = "$revision3_layout/8_metal.gds"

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

# The bump map that the floorplan writes, the base's under the same tile,
# held equal to the committed copy
[[rebuilt]]
committed = "signoff/primdist.power.toml"
built = "build/fast/pnr/primdist.bumps.toml"

[power]
mode = "func"
workload = "test=workload"


# Revision 3 is a metal change on the grade's final layout. Its cells and
# fill, their places, the clock tree, the pins and the outline stay, and no
# wire or via above M4 moves.
[frozen]
start = "build/fast/pnr/7_eco.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
reason = "revision 3 only rewires spare and tie cells of the grade's layout, on M1 to M4 and the vias between them, so that it needs new masks for those layers alone"

# The reset value and the revision number are the changed logic
[[fault]]
patch = "tests/cases/revision3_reset_zero.patch"
build = "make fast-eco-src"
fails = "bench"

[[fault]]
patch = "tests/cases/revision3_revision_two.patch"
build = "make fast-eco-src"
fails = "bench"
