set block [ord::get_db_block]
set db [ord::get_db]

# outline from the tile abstract
set tile [$db findMaster $tile_master]
set sram [$db findMaster $sram_master]
if {$tile eq "NULL" || $sram eq "NULL"} {
    error "floorplan: no LEF for $tile_master or $sram_master"
}
set tile_width [ord::dbu_to_microns [$tile getWidth]]
set tile_height [ord::dbu_to_microns [$tile getHeight]]
set sram_width [ord::dbu_to_microns [$sram getWidth]]
set sram_height [ord::dbu_to_microns [$sram getHeight]]

# The tile height must be a whole number of rows, so that the spine rows line up with both tile rows.
set row_height 0.27
set rows [expr {$tile_height / $row_height}]
if {abs($rows - round($rows)) > 1e-6} {
    error "floorplan: tile height $tile_height um is not a multiple of the $row_height um row"
}

# Tile columns sit on a 0.576 um grid, a common multiple of the M3, M5 and M7 pitches, so that the
# pins of every copy stay on the top's tracks.
set column_grid 0.576
set tile_pitch [expr {ceil(($tile_width + $channel_min_um) / $column_grid) * $column_grid}]
set channel_width [expr {$tile_pitch - $tile_width}]
set die_width [expr {3 * $tile_pitch + $tile_width}]

# The spine takes the height that brings the outline to its aspect ratio, in whole row pairs, and
# never less than the track demand at the bank group needs.
set row_pair [expr {2 * $row_height}]
set spine_height_um [expr {$row_pair * round(($die_width / $aspect_ratio - 2 * $tile_height) / $row_pair)}]
set spine_height_um [expr {max($spine_height_um, $row_pair * ceil($spine_min_um / $row_pair - 1e-6))}]
set die_height [expr {2 * $tile_height + $spine_height_um}]
set spine_bottom $tile_height
set spine_top [expr {$tile_height + $spine_height_um}]
puts [format "floorplan: die %.3f x %.3f um, aspect %.2f, channels %.3f um, spine %.3f um" \
    $die_width $die_height [expr {$die_width / $die_height}] $channel_width $spine_height_um]

initialize_floorplan -site $kit_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $kit_dir/openRoad/make_tracks.tcl

# tiles
# The north row faces the spine with its south edge as drawn; the south row is mirrored (MX).
set tiles [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} continue
    $inst getName
}]]
if {[llength $tiles] != 8} {
    error "floorplan: expected 8 instances of $tile_master, found [llength $tiles]"
}
foreach name $tiles {
    if {![regexp {u_tile_([0-7])$} $name -> index]} {
        error "floorplan: unexpected tile instance $name"
    }
    set x [expr {($index % 4) * $tile_pitch}]
    if {$index < 4} {
        place_macro -macro_name $name -location [list $x $spine_top] -orientation R0
    } else {
        place_macro -macro_name $name -location [list $x 0] -orientation MX
    }
}

# pointer window
# The banks sit in pairs on the spine centre line, MY then R0, so that the west-edge pins of
# each pair face a strip that holds the arbiter, the read registers and the hold buffers.
# FinFET gates can't be rotated, so R90 is never used and each bank blocks 42 um of M1 to M4.
set banks [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    $inst getName
}]]
if {[llength $banks] != 4} {
    error "floorplan: expected 4 instances of $sram_master, found [llength $banks]"
}
set group_width [expr {4 * $sram_width + 2 * $sram_strip_um}]
set group_left [expr {$die_width / 2 - $group_width / 2}]
set bank_y [expr {$spine_bottom + $spine_height_um / 2 - $sram_height / 2}]
set bank_y [expr {round($bank_y / 0.048) * 0.048}]
set bank_x [list \
    $group_left \
    [expr {$group_left + $sram_width + $sram_strip_um}] \
    [expr {$group_left + 2 * $sram_width + $sram_strip_um}] \
    [expr {$group_left + 3 * $sram_width + 2 * $sram_strip_um}]]
