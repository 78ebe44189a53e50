add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# the M7 straps are the tile's supply pins, which the top reaches from M8
define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 straps at 2.7 um over the whole core. At 5.4 um the worst drop of run 008 (4.5 mV) lay on
# an M1 and M2 rail midway between two M5 straps under a clock buffer, so the rails carry
# current over half the distance now. M6 keeps 5.4 um, with one more pair between each two over
# the middle third of the core, where the lane datapath draws the most current.
set core [ord::get_db_core]
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set core_height [expr {double([$core dy]) / $micron}]
set strap_pitch 5.4
set dense_y [expr {$strap_pitch * round($core_height / 3 / $strap_pitch)}]
set dense_rows [expr {int(round($core_height / 3 / $strap_pitch))}]

add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {$strap_pitch / 2}] -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch \
    -offset [expr {$dense_y + 0.513 + $strap_pitch / 2}] -number_of_straps $dense_rows
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts of pdngen's default arrays stand 34 nm apart and the kit's deck asks for 45
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

pdngen
