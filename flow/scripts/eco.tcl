set ::clock_tree_built 1
source flow/lib/flow.tcl
# a second round starts from the first one's database
set source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "5_route"}]
load_stage $source
source flow/$block_name/clock.tcl
source flow/$block_name/eco.tcl
set_propagated_clock [all_clocks]
set_routing_layers -clock $clock_layers
set block [ord::get_db_block]

# timing on the source stage's extraction, because extracting here would drop the router's
# patches from the database that this stage saves
foreach corner {slow fast} {
    read_spef -corner $corner $build/$source.spef
}
# the port delays follow the clock arrival on these wires
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_clocked_stage ${stage}_before

# the report takes the derates off, so the constraints are read again
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# pins of every signal net and place of every cell before the repair
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    lsort $pins
}
proc signal_nets {} {
    lmap net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set net
    }
}
set pins_before [dict create]
foreach net [signal_nets] {
    dict set pins_before [$net getName] [net_pins $net]
}
set places_before [dict create]
foreach inst [$block getInsts] {
    dict set places_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# The global route takes the route stage's settings. Without the layer adjustment its guides
# fill M2, and the router was left with about 130 shorts and spacing errors that no iteration
# removed.
set_global_routing_layer_adjustment M2-$max_routing_layer 0.25
pin_access
global_route -congestion_iterations 50
global_route -start_incremental

# Slew and capacitance first. Its buffers get new nets, which are routed below with the rest.
# The slew margin is the level's own (eco_slew_margin in its eco.tcl), taken off the limit that
# holds at this point; the capacitance keeps 20%.
repair_design -slew_margin $eco_slew_margin -cap_margin 20

# Setup is repaired on the extracted parasitics by cell size and threshold voltage only, so
# that no net changes its pins. The resizer's buffering moves stopped on the routed database
# (RSZ-0074, a global route that reaches only some pins of a net).
repair_timing -setup -sequence vt_swap,sizeup,swap -setup_margin $eco_setup_margin -repair_tns 100

# hold with scan_en free, as after the tree, so that the shift paths are repaired too
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
repair_timing -hold -hold_margin $eco_hold_margin

# only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places_before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $places_before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# A new cell keeps a site clear on each side, because one that abuts a held cell can leave a
# pin of that cell without an access point for the router.
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

global_route -end_incremental

# new cells take their supply pins here, as in the floorplan
global_connect

# Every signal net is routed again, on a new global route, when the repair has changed any cell
# or pin. Incremental routes of the repaired nets stopped on pins without an access point
# (DRT-1231, each time an SE or SI pin of an unchanged SDFHx1, whose pins have M2 shapes) in
# every ECO round of runs 014 to 017, also in a new session, and the routes that followed stuck
# at 96 markers in the tile and at thousands in the top. This is the route stage's route, from no
# wires, on the repaired placement.
set changed 0
foreach net [signal_nets] {
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        set changed 1
        break
    }
}
foreach inst [$block getInsts] {
    set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $places_before [$inst getName]] || [dict get $places_before [$inst getName]] ne $place} {
        set changed 1
        break
    }
}

set drc_file $build/reports/${stage}_drc.rpt
file delete $drc_file
if {$changed} {
    foreach net [signal_nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    pin_access
    tee -file $build/reports/${stage}_overflow.txt {
        global_route -congestion_iterations 50 -verbose
    }

    # The router has a thread count of its own, fixed so that a route repeats exactly.
    set_thread_count $::env(ROUTE_THREADS)
    detailed_route -output_drc $drc_file -drc_report_iter_step 10 -verbose 1
    set_thread_count $::env(THREADS)
    if {![file exists $drc_file]} {
        error "eco: the router wrote no $drc_file"
    }
    set file [open $drc_file]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
} else {
    # nothing moved, so the source's wires and markers stand
    puts "eco: the repair changed nothing, the source's route is kept"
    set file [open $build/reports/${source}_drc.txt]
    if {![regexp {drc_violations (\d+)} [read $file] -> violations]} {
        error "eco: no violation count in $build/reports/${source}_drc.txt"
    }
    close $file
}
write_report ${stage}_drc [list "rerouted $changed" "drc_violations $violations"]
save_stage $stage

# figures on the extracted wires after the repair
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/$stage.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/$stage.spef
}
report_clocked_stage $stage
