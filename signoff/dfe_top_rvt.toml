include = "signoff/dfe_top.limits.toml"
design = "design.json"
patience = 6

# the recovered top, the closed top that it started from, and the recovered tile's views and GDS; a run
# may name other folders and files with -D recovered=FOLDER -D closed=FOLDER -D tile_views=FOLDER -D tile_gds=FILE
[vars]
recovered = "build/dfe_top/vt/final"
closed = "build/dfe_top/final"
tile_views = "build/dfe_tile/vt/views"
tile_gds = "build/dfe_tile/vt/final/dfe_tile.gds"

[files]
synth = "build/dfe_top/synth/dfe_top.v"
odb = "$recovered/dfe_top.odb"
gds = "$recovered/dfe_top.gds"

[frozen]
start = "$closed/dfe_top.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]
reason = "the Vt recovery only swaps the top's own cells for their twins of another threshold flavour, which have the same footprint and pins, so logic, places, clock tree, pins and wires stay; the netlist and the base layers change with the masters"

# the banks' clock pins gated by their accesses (Architecture, section Bank clocks)
[[goal]]
figure = "power_mw"
max = 420.0

# the worst rail's static drop, with the banks' current falling with their gated clocks
[[goal]]
figure = "ir_drop_pct"
max = 1.1

[[mode]]
name = "func"
sdc = ["constraints/dfe_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfe_top.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]

[[macro]]
name = "dfe_tile"
lef = "$tile_views/dfe_tile.lef"
gds = "$tile_gds"
lib = { slow = "$tile_views/dfe_tile_ss.lib", fast = "$tile_views/dfe_tile_ff.lib", typical = "$tile_views/dfe_tile_tt.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and are stitched into chains after placement"

[[allow]]
what = "unread_input"
names = ["reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "coefficients and levels are written from the low 9 bits of reg_wdata (Interface, section Register map), and the upper bits carry nothing"
