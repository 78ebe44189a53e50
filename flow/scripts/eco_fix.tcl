proc pin_xy {pin} {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc centroid {points} {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

proc net_driver {net} {
    foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] eq "output"} {
            return $pin
        }
    }
    return ""
}

# A leaf split in an earlier round already has its name taken, so the copy gets a number.
proc free_name {base find} {
    set name $base
    for {set count 2} {[$::block $find $name] ne "NULL"} {incr count} {
        set name ${base}_$count
    }
    return $name
}

# Clock leaves over the slew aim are split in two by the place of their sinks, and a copy of the
# leaf buffer, fed from the same net, drives the group farther from it. The copy keeps the sinks at
# the tree's depth, so their arrival moves by a few ps only, where a buffer in series would add a
# whole stage. Run 019's worst leaves were an H-tree branch 70 um from eight of its sinks and
# groups of 32 registers behind one clock gate.
foreach {net slow_sinks} [slow_clock_sinks $eco_clock_slew_aim] {
    set net_name [get_full_name $net]
    set driver [net_driver $net]
    if {$driver eq ""} {
        puts "eco_fix: clock net $net_name has no driver, left alone"
        continue
    }
    set driver_cell [get_cells -of_objects $driver]
    set master [get_property $driver_cell ref_name]
    if {$master ni $clock_buffers} {
        puts "eco_fix: clock net $net_name is driven by $master, left alone"
        continue
    }

    # two groups, seeded by the sinks farthest apart
    set sinks {}
    foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] eq "input"} {
            lappend sinks $pin
        }
    }
    set places [lmap pin $sinks {pin_xy $pin}]
    set middle [centroid $places]
    set seed_a [lindex [lsort -real -decreasing -index 1 [lmap p $places {list $p [distance $p $middle]}]] 0 0]
    set seed_b [lindex [lsort -real -decreasing -index 1 [lmap p $places {list $p [distance $p $seed_a]}]] 0 0]
    for {set pass 0} {$pass < 10} {incr pass} {
        set group_a {}
        set group_b {}
        foreach pin $sinks place $places {
            if {[distance $place $seed_a] <= [distance $place $seed_b]} {
                lappend group_a [list $pin $place]
            } else {
                lappend group_b [list $pin $place]
            }
        }
        if {$group_a eq {} || $group_b eq {}} {
            break
        }
        set seed_a [centroid [lmap item $group_a {lindex $item 1}]]
        set seed_b [centroid [lmap item $group_b {lindex $item 1}]]
    }
    if {$group_a eq {} || $group_b eq {}} {
        puts "eco_fix: clock net $net_name has its sinks in one place, left alone"
        continue
    }

    # the driver keeps the group nearer to it
    set here [pin_xy $driver]
    if {[distance $seed_a $here] > [distance $seed_b $here]} {
        set moved $group_a
        set target $seed_a
    } else {
        set moved $group_b
        set target $seed_b
    }
    set driver_inst [sta::sta_to_db_inst $driver_cell]
    set input_net [[$driver_inst findITerm A] getNet]
    set copy_name [free_name [$driver_inst getName]_split findInst]
    set copy [odb::dbInst_create $block [[ord::get_db] findMaster $master] $copy_name]
    set copy_net [odb::dbNet_create $block [free_name [[[$driver_inst findITerm Y] getNet] getName]_split findNet]]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $input_net
    [$copy findITerm Y] connect $copy_net
    foreach item $moved {
        set iterm [sta::sta_to_db_pin [lindex $item 0]]
        $iterm disconnect
        $iterm connect $copy_net
    }
    $copy setLocation {*}$target
    $copy setPlacementStatus PLACED
    puts "eco_fix: clock net $net_name, [llength $slow_sinks] sinks over the aim, [llength $moved] of\
        [llength $sinks] sinks to $copy_name at [lmap v $target {expr {$v / 1000.0}}] um"
    incr split_leaves
}

# Data nets whose extracted slew is over the aim get a repeater half-way to the late loads. The
# flow's repair reads the global route's estimate, which put a 139 um gather wire under its
# 250 ps aim where the extraction and the sign-off read 321.6 ps (run 019).
foreach {net loads} [slow_data_loads $eco_data_slew_aim] {
    set driver [net_driver $net]
    set far [centroid [lmap pin $loads {pin_xy $pin}]]
    set here [expr {$driver eq "" ? $far : [pin_xy $driver]}]
    set x [expr {([lindex $here 0] + [lindex $far 0]) / 2000.0}]
    set y [expr {([lindex $here 1] + [lindex $far 1]) / 2000.0}]
    insert_buffer -buffer_cell $eco_repeater -net $net -load_pins $loads -location [list $x $y] \
        -buffer_name eco_repeater -net_name eco_repeater_net
    puts "eco_fix: data net [get_full_name $net], repeater at $x $y um for [llength $loads] loads"
    incr repeaters
}

# Registers that capture the tiles' outputs take more hold uncertainty, by the difference that flat
# timing measured against these views (see the block's settings).
set tile_outputs [get_pins -of_objects [get_cells -filter "ref_name == $tile_master"] -filter "direction == output"]
set crossing_registers [dict create]
foreach endpoint [get_fanout -from $tile_outputs -endpoints_only -flat] {
    foreach pin [get_pins -of_objects [get_cells -of_objects $endpoint]] {
        if {[get_property $pin lib_pin_name] eq "CLK"} {
            dict set crossing_registers [get_full_name $pin] $pin
        }
    }
}
set crossing_clock_pins [dict values $crossing_registers]
puts "eco_fix: [llength $crossing_clock_pins] crossing registers at $eco_crossing_hold_uncertainty ps of hold uncertainty"
set_clock_uncertainty -hold $eco_crossing_hold_uncertainty $crossing_clock_pins
