include = ["signoff/primdist.limits.toml", "signoff/primdist.power.toml"]
design = "design.json"

# Edge-aligned clocks from one generator
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/synth/primdist.v"
def = "build/pnr/6_final.def"
gds = "build/pnr/6_final.gds"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "each reset input is asserted asynchronously and released through its domain's two-stage synchronizer"

# The bump map that the floorplan writes, held equal to the committed copy
[[rebuilt]]
committed = "signoff/primdist.power.toml"
built = "build/pnr/primdist.bumps.toml"

[power]
mode = "func"
workload = "test=workload"
