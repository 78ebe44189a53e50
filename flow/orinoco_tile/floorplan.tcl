# core from the synthesized area, grown to its placed size and held at the routed utilization
set synth_area [placed_area]
set core_area [expr {$synth_area * $area_growth / $core_utilization}]
set row_pair 0.54
set site_width 0.054
set core_height [expr {$row_pair * ceil(sqrt($core_area * $aspect_ratio) / $row_pair)}]
set core_width [expr {$site_width * ceil($core_area / $core_height / $site_width)}]
set die_width [expr {$core_width + 2 * $core_margin_um}]
set die_height [expr {$core_height + 2 * $core_margin_um}]
puts [format "floorplan: synthesized area %.1f um2, growth %.2f, core %.3f x %.3f um, die %.3f x %.3f um" \
    $synth_area $area_growth $core_width $core_height $die_width $die_height]

initialize_floorplan -site $kit_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_um $core_margin_um [expr {$die_width - $core_margin_um}] [expr {$die_height - $core_margin_um}]]
source $kit_dir/openRoad/make_tracks.tcl

# spine pins on the south edge: gather in the west half, clock and reset at the middle, the
# other groups in the east half in the order of the spine's units
set pin_groups {
    west {gather_*}
    east {work_* probe_* rowptr_* result_* fixup_* scan_*}
}
set middle [expr {$die_width / 2}]
set edge_gap 2.0
set clock_pins [get_ports {clk rst_n}]
set_io_pin_constraint -pin_names $clock_pins -region bottom:[expr {$middle - 1.0}]-[expr {$middle + 1.0}]

set placed [llength $clock_pins]
foreach {side patterns} $pin_groups {
    set groups {}
    set total 0
    foreach pattern $patterns {
        set ports [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
        if {![llength $ports]} {
            error "floorplan: no port matches $pattern"
        }
        lappend groups $ports
        incr total [llength $ports]
    }
    if {$side eq "west"} {
        set start $edge_gap
        set end [expr {$middle - $edge_gap}]
    } else {
        set start [expr {$middle + $edge_gap}]
        set end [expr {$die_width - $edge_gap}]
    }
    set span [expr {$end - $start}]
    foreach ports $groups {
        set width [expr {$span * [llength $ports] / $total}]
        set_io_pin_constraint -pin_names $ports -region bottom:$start-[expr {$start + $width}]
        set start [expr {$start + $width}]
        incr placed [llength $ports]
    }
}

# every signal port must belong to a group
set ports [llength [[ord::get_db_block] getBTerms]]
if {$placed != $ports} {
    error "floorplan: $placed of $ports ports are in a pin group"
}
place_pins -hor_layers M4 -ver_layers $pin_layers -min_distance 2 -min_distance_in_tracks

tapcell -distance 25 -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell
