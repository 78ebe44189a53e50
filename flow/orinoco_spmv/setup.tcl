# synthesis
set synth_delay_ps 600
set synth_abc_load_ff 3.9

# macros
set tile_master orinoco_tile
set sram_master fakeram_256x64
set tile_views [expr {[info exists ::env(TILE_VIEWS)] ? $::env(TILE_VIEWS) : "build/orinoco_tile/views"}]
set platform [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
lappend macro_lefs $platform/lef/$sram_master.lef $tile_views/$tile_master.lef
set macro_gds [expr {[info exists ::env(TILE_GDS)] ? $::env(TILE_GDS) : "build/orinoco_tile/6_final.gds"}]
# the SRAM has a typical view only, which every corner takes
foreach {corner code} {slow SS fast FF typical TT} {
    dict set macro_libs $corner [list $platform/lib/NLDM/$sram_master.lib $tile_views/${tile_master}_$code.lib]
}

# floorplan
set aspect_ratio 2.5
set spine_min_um 84.24
set channel_min_um 10.0
set sram_strip_um 20.0
set macro_halo_um 1.08
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set pin_layers {M4 M5 M6 M7}
set pin_sides {gather_* left ptr_* left claim_* left result_* right * top}
set macro_count 12
set macro_orientations {u_tile_[0-3] R0 u_tile_[4-7] MX *u_macro {R0 MY}}
set aspect_band {2.4 2.6}
set channel_max_um 12.0
set max_routing_layer M7

# power grid
set mesh_width_um 2.0
set mesh_spacing_um 1.0
set bump_pitch_um 50.0
set bump_pad_um 20.0

# scan
set scan_chains {clk {64 65 66 67 68 69 70 71 72 73 74 75 76 77 78 79} reg_clk {80}}
set scan_chain_limit 1000
set tile_chains 8
set scan_excluded {*u_core_sync* *u_reg_sync* *u_request_sync* *u_acknowledge_sync*}

# placement
set place_density 0.45
set place_repair_timing 1
# SLVT is open to the clock tree and to every repair; its share of cells is reported per stage
set use_slvt 1
