source flow/lib/flow.tcl
load_stage 3_place
estimate_parasitics -placement

# The route may end congested, and the track count below is what this run is for.
global_route -congestion_iterations 50 -verbose -allow_congestion \
    -congestion_report_file $build/reports/route_budget_congestion.rpt
write_guides $build/route_budget.guide
save_stage 4_1_route_budget

# track use across the spine
# Guides that cross a vertical cut line are counted per horizontal layer, against the tracks that
# the cut offers. One cut lies just west of the bank group, the other through bank 0, where M2 and
# M4 are blocked.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set banks {}
set tiles_top 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name eq $sram_master} {
        lappend banks [$inst getBBox]
    } elseif {$name eq $tile_master && [$inst getOrient] eq "MX"} {
        set tiles_top [expr {max($tiles_top, [[$inst getBBox] yMax])}]
    }
}
if {[llength $banks] != 4 || !$tiles_top} {
    error "route_budget: the database has no bank group or south tile row"
}
set group_left [tcl::mathfunc::min {*}[lmap box $banks {$box xMin}]]
set bank [lindex [lsort -integer -index 0 [lmap box $banks {list [$box xMin] $box}]] 0 1]
set spine_bottom $tiles_top
set spine_top [expr {$tiles_top + round($spine_height_um * $micron)}]
set cuts [list west [expr {$group_left - $micron}] bank [expr {([$bank xMin] + [$bank xMax]) / 2}]]
set pitches {M2 0.045 M4 0.048 M6 0.064}

set lines [list [format "spine_um %.3f to %.3f" [expr {double($spine_bottom) / $micron}] [expr {double($spine_top) / $micron}]]]
foreach {cut x} $cuts {
    foreach layer [dict keys $pitches] {
        set used($layer) 0
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach guide [$net getGuides] {
            set layer [[$guide getLayer] getName]
            set box [$guide getBox]
            if {[dict exists $pitches $layer] && [$box xMin] < $x && [$box xMax] > $x
                && [$box yMax] > $spine_bottom && [$box yMin] < $spine_top} {
                incr used($layer)
            }
        }
    }
    set open_um [expr {double($spine_top - $spine_bottom) / $micron}]
    if {$cut eq "bank"} {
        set blocked_um [expr {double([$bank yMax] - [$bank yMin]) / $micron}]
    } else {
        set blocked_um 0.0
    }
    set demand 0
    set capacity 0.0
    foreach {layer pitch} $pitches {
        set free_um [expr {$layer eq "M6" ? $open_um : $open_um - $blocked_um}]
        set tracks [expr {$free_um / $pitch}]
        set demand [expr {$demand + $used($layer)}]
        set capacity [expr {$capacity + $tracks}]
        lappend lines [format "%s %s guides %d tracks %.0f use_pct %.1f" $cut $layer $used($layer) $tracks \
            [expr {$tracks > 0 ? 100.0 * $used($layer) / $tracks : 0.0}]]
    }
    lappend lines [format "%s all guides %d tracks %.0f use_pct %.1f" $cut $demand $capacity [expr {100.0 * $demand / $capacity}]]
}
set file [open $build/reports/route_budget.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
