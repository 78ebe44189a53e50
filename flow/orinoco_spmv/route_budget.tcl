source flow/lib/flow.tcl
load_stage 3_place
estimate_parasitics -placement

# The route may end congested, and the track count below is what this run is for. The router
# writes the congestion report only when there is overflow.
set congestion_report $build/reports/route_budget_congestion.rpt
file delete $congestion_report
global_route -congestion_iterations 50 -verbose -allow_congestion \
    -congestion_report_file $congestion_report
write_guides $build/route_budget.guide
save_stage 4_1_route_budget

# track use across the spine
# Guides that cross a vertical cut line are counted per horizontal layer, against the tracks that
# the cut offers. One cut lies just west of the bank group, the other through bank 0, where M2 and
# M4 are blocked.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set banks {}
set spine_bottom 0
set spine_top [$die yMax]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$name eq $sram_master} {
        lappend banks $box
    } elseif {$name eq $tile_master && [$inst getOrient] eq "MX"} {
        set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    } elseif {$name eq $tile_master} {
        set spine_top [expr {min($spine_top, [$box yMin])}]
    }
}
if {[llength $banks] != 4 || !$spine_bottom || $spine_top == [$die yMax]} {
    error "route_budget: the database has no bank group or no tile rows"
}
set group_left [tcl::mathfunc::min {*}[lmap box $banks {$box xMin}]]
set group_right [tcl::mathfunc::max {*}[lmap box $banks {$box xMax}]]
set bank [lindex [lsort -integer -index 0 [lmap box $banks {list [$box xMin] $box}]] 0 1]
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

# overflow by region
# Each congested gcell of the report is counted in the first region that holds its centre. The
# west cut is the 20 um of spine next to the bank group.
set regions [list \
    bank_row [list $group_left [$bank yMin] $group_right [$bank yMax]] \
    west_cut [list [expr {$group_left - 20 * $micron}] $spine_bottom $group_left $spine_top] \
    spine [list [$die xMin] $spine_bottom [$die xMax] $spine_top] \
    north_row [list [$die xMin] $spine_top [$die xMax] [$die yMax]] \
    south_row [list [$die xMin] [$die yMin] [$die xMax] $spine_bottom]]
foreach {region box} $regions {
    set overflow($region) 0
}
set gcells 0
set total_overflow 0
set file [open [expr {[file exists $congestion_report] ? $congestion_report : "/dev/null"}]]
while {[gets $file line] >= 0} {
    if {[regexp {overflow:(\d+)} $line -> amount]} {
        set pending $amount
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
        if {![info exists pending]} {
            error "route_budget: a congestion box without its overflow in the report"
        }
        set x [expr {round(($x0 + $x1) / 2 * $micron)}]
        set y [expr {round(($y0 + $y1) / 2 * $micron)}]
        foreach {region box} $regions {
            lassign $box left bottom right top
            if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
                incr overflow($region) $pending
                break
            }
        }
        incr gcells
        incr total_overflow $pending
        unset pending
    }
}
close $file
lappend lines "congested_gcells $gcells overflow $total_overflow"
foreach {region box} $regions {
    lappend lines "overflow_$region $overflow($region)"
}

set file [open $build/reports/route_budget.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
