# steps shared by the ECO stages on a routed database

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

# pins of every signal net and place of every cell, before the edits
proc eco_snapshot {} {
    set pins [dict create]
    foreach net [signal_nets] {
        dict set pins [$net getName] [net_pins $net]
    }
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [inst_place $inst]
    }
    list $pins $places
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
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    return $freed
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

# The freed nets are routed around the wires of all others. The router can still stop on a pin
# without an access point (DRT-1231): in run 022 it stopped on the SE pin of an input-buffer flop
# whose cell, neighbours and net the repair had not changed, and it stopped on the same pin after
# the access points of every cell were computed again. A stop, like markers left by the
# incremental route, sends every signal net to a new route from no wires, as in the route stage.
# Returns the route taken and its marker count.
proc eco_route {stage} {
    set build $::build
    set drc_file $build/reports/${stage}_drc.rpt
    set_thread_count $::env(ROUTE_THREADS)

    set route incremental
    set log $build/logs/${stage}_route.log
    if {[catch {eco_detailed_route $log $drc_file} message]} {
        puts "eco: the incremental route stopped ($message)"
        set violations stopped
    } else {
        set violations [route_violations $log]
    }

    if {$violations ne "0"} {
        puts "eco: $violations markers or stop after the incremental route, every signal net is routed again"
        set route full
        foreach net [signal_nets] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        pin_access
        tee -file $build/reports/${stage}_overflow.txt [list global_route -congestion_iterations 50 -verbose]
        set log $build/logs/${stage}_route_full.log
        eco_detailed_route $log $drc_file
        set violations [route_violations $log]
    }
    set_thread_count $::env(THREADS)
    list $route $violations
}

# figures on the extracted wires after the edits
proc eco_extract {stage} {
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
    write_spef $::build/$stage.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $::build/$stage.spef
    }
    report_clocked_stage $stage
}
