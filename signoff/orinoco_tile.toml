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

# the memory lives in the top, which the tile's bench simulates around it
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties the scan outputs low"

# tile port budgets: 40% of each tile-to-spine cycle inside the tile, 60% outside
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# power over the stream phase of the workload run, where every tile runs at full rate
[power]
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"
