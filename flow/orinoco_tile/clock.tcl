# tree
set clock_buffers {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_cluster_size 40
set clock_cluster_diameter 50

# The kit's clock wire estimate of 51 ohm/um suits the thin layers and M5 has 19, so the tree
# is sized for M5 and routed on M4 to M6.
set clock_wire_layer M5
set clock_layers M4-M6

# No crosstalk is analysed at sign-off, so the clock nets keep the default width and spacing.
set clock_ndr none

# repair after the tree
set cts_hold_margin 6
