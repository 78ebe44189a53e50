# usage: DB=build/orinoco_spmv/3_place.odb REPORTS=build/orinoco_spmv/reports openroad -exit -no_init scripts/ir_grid_only.tcl
# Static drop of the top's own grid under the first power estimate, fed at the bumps. Exits 1 when
# either rail drops more than the top's share or when anything can't be read.

foreach name {DB REPORTS KIT_DIR LIBERTY_DIR} {
    if {![info exists ::env($name)]} {
        error "ir_grid_only: $name is not set"
    }
}
if {![file exists $::env(DB)]} {
    error "ir_grid_only: no database $::env(DB)"
}
set reports $::env(REPORTS)
file mkdir $reports

source flow/lib/kit.tcl
set macro_lefs {}
set macro_libs {}
source flow/orinoco_spmv/setup.tcl
source flow/orinoco_spmv/bumps.tcl

# estimate
# The upper end of the first estimate, with 6 mW for each SRAM at full read rate. The rest is spread
# by cell area, and a tile counts with 58% of its outline, its routed utilization.
set total_mw 250.0
set sram_mw 6.0
set tile_utilization 0.58
set supply 0.63
set share_pct 1.8

foreach file [kit_liberty slow LVT] {
    read_liberty $file
}
foreach file $macro_libs {
    read_liberty $file
}
read_db $::env(DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# resistance
# M8 and M9 have none in the platform's tables, so they take the figure that the sign-off uses.
source $kit_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.1
set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.1

# instance power
set weights {}
set total_weight 0.0
set srams 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master getName] eq $sram_master} {
        incr srams
        continue
    } elseif {[$master getName] eq $tile_master} {
        set area [expr {$area * $tile_utilization}]
    } elseif {![$master isCore]} {
        continue
    }
    lappend weights $inst $area
    set total_weight [expr {$total_weight + $area}]
}
if {$srams != 4 || $total_weight <= 0} {
    error "ir_grid_only: found $srams SRAMs and $total_weight um2 of cells"
}
set spread_mw [expr {$total_mw - $srams * $sram_mw}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$sram_mw / 1000}]
    }
}
foreach {inst area} $weights {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$spread_mw * $area / $total_weight / 1000}]
}

# bumps
# Each feed point must lie on an M9 strap of its own net, which holds bumps.tcl to pdn.tcl.
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $micron}]
set die_height [expr {double([$die dy]) / $micron}]
set misses 0
set entries [dict create VDD {} VSS {}]
foreach point [bump_feed_points $die_width $die_height] {
    lassign $point net layer x y
    set found 0
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
                continue
            }
            set px [expr {round($x * $micron)}]
            set py [expr {round($y * $micron)}]
            if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
                set found 1
            }
        }
    }
    if {!$found} {
        incr misses
    }
    dict lappend entries $net "\[\"$layer\", $x, $y\]"
}
if {$misses} {
    error "ir_grid_only: $misses feed points lie on no M9 strap of their net"
}
set file [open $reports/power_sources.toml w]
foreach net {VDD VSS} {
    puts $file "sources.$net = \[[join [dict get $entries $net] {, }]\]"
}
close $file

# analysis
set lines [list \
    [format "die_um %.3f x %.3f" $die_width $die_height] \
    [format "power_mw %.1f (sram %.1f each, %.1f spread by cell area)" $total_mw $sram_mw $spread_mw]]
set failed 0
foreach {net volts} [list VDD $supply VSS 0.0] {
    set sources $reports/bumps_$net.txt
    set file [open $sources w]
    set count 0
    foreach site [bump_sites $die_width $die_height $bump_pitch_um $bump_pad_um] {
        lassign $site site_net x y
        if {$site_net eq $net} {
            puts $file [format "%.3f, %.3f, %.3f, %.3f" $x $y $bump_pad_um $volts]
            incr count
        }
    }
    close $file
    set_pdnsim_net_voltage -net $net -voltage $volts
    analyze_power_grid -net $net -vsrc $sources -voltage_file $reports/ir_$net.csv

    # worst node from the voltage file: layer, x, y, volts
    set worst 0.0
    set nodes 0
    set file [open $reports/ir_$net.csv]
    while {[gets $file line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] < 4 || ![string is double -strict [string trim [lindex $fields end]]]} {
            continue
        }
        set node_volts [string trim [lindex $fields end]]
        set drop [expr {abs($node_volts - $volts)}]
        set worst [expr {max($worst, $drop)}]
        incr nodes
    }
    close $file
    if {!$nodes} {
        error "ir_grid_only: no node voltages in $reports/ir_$net.csv"
    }
    set pct [expr {100.0 * $worst / $supply}]
    if {$pct > $share_pct} {
        set failed 1
    }
    lappend lines [format "%s bumps %d nodes %d worst_drop_mv %.2f worst_drop_pct %.3f limit_pct %.1f %s" \
        $net $count $nodes [expr {1000 * $worst}] $pct $share_pct [expr {$pct > $share_pct ? "FAIL" : "pass"}]]
}
set file [open $reports/ir_grid_only.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {$failed} {
    exit 1
}
