# targeted edits on the last repair round

# The clock slew limit is 60 ps at TT. On the split leaves the slew at SS reads 1 to 2 ps above
# TT, because the wire sets it (run 019), so leaves over 50 ps at SS are split.
set eco_clock_slew_aim 50

# data nets: 10% under the 320 ps limit
set eco_data_slew_aim 288
set eco_repeater BUFx12f_ASAP7_75t_L

# Hold at the registers fed by the tiles aims 5 ps above the constraints' 8 ps. Flat timing put
# the path from tile 5's result_data[47] to its arrive register at -1.2 ps at FF, where the top's
# timing on the tile views read +5.4 ps (run 019).
set eco_crossing_hold_uncertainty 13
