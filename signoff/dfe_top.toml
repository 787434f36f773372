include = "signoff/dfe_top.limits.toml"
design = "design.json"
patience = 6

# the top's final folder and the tile's views and GDS; a run may name other copies with -D final=FOLDER
# -D tile_views=FOLDER -D tile_gds=FILE
[vars]
final = "build/dfe_top/final"
tile_views = "build/dfe_tile/views"
tile_gds = "build/dfe_tile/final/dfe_tile.gds"

[files]
synth = "build/dfe_top/synth/dfe_top.v"
odb = "$final/dfe_top.odb"
gds = "$final/dfe_top.gds"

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
