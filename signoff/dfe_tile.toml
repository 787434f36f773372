include = "signoff/dfe_tile.limits.toml"
design = "designs/dfe_tile.json"
patience = 3

[files]
synth = "build/dfe_tile/synth/dfe_tile.v"
odb = "build/dfe_tile/final/dfe_tile.odb"
gds = "build/dfe_tile/final/dfe_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/dfe_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfe_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and are stitched into chains after placement"
