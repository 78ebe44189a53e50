include = ["signoff/orinoco_spmv.limits.toml", "signoff/orinoco_spmv.power.toml"]
design = "design.json"
# eight tiles in the layout: the deck and extraction take several times a tile's run
patience = 4

[files]
synth = "build/orinoco_spmv/1_synth.v"
odb = "build/orinoco_spmv/6_final.odb"
gds = "build/orinoco_spmv/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/orinoco_spmv.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/orinoco_spmv.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "orinoco_tile"
lef = "build/orinoco_tile/views/orinoco_tile.lef"
gds = "build/orinoco_tile/6_final.gds"
lib = { slow = "build/orinoco_tile/views/orinoco_tile_SS.lib", fast = "build/orinoco_tile/views/orinoco_tile_FF.lib", typical = "build/orinoco_tile/views/orinoco_tile_TT.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties the scan outputs low"

# power over the stream phase of the workload run, where every tile runs at full rate
[power]
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"
