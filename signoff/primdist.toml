include = "signoff/primdist.limits.toml"
design = "design.json"

# Edge-aligned clocks from one generator
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/synth/primdist.v"
def = "build/pnr/6_final.def"
gds = "build/pnr/6_final.gds"

# Kit macro with a model of its own pins
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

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

[power]
mode = "func"
workload = "test=workload"
