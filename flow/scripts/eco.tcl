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
# No access points are computed before the repair. The router then keeps them in memory from the
# old placement and, on the repaired one, stopped on pins without an access point (DRT-1231, SE
# and SI pins of unchanged SDFHx1 cells) in every ECO round of runs 014 to 018. Without this
# call it computes them at the detailed route, on the repaired placement (run 019 trial: the
# tile's round routed incrementally to 0 markers in 8 minutes).
set_global_routing_layer_adjustment M2-$max_routing_layer 0.25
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

# Nets whose pins changed, or that reach a cell that moved or changed, lose their wires; the
# others keep theirs, so that the paths the repair did not touch keep their timing.
set freed_nets {}
foreach net [signal_nets] {
    set name [$net getName]
    set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
            if {![dict exists $places_before [$inst getName]] || [dict get $places_before [$inst getName]] ne $place} {
                set changed 1
                break
            }
        }
    }
    if {$changed} {
        lappend freed_nets $net
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
puts "eco: [llength $freed_nets] nets are routed again"
global_route -end_incremental

# new cells take their supply pins here, as in the floorplan
global_connect

# the router's last count of violations in its log
proc route_violations {log} {
    set file [open $log]
    set counts [regexp -all -inline -line {Number of violations = (\d+)} [read $file]]
    close $file
    if {$counts eq {}} {
        error "eco: no violation count in $log"
    }
    return [lindex $counts end]
}

# The router has a thread count of its own, fixed so that a route repeats exactly.
set drc_file $build/reports/${stage}_drc.rpt
file delete $drc_file
if {[llength $freed_nets] > 0} {
    set route incremental
    set_thread_count $::env(ROUTE_THREADS)
    tee -file $build/logs/${stage}_route.log {
        detailed_route -output_drc $drc_file -drc_report_iter_step 10 -verbose 1
    }
    set violations [route_violations $build/logs/${stage}_route.log]
    # Markers left by the incremental route send every signal net to a new route from no wires,
    # as in the route stage, which routed run 018's repaired tile and top to 0 markers.
    if {$violations > 0} {
        puts "eco: $violations markers after the incremental route, every signal net is routed again"
        set route full
        foreach net [signal_nets] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        pin_access
        tee -file $build/reports/${stage}_overflow.txt {
            global_route -congestion_iterations 50 -verbose
        }
        file delete $drc_file
        tee -file $build/logs/${stage}_route_full.log {
            detailed_route -output_drc $drc_file -drc_report_iter_step 10 -verbose 1
        }
        set violations [route_violations $build/logs/${stage}_route_full.log]
    }
    set_thread_count $::env(THREADS)
} else {
    # nothing moved, so the source's wires and markers stand
    puts "eco: the repair changed nothing, the source's route is kept"
    set route kept
    set file [open $build/reports/${source}_drc.txt]
    if {![regexp {drc_violations (\d+)} [read $file] -> violations]} {
        error "eco: no violation count in $build/reports/${source}_drc.txt"
    }
    close $file
}
write_report ${stage}_drc [list "route $route" "routed_nets [llength $freed_nets]" "drc_violations $violations"]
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
