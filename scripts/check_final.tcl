foreach name {TILE_DB TOP_DB} {
    if {![info exists ::env($name)]} {
        error "check_final: $name is not set"
    }
    if {![file exists $::env($name)]} {
        error "check_final: no database $::env($name)"
    }
}
set misses 0

proc figure {name value pass} {
    if {$pass} {
        puts "PASS $name $value"
    } else {
        puts "FAIL $name $value"
        incr ::misses
    }
}

proc note {name value} {
    puts "info $name $value"
}

# The setup files of both levels set the same names, so each is read in an interpreter of its own.
proc setting {block name} {
    set reader [interp create]
    $reader eval [list source flow/$block/setup.tcl]
    if {![$reader eval [list info exists $name]]} {
        error "check_final: flow/$block/setup.tcl sets no $name"
    }
    set value [$reader eval [list set $name]]
    interp delete $reader
    return $value
}

proc open_block {path} {
    set database [odb::dbDatabase_create]
    odb::read_db $database $path
    set chip [$database getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        error "check_final: $path holds no block"
    }
    return [$chip getBlock]
}

proc microns {block value} {
    format %.3f [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# Cells are the standard cells without fill, decap (both LEF class CORE SPACER) and taps. The
# threshold flavour is the suffix of the kit's cell names.
proc vt_counts {block} {
    set counts [dict create cells 0 slvt 0 lvt 0 rvt 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            continue
        }
        dict incr counts cells
        switch -regexp -- [$master getName] {
            {_SL$} { dict incr counts slvt }
            {_L$} { dict incr counts lvt }
            {_R$} { dict incr counts rvt }
            default { error "check_final: no threshold flavour in [$master getName]" }
        }
    }
    if {![dict get $counts cells]} {
        error "check_final: [$block getName] has no standard cells"
    }
    return $counts
}

proc percent {part whole} {
    format %.2f [expr {100.0 * $part / $whole}]
}

set tile [open_block $::env(TILE_DB)]
set top [open_block $::env(TOP_DB)]
set tile_master [setting orinoco_spmv tile_master]

# threshold mix
set slvt_max_pct 32.0
set tile_counts [vt_counts $tile]
set top_counts [vt_counts $top]
set copies 0
foreach inst [$top getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master} {
        incr copies
    }
}
if {!$copies} {
    error "check_final: the top holds no $tile_master"
}
foreach {level counts} [list tile $tile_counts top $top_counts] {
    dict with counts {
        note ${level}_cells "$cells (slvt $slvt, lvt $lvt, rvt $rvt)"
        note ${level}_slvt_pct [percent $slvt $cells]
    }
}
set cells [expr {$copies * [dict get $tile_counts cells] + [dict get $top_counts cells]}]
set slvt [expr {$copies * [dict get $tile_counts slvt] + [dict get $top_counts slvt]}]
set share [percent $slvt $cells]
figure design_slvt_pct "$share ($slvt of $cells cells in $copies tiles and the top, at most $slvt_max_pct)" \
    [expr {$share <= $slvt_max_pct}]

# tile utilization
# Cells, taps and macros over the core, as the sign-off placement check counts them, so fill and
# decap are left out.
set area 0.0
foreach inst [$tile getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || !([$master isCore] || [$master isBlock])} {
        continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$tile getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
if {$core_area <= 0} {
    error "check_final: the tile has no core"
}
set utilization [expr {100.0 * $area / $core_area}]
lassign [setting orinoco_tile utilization_band] low high
set target [expr {100 * [setting orinoco_tile core_utilization]}]
figure tile_utilization_pct [format "%.1f (target %.0f, band %s to %s)" $utilization $target $low $high] \
    [expr {$utilization >= $low && $utilization <= $high}]

# channels between neighbouring tiles of a row
set channel_max_um [setting orinoco_spmv channel_max_um]
set rows {}
foreach inst [$top getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master} {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
    }
}
set widths {}
dict for {row spans} $rows {
    set spans [lsort -integer -index 0 $spans]
    for {set index 1} {$index < [llength $spans]} {incr index} {
        lassign [lindex $spans $index-1] -> west_edge west_name
        lassign [lindex $spans $index] east_edge -> east_name
        set width [expr {$east_edge - $west_edge}]
        lappend widths $width
        note channel "$west_name $east_name [microns $top $width] um"
    }
}
if {![llength $widths]} {
    error "check_final: no two tiles share a row"
}
set narrowest [tcl::mathfunc::min {*}$widths]
set widest [tcl::mathfunc::max {*}$widths]
figure channel_width_um "[microns $top $narrowest] to [microns $top $widest] over [llength $widths] channels (at most $channel_max_um)" \
    [expr {$narrowest > 0 && $widest <= round($channel_max_um * [$top getDbUnitsPerMicron])}]

# outline
set die [$top getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
lassign [setting orinoco_spmv aspect_band] low high
figure aspect_ratio [format "%.3f (%s x %s um, band %s to %s)" $aspect [microns $top [$die dx]] [microns $top [$die dy]] $low $high] \
    [expr {$aspect >= $low && $aspect <= $high}]

if {$misses} {
    puts "check_final: $misses misses"
    exit 1
}
puts "check_final: pass"
