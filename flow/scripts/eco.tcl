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
repair_design -slew_margin 5 -cap_margin 5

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

# wires off the given nets, with the count of those that had any
proc free_wires {nets} {
    set freed 0
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr freed
        }
    }
    return $freed
}

# The resizer takes the wires off every net whose pins it changes. A net also loses them here
# if a cell on it has moved or changed, because the router leaves old wires standing.
set moved {}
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
        lappend moved $net
    }
}
set rerouted [free_wires $moved]
set unrouted 0
foreach net [signal_nets] {
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
puts "eco: $rerouted nets lose their wires here, $unrouted signal nets to route"
global_route -end_incremental

# The router has a thread count of its own, fixed so that a route repeats exactly.
set_thread_count $::env(ROUTE_THREADS)

# The router can stop on a pin without an access point (DRT-1231) on a net that it found routed
# and took up again to clear a marker nearby, although neither the cell nor its neighbours had
# changed (run 016). The signal nets of that pin's cell then lose their wires, so that the next
# route assigns their pins at the start. Freeing the named net cleared the stop on run 016's
# database, and freeing the cell's signal nets cleared it on the tile of run 017, but not on run
# 017's top. After eco_route_attempts stops every signal net is routed again on the same
# guides, as in the route stage. The markers of the last route are kept in the reports.
set route_log $build/logs/${stage}_route.log
if {$unrouted == 0} {
    puts "eco: no net to route"
    set route_log ""
}
set attempt 1
while {$route_log ne "" && [catch {tee -file $route_log {detailed_route -output_drc $build/reports/${stage}_drc.rpt -verbose 1}} message]} {
    if {![string match *DRT-1231* $message]} {
        error $message
    }
    set file [open $route_log]
    set found [regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} [read $file] -> cell pin]
    close $file
    if {!$found} {
        error "eco: DRT-1231 without a pin in $route_log"
    }
    if {$attempt < $eco_route_attempts} {
        set nets {}
        foreach iterm [[$block findInst $cell] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                lappend nets $net
            }
        }
        set freed [free_wires $nets]
        puts "eco: the route stopped on $cell/$pin without access, $freed signal nets of that cell are routed again"
    } elseif {$attempt == $eco_route_attempts} {
        set freed [free_wires [signal_nets]]
        puts "eco: the route stopped on $cell/$pin without access, all $freed routed nets are routed again"
    } else {
        error "eco: the full route stopped on $cell/$pin without access"
    }
    incr attempt
    set route_log $build/logs/${stage}_route_$attempt.log
}
set_thread_count $::env(THREADS)

# violations left by the router, from its last iteration, or those of the source if nothing moved
if {$route_log eq ""} {
    set route_log $build/reports/${source}_drc.txt
}
set file [open $route_log]
set counts [regexp -all -inline -line {(?:Number of violations =|drc_violations) (\d+)} [read $file]]
close $file
if {$counts eq {}} {
    error "eco: no violation count in $route_log"
}
set violations [lindex $counts end]
write_report ${stage}_drc [list "routed_nets $unrouted" "drc_violations $violations"]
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