foreach name $banks x $bank_x orient {MY R0 MY R0} {
    place_macro -macro_name $name -location [list $x $bank_y] -orientation $orient
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# rows and taps
cut_rows -halo_width_x $macro_halo_um -halo_width_y $macro_halo_um

# The channel rows on the north and south edges are removed, because a rail that lies on the die
# edge loses its vias.
set die_top [ord::microns_to_dbu $die_height]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == 0 || [$box yMax] == $die_top} {
        odb::dbRow_destroy $row
    }
}
tapcell -distance 25 -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
    -halo_width_x $macro_halo_um -halo_width_y $macro_halo_um

# pins
# Data ports go on the west and east edges within the spine band, and the clock, reset, register
# and scan ports on the north edge over the channels, because the tiles block M5 and M6 elsewhere.
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    if {![llength $names]} {
        error "floorplan: no port matches $patterns"
    }
    return $names
}

proc channel_range {index pitch width} {
    set left [expr {$index * $pitch - $width + 0.5}]
    set right [expr {$index * $pitch - 0.5}]
    return [format "%.3f-%.3f" $left $right]
}

set band [format "%.3f-%.3f" [expr {$spine_bottom + 1.0}] [expr {$spine_top - 1.0}]]
set_io_pin_constraint -region left:$band -pin_names [port_names {gather_* ptr_* claim_*}]

# Each result port's pins stay together, with its handshake in the middle of its data, so that
# result_ready reaches the 64 output registers that it selects over a few microns. The west
# pins fill 94% of their slots and are left to the pin placer.
proc result_group {data_bits first handshake} {
    set half [expr {$data_bits / 2}]
    set names {}
    for {set bit 0} {$bit < $half} {incr bit} {
        lappend names result_data\[[expr {$first + $bit}]\]
    }
    lappend names {*}$handshake
    for {set bit $half} {$bit < $data_bits} {incr bit} {
        lappend names result_data\[[expr {$first + $bit}]\]
    }
    set names [port_names $names]
    set_io_pin_constraint -group -order -pin_names $names
    return $names
}
set result_bits [expr {[llength [get_ports result_data*]] / 8}]

# The east band is cut into one slice for each result port, from tile 0 at the top, so that the
# output registers spread over the whole band instead of crowding its middle.
set slice [expr {($spine_height_um - 2.0) / 8}]
for {set tile 0} {$tile < 8} {incr tile} {
    set names [result_group $result_bits [expr {$tile * $result_bits}] [list result_valid\[$tile\] result_ready\[$tile\]]]
    set top [expr {$spine_top - 1.0 - $tile * $slice}]
    set_io_pin_constraint -region right:[format "%.3f-%.3f" [expr {$top - $slice}] $top] -pin_names $names
}

set west_chains {}
set east_chains {}
for {set chain 0} {$chain < 64} {incr chain} {
    if {($chain / 8) % 4 < 2} {
        lappend west_chains scan_in[$chain] scan_out[$chain]
    } else {
        lappend east_chains scan_in[$chain] scan_out[$chain]
    }
}
set top_chains {}
for {set chain 64} {$chain < 81} {incr chain} {
    lappend top_chains scan_in[$chain] scan_out[$chain]
}
set_io_pin_constraint -region top:[channel_range 1 $tile_pitch $channel_width] -pin_names [port_names $west_chains]
set_io_pin_constraint -region top:[channel_range 3 $tile_pitch $channel_width] -pin_names [port_names $east_chains]
set_io_pin_constraint -region top:[channel_range 2 $tile_pitch $channel_width] \
    -pin_names [port_names [concat rst_n reg_* scan_en $top_chains]]

# The clock pin is fixed at the middle of the north edge, over the central channel, where the trunk starts.
# The location is the pin's centre, so it stands half a pin length below the edge to stay inside the die.
set clock_x [expr {0.016 + round(($die_width / 2 - 0.016) / 0.064) * 0.064}]
set clock_length 0.512
place_pin -pin_name clk -layer M7 -location [list $clock_x [expr {$die_height - $clock_length / 2}]] \
    -pin_size [list 0.064 $clock_length]

# Pins on neighbouring tracks left the router about 1,300 markers at the west and east edges
# (run 009), so every pin keeps one free track beside it.
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
    -min_distance 2 -min_distance_in_tracks
