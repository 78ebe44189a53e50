include = "signoff/orinoco_tile.limits.toml"
design = "designs/orinoco_tile.json"

[files]
synth = "build/orinoco_tile/1_synth.v"
odb = "build/orinoco_tile/6_final.odb"
gds = "build/orinoco_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/orinoco_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/orinoco_tile.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties the scan outputs low"
