# usage: DB=build/orinoco_spmv/3_place.odb REPORTS=build/orinoco_spmv/reports openroad -exit -no_init scripts/ir_grid_only.tcl

foreach name {DB REPORTS KIT_DIR} {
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

# The solver takes the current of a cell that has a Liberty power model from the timer at default
# activity and drops the estimate set below, so only the tile view, which has no power, is read
# for the command units.
read_liberty $tile_views/${tile_master}_SS.lib
read_db $::env(DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# resistance
# M8 and M9 have none in the platform's tables, so they take the sign-off's figure. The value is in
# kohm per um of a minimum-width (0.04 um) wire, which the solver scales by width, so 0.01 is
# 0.4 ohm a square.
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

    # worst node of each kind of load from the voltage file
    # A node outside the supply range means a broken model, not a drop, so it stops the run.
    array unset worst
    foreach kind {tile sram cell} {
        set worst($kind) {0.0 none}
    }
    set nodes 0
    set file [open $reports/ir_$net.csv]
    gets $file header
    if {![string match "Instance,*Voltage" $header]} {
        error "ir_grid_only: unexpected header in $reports/ir_$net.csv: $header"
    }
    while {[gets $file line] >= 0} {
        set fields [split $line ,]
        set node_volts [lindex $fields end]
        if {[llength $fields] != 6 || ![string is double -strict $node_volts]} {
            error "ir_grid_only: unreadable line in $reports/ir_$net.csv: $line"
        }
        if {$node_volts < -1e-6 || $node_volts > $supply + 1e-6} {
            error "ir_grid_only: $net node of [lindex $fields 0] at [lindex $fields 3], [lindex $fields 4] um is at $node_volts V"
        }
        set inst [$block findInst [lindex $fields 0]]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} [lindex $fields 0]]]
        }
        if {$inst eq "NULL"} {
            error "ir_grid_only: no instance [lindex $fields 0] in the database"
        }
        set master [[$inst getMaster] getName]
        set kind [expr {$master eq $tile_master ? "tile" : $master eq $sram_master ? "sram" : "cell"}]
        set drop [expr {abs($node_volts - $volts)}]
        if {$drop > [lindex $worst($kind) 0]} {
            set worst($kind) [list $drop "[lindex $fields 0] [lindex $fields 3] [lindex $fields 4]"]
        }
        incr nodes
    }
    close $file
    if {!$nodes} {
        error "ir_grid_only: no node voltages in $reports/ir_$net.csv"
    }
    set highest [lindex [lsort -real -index 0 -decreasing [list $worst(tile) $worst(sram) $worst(cell)]] 0]
    set pct [expr {100.0 * [lindex $highest 0] / $supply}]
    if {$pct > $share_pct} {
        set failed 1
    }
    lappend lines [format "%s bumps %d nodes %d worst_drop_mv %.2f worst_drop_pct %.3f limit_pct %.1f %s at %s" \
        $net $count $nodes [expr {1000 * [lindex $highest 0]}] $pct $share_pct [expr {$pct > $share_pct ? "FAIL" : "pass"}] \
        [lindex $highest 1]]
    foreach kind {tile sram cell} {
        lappend lines [format "%s %s_drop_mv %.2f at %s" $net $kind [expr {1000 * [lindex $worst($kind) 0]}] [lindex $worst($kind) 1]]
    }
}
set file [open $reports/ir_grid_only.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {$failed} {
    exit 1
}
