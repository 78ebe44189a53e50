set ::clock_tree_built 1
source flow/lib/flow.tcl
source flow/lib/eco.tcl
set source $::env(ECO_SOURCE)
load_stage $source
source flow/$block_name/clock.tcl
source flow/$block_name/eco.tcl
source flow/$block_name/eco_fix.tcl
set_propagated_clock [all_clocks]
set_routing_layers -clock $clock_layers
set block [ord::get_db_block]

# timing on the source stage's extraction, as in the repair rounds
foreach corner {slow fast} {
    read_spef -corner $corner $build/$source.spef
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_clocked_stage ${stage}_before
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# pins of every signal net and place of every cell before the edits
lassign [eco_snapshot] pins_before places_before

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

# the route stage's layer adjustment, as in the repair rounds
set_global_routing_layer_adjustment M2-$max_routing_layer 0.25
global_route -congestion_iterations 50
global_route -start_incremental

# Clock leaves over the slew aim are split in two by the place of their sinks, and a copy of the
# leaf buffer, fed from the same net, drives the group farther from it. The copy keeps the sinks at
# the tree's depth, so their arrival moves by a few ps only, where a buffer in series would add a
# whole stage. Run 019's worst leaves were an H-tree branch 70 um from eight of its sinks and
# groups of 32 registers behind one clock gate.
set slow_clock_sinks [dict create]
set net_objects [dict create]
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $eco_clock_slew_aim} {
        set net [get_nets -of_objects $pin]
        dict lappend slow_clock_sinks [get_full_name $net] $pin
        dict set net_objects [get_full_name $net] $net
    }
}
set split_leaves 0
foreach net_name [dict keys $slow_clock_sinks] {
    set net [dict get $net_objects $net_name]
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
    for {set round 0} {$round < 10} {incr round} {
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
    set copy_name [$driver_inst getName]_split
    set copy [odb::dbInst_create $block [[ord::get_db] findMaster $master] $copy_name]
    set copy_net [odb::dbNet_create $block [[[$driver_inst findITerm Y] getNet] getName]_split]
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
    puts "eco_fix: clock net $net_name, [llength $moved] of [llength $sinks] sinks to $copy_name at\
        [lmap v $target {expr {$v / 1000.0}}] um"
    incr split_leaves
}

# Data nets whose extracted slew is over the aim get a repeater half-way to the late loads. The
# flow's repair reads the global route's estimate, which put a 139 um gather wire under its
# 250 ps aim where the extraction and the sign-off read 321.6 ps (run 019).
set slow_loads [dict create]
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input" || [sta::is_clock $pin]} {
        continue
    }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $eco_data_slew_aim} {
        set net [get_nets -of_objects $pin]
        dict lappend slow_loads [get_full_name $net] $pin
        dict set net_objects [get_full_name $net] $net
    }
}
set repeaters 0
foreach net_name [dict keys $slow_loads] {
    set net [dict get $net_objects $net_name]
    set driver [net_driver $net]
    set loads [dict get $slow_loads $net_name]
    set far [centroid [lmap pin $loads {pin_xy $pin}]]
    set here [expr {$driver eq "" ? $far : [pin_xy $driver]}]
    set x [expr {([lindex $here 0] + [lindex $far 0]) / 2000.0}]
    set y [expr {([lindex $here 1] + [lindex $far 1]) / 2000.0}]
    insert_buffer -buffer_cell $eco_repeater -net $net -load_pins $loads -location [list $x $y] \
        -buffer_name eco_repeater -net_name eco_repeater_net
    puts "eco_fix: data net $net_name, repeater at $x $y um for [llength $loads] loads"
    incr repeaters
}

# Registers that capture the tiles' outputs take more hold uncertainty, by the difference that flat
# timing measured against these views (see the block's settings).
set tile_outputs [get_pins -of_objects [get_cells -filter "ref_name == $tile_master"] -filter "direction == output"]
set crossing_clock_pins {}
foreach endpoint [get_fanout -from $tile_outputs -endpoints_only -flat] {
    foreach pin [get_pins -of_objects [get_cells -of_objects $endpoint]] {
        if {[get_property $pin lib_pin_name] eq "CLK"} {
            lappend crossing_clock_pins $pin
        }
    }
}
set crossing_clock_pins [lsort -unique $crossing_clock_pins]
set_clock_uncertainty -hold $eco_crossing_hold_uncertainty $crossing_clock_pins

# setup and hold after the edits, as in the repair rounds
repair_timing -setup -sequence vt_swap,sizeup,swap -setup_margin $eco_setup_margin -repair_tns 100
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
repair_timing -hold -hold_margin $eco_hold_margin

eco_place $places_before
set freed_nets [eco_free_nets $pins_before $places_before]
puts "eco_fix: [llength $freed_nets] nets are routed again"
global_route -end_incremental
global_connect

lassign [eco_route $stage] route violations
write_report ${stage}_drc [list "route $route" "routed_nets [llength $freed_nets]" "drc_violations $violations"]
write_report ${stage}_fix [list "split_clock_leaves $split_leaves" "repeaters $repeaters" \
    "crossing_registers [llength $crossing_clock_pins]"]
save_stage $stage

eco_extract $stage
