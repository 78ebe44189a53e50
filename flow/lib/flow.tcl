source flow/lib/kit.tcl
source flow/lib/scan.tcl

set block_name $::env(BLOCK)
set build $::env(BUILD_DIR)
set stage $::env(STAGE)
set macro_lefs {}
set macro_libs {}
source flow/$block_name/setup.tcl

# kit and macro views, by default with the slow and fast corners loaded
proc load_kit {{corners {slow fast}}} {
    read_lef $::kit_tech_lef
    foreach lef [concat $::kit_cell_lefs $::macro_lefs] {
        read_lef $lef
    }
    define_corners {*}$corners
    set flavours {LVT RVT}
    if {$::use_slvt} {
        lappend flavours SLVT
    }
    foreach corner $corners {
        foreach flavour $flavours {
            foreach file [kit_liberty $corner $flavour] {
                # RVT gives only the RTL's clock gates and the ports' driving cells
                if {$flavour eq "RVT" && ![regexp {_(SEQ|INVBUF)_} $file]} {
                    continue
                }
                read_liberty -corner $corner $file
            }
        }
        if {[dict exists $::macro_libs $corner]} {
            foreach file [dict get $::macro_libs $corner] {
                read_liberty -corner $corner $file
            }
        }
    }
}

proc read_constraints {} {
    set_dont_use $::kit_dont_use
    read_sdc $::env(SDC_FILE)
    source $::kit_dir/setRC.tcl
}

proc load_netlist {} {
    load_kit
    read_verilog $::build/1_synth.v
    link_design $::block_name
    read_constraints
}

proc load_stage {name} {
    load_kit
    read_db $::build/$name.odb
    read_constraints
    set_routing_layers -signal M2-$::max_routing_layer
}

proc placed_area {} {
    set area 0.0
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isCore]} {
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
        }
    }
    return $area
}

proc write_report {name lines} {
    set file [open $::build/reports/$name.txt w]
    puts $file [join $lines \n]
    close $file
    puts [join $lines \n]
}

# timing, area and cell mix of a stage, at the slow corner
proc report_stage {name} {
    set cells 0
    set slvt 0
    set flops 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_* $master] || [string match TAPCELL* $master]} {
            continue
        }
        incr cells
        if {[string match *_ASAP7_75t_SL $master]} {
            incr slvt
        }
        if {[regexp {^(DFF|SDF)} $master]} {
            incr flops
        }
    }
    set lines [list \
        "stage $name" \
        [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
        [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
        "cells $cells" \
        "flops $flops" \
        [format "slvt_share_pct %.1f" [expr {$cells ? 100.0 * $slvt / $cells : 0}]] \
        [format "area_um2 %.1f" [placed_area]] \
        [format "utilization_pct %.1f" [expr {100 * [placed_area] / [core_area]}]]]
    write_report $name $lines
    report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew cap input fanout} -digits 1 > $::build/reports/${name}_setup.txt
}

# a stage with a built tree: also hold at FF and the insertion at SS without derates,
# which leaves the derates off
proc report_clocked_stage {name} {
    report_stage $name
    report_checks -corner fast -path_delay min -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew cap input fanout} -digits 1 > $::build/reports/${name}_hold.txt
    set hold_lines [list \
        [format "hold_wns_fast_ps %.1f" [sta::time_sta_ui [sta::worst_slack_scene fast min]]] \
        [format "hold_tns_fast_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd fast min]]]]

    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    report_clock_latency -scenes slow -digits 1 > $::build/reports/${name}_clock_latency.txt
    write_report ${name}_clock [concat $hold_lines \
        [list [format "insertion_mean_slow_ps %.1f" [mean_clock_arrival clk slow]]]]
}

proc core_area {} {
    set core [ord::get_db_core]
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$core dx]) * [$core dy] / $micron / $micron}
}

# area growth over the synthesized netlist, whose area the floorplan keeps as a block property
proc report_growth {} {
    set property [odb::dbDoubleProperty_find [ord::get_db_block] synth_area_um2]
    if {$property eq "NULL"} {
        error "the database has no synthesized area"
    }
    set synth_area [$property getValue]
    set area [placed_area]
    set lines [list \
        [format "synth_area_um2 %.1f" $synth_area] \
        [format "placed_area_um2 %.1f" $area] \
        [format "growth %.3f" [expr {$area / $synth_area}]] \
        [format "utilization_pct %.1f" [expr {100 * $area / [core_area]}]]]
    write_report growth $lines
}

proc save_stage {name} {
    write_db $::build/$name.odb
}
