# usage: tclsh flow/orinoco_spmv/bumps.tcl DIE_WIDTH DIE_HEIGHT
# Prints the feed points of the supply bumps as [power] sources for the sign-off configuration.

source [file join [file dirname [info script]] setup.tcl]

# Bump centres as {net x y}. The 50 um array is centred on the outline, every pad lies inside it,
# and VDD and VSS alternate in both directions.
proc bump_sites {die_width die_height pitch pad} {
    set columns [expr {int(floor(($die_width - $pad) / $pitch)) + 1}]
    set rows [expr {int(floor(($die_height - $pad) / $pitch)) + 1}]
    set left [expr {($die_width - ($columns - 1) * $pitch) / 2}]
    set bottom [expr {($die_height - ($rows - 1) * $pitch) / 2}]
    set sites {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
            lappend sites [list $net [expr {$left + $column * $pitch}] [expr {$bottom + $row * $pitch}]]
        }
    }
    return $sites
}

# Feed points as {net layer x y}: on the centre line of every M9 strap of the bump's net under
# its pad, every 4 um. The straps follow pdn.tcl, VSS on the left edge and VDD one strap further.
proc bump_feed_points {die_width die_height} {
    set pitch [expr {2 * ($::mesh_width_um + $::mesh_spacing_um)}]
    set first(VSS) [expr {$::mesh_width_um / 2}]
    set first(VDD) [expr {$first(VSS) + $::mesh_width_um + $::mesh_spacing_um}]
    set half [expr {$::bump_pad_um / 2}]
    set points {}
    foreach site [bump_sites $die_width $die_height $::bump_pitch_um $::bump_pad_um] {
        lassign $site net x y
        set strap [expr {int(ceil(($x - $half - $first($net)) / $pitch))}]
        for {set strap_x [expr {$first($net) + $strap * $pitch}]} {$strap_x <= $x + $half} {set strap_x [expr {$strap_x + $pitch}]} {
            for {set offset [expr {-$half + 2.0}]} {$offset <= $half - 2.0} {set offset [expr {$offset + 4.0}]} {
                lappend points [list $net M9 [format %.3f $strap_x] [format %.3f [expr {$y + $offset}]]]
            }
        }
    }
    return $points
}

if {[info exists argv0] && [file tail $argv0] eq [file tail [info script]]} {
    if {[llength $argv] != 2} {
        puts stderr "usage: tclsh bumps.tcl DIE_WIDTH DIE_HEIGHT"
        exit 1
    }
    lassign $argv die_width die_height
    foreach net {VDD VSS} {
        set entries {}
        foreach point [bump_feed_points $die_width $die_height] {
            lassign $point point_net layer x y
            if {$point_net eq $net} {
                lappend entries "\[\"$layer\", $x, $y\]"
            }
        }
        if {![llength $entries]} {
            puts stderr "bumps.tcl: no $net bump fits on a $die_width x $die_height um outline"
            exit 1
        }
        puts "sources.$net = \[[join $entries {, }]\]"
    }
}
