# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# spine and channels
# Rails on M1 and M2, and M5 to M7 straps at 10.8 um, which is plenty for the spine's low
# density and leaves most of M5 and M6 to the spine's signals.
define_pdn_grid -name spine -voltage_domains CORE -pins M9
add_pdn_stripe -grid spine -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid spine -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid spine -layer M5 -width 0.12 -spacing 5.28 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid spine -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid spine -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 5.4

# mesh over the whole outline
# Straps of the widest M8 and M9 width (2 um) with the 1 um spacing that long edges need give the
# densest mesh the rules allow, a third of each layer per rail. The offset puts a VSS strap on
# the die edge and VDD one strap further, which bumps.tcl assumes.
set mesh_pitch [expr {2 * ($mesh_width_um + $mesh_spacing_um)}]
add_pdn_stripe -grid spine -layer M8 -width $mesh_width_um -spacing $mesh_spacing_um \
    -pitch $mesh_pitch -offset [expr {$mesh_width_um / 2}] -extend_to_boundary
add_pdn_stripe -grid spine -layer M9 -width $mesh_width_um -spacing $mesh_spacing_um \
    -pitch $mesh_pitch -offset [expr {$mesh_width_um / 2}] -extend_to_boundary

add_pdn_connect -grid spine -layers {M1 M2}
add_pdn_connect -grid spine -layers {M2 M5}
add_pdn_connect -grid spine -layers {M5 M6}
# bar cuts on M7 must stand 45 nm apart, and the generated arrays put them at 34 nm
add_pdn_connect -grid spine -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid spine -layers {M7 M8}
# the default V8 arrays break the spacing rule in the GDS
add_pdn_connect -grid spine -layers {M8 M9} -cut_pitch 0.114

# tiles
# The tile grid ends on its M7 straps, which the mesh joins from M8.
define_pdn_grid -name tiles -macro -cells $tile_master -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid tiles -layers {M7 M8}

# pointer window
# Denser M5 straps cross each bank, so that every supply pin on its M4 is reached.
define_pdn_grid -name banks -macro -cells $sram_master -voltage_domains CORE \
    -halo [list $macro_halo_um $macro_halo_um $macro_halo_um $macro_halo_um] -grid_over_boundary
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 1.23 -pitch 2.7 -offset 0.6
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen
