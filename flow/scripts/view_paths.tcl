# timing at the pins of a level, shared by its views, their check and the transitions at the pins

# the kit's corner name of a corner code (SS, FF, TT)
proc code_corner {code} {
    foreach {name value} [array get ::kit_corner_code] {
        if {$value eq $code} {
            return $name
        }
    }
    error "unknown corner $code"
}

# Parasitics from the routed wires where there are any, else from placement. Returns what was read.
# The extraction reaches the timer only through a SPEF file. Extracted and not read, it left the
# views of run 014 without any wire, which made the tile's outputs about 150 ps early.
proc load_parasitics {database} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            set spef [file rootname $database].spef
            if {![file exists $spef]} {
                error "no extraction $spef for the routed $database"
            }
            read_spef $spef
            return "extracted parasitics of $spef"
        }
    }
    estimate_parasitics -placement
    return "parasitics estimated from placement"
}

# The clock ports take the clock side of the bounds, the other inputs the data side.
proc set_transitions {bounds data clock} {
    set data_names [lmap port [all_inputs -no_clocks] {get_full_name $port}]
    foreach port [all_inputs] {
        set name [get_full_name $port]
        lassign [dict get $bounds $name] rise_min rise_max fall_min fall_max
        set side [expr {$name in $data_names ? $data : $clock}]
        set_input_transition -rise [set rise_$side] $port
        set_input_transition -fall [set fall_$side] $port
    }
}

# The worst check at each data input and edge, as slack with the arrival at the pin taken out,
# and its launching clock, none for a reset that only set_max_delay bounds. The input delays refer
# to a register's clock, which the derates move, while a model holds only what lies behind the pin.
proc input_checks {delay} {
    set checks {}
    foreach port [all_inputs -no_clocks] {
        foreach edge {rise fall} {
            set ends [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1 \
                -endpoint_path_count 1]
            if {![llength $ends] || [get_property [get_property [lindex $ends 0] endpoint] is_port]} {
                continue
            }
            set end [lindex $ends 0]
            set arrival [get_property [lindex [get_property $end points] 0] arrival]
            set slack [get_property $end slack]
            set value [expr {$delay eq "max" ? $slack + $arrival : $slack - $arrival}]
            set clock [get_property $end startpoint_clock]
            dict set checks [get_full_name $port] $edge [list $value [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]]
        }
    }
    return $checks
}

# arrival at each output from the clock edge, and its launching clock
proc output_arrivals {delay} {
    set arrivals {}
    foreach port [all_outputs] {
        foreach edge {rise fall} {
            set ends [find_timing_paths -${edge}_to $port -path_delay $delay -group_path_count 1 \
                -endpoint_path_count 1]
            if {[llength $ends] && [get_property [lindex $ends 0] startpoint_clock] ne "NULL"} {
                set end [lindex $ends 0]
                set arrival [get_property [lindex [get_property $end points] end] arrival]
                dict set arrivals [get_full_name $port] $edge [list $arrival [get_name [get_property $end startpoint_clock]]]
            }
        }
    }
    return $arrivals
}
