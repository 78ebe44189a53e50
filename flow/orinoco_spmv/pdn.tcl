# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# spine and channels
# Rails on M1 and M2, M5 and M6 straps at 5.4 um and M7 straps at 2.7 um. With all three at
# 10.8 um the drop beside the banks came from the rail via stacks and from the few M6 and M7
# paths that carry each bank's current up to the mesh (run 015). M7 holds almost no signal
# wire in the spine, so it takes the densest straps.
define_pdn_grid -name spine -voltage_domains CORE -pins M9
add_pdn_stripe -grid spine -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid spine -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid spine -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid spine -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid spine -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 5.4

# mesh over the whole outline
# Straps of the widest M8 and M9 width (2 um) with the 1 um spacing that long edges need give the
# densest mesh the rules allow, a third of each layer per rail. The M9 offset puts a VSS strap on
# the west edge and VDD one strap further, which bumps.tcl assumes. The M8 straps are centred on
# the die height instead, because a strap on the south edge joins the M7 pins of the mirrored
# tiles with vias whose M7 enclosure ends below the die.
set mesh_pitch [expr {2 * ($mesh_width_um + $mesh_spacing_um)}]
set mesh_step [expr {$mesh_pitch / 2}]
set die_height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
set m8_margin [expr {($die_height - $mesh_width_um - $mesh_step * floor(($die_height - $mesh_width_um - 2 * $mesh_spacing_um) / $mesh_step)) / 2}]
add_pdn_stripe -grid spine -layer M8 -width $mesh_width_um -spacing $mesh_spacing_um \
    -pitch $mesh_pitch -offset [expr {$m8_margin + $mesh_width_um / 2}] -extend_to_boundary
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
# Denser M5 straps cross each bank, so that every supply pin on its M4 is reached. They are wide,
# because the bank's whole current runs along them to the spine's M6 straps, and at 0.12 um they
# gave the worst drop of the top.
define_pdn_grid -name banks -macro -cells $sram_master -voltage_domains CORE \
    -halo [list $macro_halo_um $macro_halo_um $macro_halo_um $macro_halo_um] -grid_over_boundary
add_pdn_stripe -grid banks -layer M5 -width 0.504 -spacing 0.846 -pitch 2.7 -offset 0.6
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen

# The spine's M6 straps stop 1 um short of the west and east edges. The pin placer does not see
# them, and in run 011 the pins on their tracks left 95 shorts and spacing errors against them.
# pdngen also marks each strap end on the edge as a shape of the supply pin, which the trimmed
# strap no longer reaches. The top is fed from its M9 bumps, so those shapes go.
set block [ord::get_db_block]
set die [$block getDieArea]
set edge_keep [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} {
                continue
            }
            if {[$box xMin] > [$die xMin] && [$box xMax] < [$die xMax]} {
                continue
            }
            set left [expr {max([$box xMin], [$die xMin] + $edge_keep)}]
            set right [expr {min([$box xMax], [$die xMax] - $edge_keep)}]
            if {$right > $left} {
                odb::dbSBox_create $swire [$box getTechLayer] $left [$box yMin] $right [$box yMax] [$box getWireShapeType]
            }
            odb::dbSBox_destroy $box
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq "M6"} {
                    odb::dbBox_destroy $box
                }
            }
        }
    }
}
