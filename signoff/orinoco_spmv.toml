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

# register port: four-phase request and acknowledge between reg_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["core_acknowledge", "shell_request"]
reason = "request and acknowledge of the register handshake, each through a two-flop synchronizer in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["shell_write"]
to = ["u_reg_file.access_write"]
reason = "held by the shell from its request until the acknowledge, captured once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["shell_wdata"]
to = ["u_reg_file.access_wdata"]
reason = "held by the shell from its request until the acknowledge, captured once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["shell_address"]
to = ["u_reg_file.access_address"]
reason = "held by the shell from its request until the acknowledge, captured once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["core_rdata"]
to = ["reg_rdata"]
reason = "held by the core with its acknowledge, captured by the shell once the synchronized acknowledge is seen"

# resets, asynchronous at the pins and synchronized in their own domains
[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reset_ctrl.u_reg_sync.first_stage"]
reason = "register-port reset into its reg_clk synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_ctrl.u_core_sync.first_stage"]
reason = "core reset into its clk synchronizer"
