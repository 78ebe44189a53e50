# tree, in SLVT, which took about 27 ps off the insertion of an LVT tree
set clock_buffers {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
# Clusters of 40 left 7 clock pins at 60.9 ps of slew at TT (run 008), over the 60 ps limit.
set clock_cluster_size 32
set clock_cluster_diameter 50

# The kit's clock wire estimate of 51 ohm/um suits the thin layers and M5 has 19, so the tree
# is sized for M5 and routed on M4 to M6.
set clock_wire_layer M5
set clock_layers M4-M6

# No crosstalk is analysed at sign-off, so the clock nets keep the default width and spacing.
set clock_ndr none

# repair after the tree, with room for the setup lost between placement and extracted wires
# (about 25 ps in the first route of the tile)
set cts_setup_margin 15
set cts_hold_margin 6
