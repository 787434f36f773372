include = "signoff/dfe_tile.limits.toml"
design = "designs/dfe_tile.json"
patience = 3

# the recovered tile and the closed tile that it started from; a run may name other folders with
# -D recovered=FOLDER -D closed=FOLDER
[vars]
recovered = "build/dfe_tile/vt/final"
closed = "build/dfe_tile/final"

[files]
synth = "build/dfe_tile/synth/dfe_tile.v"
odb = "$recovered/dfe_tile.odb"
gds = "$recovered/dfe_tile.gds"

[frozen]
start = "$closed/dfe_tile.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5"]
reason = "the Vt recovery only swaps cells for their twins of another threshold flavour, which have the same footprint and pins, so logic, places, clock tree, pins and wires stay; the netlist and the base layers change with the masters"

[[mode]]
name = "func"
sdc = ["constraints/dfe_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfe_tile.shift.sdc"]

# the top's banks, simulated around the tile by the top's bench
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and are stitched into chains after placement"

# the partition's own port budgets: every port is registered inside the tile, and the top takes 450 ps of each path
[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["in_*", "rst_n", "scan_*"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["out_*"]
output_ns = [0.0, 0.45]
load_ff = 5.0
