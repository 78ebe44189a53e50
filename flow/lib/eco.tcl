# steps shared by the rounds of the ECO stage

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

proc inst_place {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [inst_place $inst]
    }
    return $places
}

proc cell_count {} {
    llength [[ord::get_db_block] getInsts]
}

# cells that kept their name and took another master
proc resized_cells {places_before} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $places_before $name]
            && [lindex [dict get $places_before $name] 0] ne [[$inst getMaster] getName]} {
            incr count
        }
    }
    return $count
}

# The global route that a round's repair reads, with the route stage's settings, left open for
# incremental updates. Without the layer adjustment its guides fill M2, and the router was left
# with about 130 shorts and spacing errors that no iteration removed.
# No access points are computed before the repair. The router then keeps them in memory from the
# old placement and, on the repaired one, stopped on pins without an access point (DRT-1231, SE
# and SI pins of unchanged SDFHx1 cells) in every ECO round of runs 014 to 018. Without this
# call it computes them at the detailed route, on the repaired placement (run 019 trial: the
# tile's round routed incrementally to 0 markers in 8 minutes).
proc eco_global_route {} {
    set_global_routing_layer_adjustment M2-$::max_routing_layer 0.25
    global_route -congestion_iterations 50
    global_route -start_incremental
}

# pins of every signal net and place of every cell, before the edits
proc eco_snapshot {} {
    set pins [dict create]
    foreach net [signal_nets] {
        dict set pins [$net getName] [net_pins $net]
    }
    list $pins [cell_places]
}

# Only new and resized cells move. A new cell keeps a site clear on each side, because one that
# abuts a held cell can leave a pin of that cell without an access point for the router.
proc eco_place {places_before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $places_before $name] && [$inst getPlacementStatus] eq "PLACED"
            && [lindex [dict get $places_before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -global -left 1 -right 1
    detailed_placement
    set_placement_padding -global -left 0 -right 0
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

proc destroy_wires {nets} {
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# Nets whose pins changed, or that reach a cell that moved or changed, lose their wires; the
# others keep theirs, so that the paths the edits did not touch keep their timing.
proc eco_free_nets {pins_before places_before} {
    set freed {}
    foreach net [signal_nets] {
        set name [$net getName]
        set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
        if {!$changed} {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set iname [$inst getName]
                if {![dict exists $places_before $iname] || [dict get $places_before $iname] ne [inst_place $inst]} {
                    set changed 1
                    break
                }
            }
        }
        if {$changed} {
            lappend freed $net
        }
    }
    destroy_wires $freed
    return $freed
}

# a value of a report written by write_report
proc report_value {file key} {
    if {![file exists $file]} {
        error "eco: no report $file"
    }
    set channel [open $file]
    set found [regexp -line "^$key (\\S+)\$" [read $channel] -> value]
    close $channel
    if {!$found} {
        error "eco: no $key in $file"
    }
    return $value
}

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

proc eco_detailed_route {log drc_file} {
    file delete $drc_file
    tee -file $log [list detailed_route -output_drc $drc_file -drc_report_iter_step 10 -verbose 1]
}

# The freed nets are routed around the wires of all others. A stop of the router, like markers
# left by the incremental route, sends every signal net to a new route from no wires, as in the
# route stage.
# The tile's first round stops so (DRT-1231) in the router's second iteration, on the SE pin of
# an input-buffer flop whose cell and scan-enable net the repair left alone. The pin keeps its
# access point in the database through the repair and through a new pin access. The iteration
# rips up nets around the first iteration's markers, one of them 1.1 um from the flop between
# its output net and a hold buffer's net. The stop repeats from a saved database and with
# -droute_end_iter 2, and the full route adds about 45 minutes to the round.
# Returns the route taken and its marker count.
proc eco_route {stage} {
    set build $::build
    set drc_file $build/reports/${stage}_drc.rpt
    # the router has a thread count of its own, fixed so that a route repeats exactly
    set_thread_count $::env(ROUTE_THREADS)

    set route incremental
    set log $build/logs/${stage}_route.log
    set stopped [catch {eco_detailed_route $log $drc_file} message]
    if {$stopped} {
        puts "eco: the incremental route stopped ($message), every signal net is routed again"
    } else {
        set markers [route_violations $log]
        if {$markers > 0} {
            puts "eco: $markers markers after the incremental route, every signal net is routed again"
        }
    }

    if {$stopped || $markers > 0} {
        set route full
        destroy_wires [signal_nets]
        pin_access
        tee -file $build/reports/${stage}_overflow.txt [list global_route -congestion_iterations 50 -verbose]
        set log $build/logs/${stage}_route_full.log
        eco_detailed_route $log $drc_file
        set markers [route_violations $log]
    }
    set_thread_count $::env(THREADS)
    list $route $markers
}

# a stage's extraction, read for each corner under the constraints alone
proc read_extraction {name} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::build/$name.spef
    }
    # the port delays follow the clock arrival on these wires
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
}

proc eco_extract {stage} {
    extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
    write_spef $::build/$stage.spef
    read_extraction $stage
}

# pins grouped by their net, as a list of net and pins
proc pins_by_net {pins} {
    set groups [dict create]
    foreach pin $pins {
        dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
    }
    set nets {}
    dict for {name group} $groups {
        lappend nets [get_nets -of_objects [lindex $group 0]] $group
    }
    return $nets
}

proc slow_clock_sinks {aim} {
    pins_by_net [lmap pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] <= $aim} continue
        set pin
    }]
}

proc slow_data_loads {aim} {
    pins_by_net [lmap pin [get_pins -hierarchical *] {
        if {[get_property $pin direction] ne "input" || [sta::is_clock $pin]} continue
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $aim} continue
        set pin
    }]
}
