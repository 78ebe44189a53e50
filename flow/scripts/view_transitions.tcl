source flow/lib/flow.tcl
source flow/scripts/view_paths.tcl
set code $::env(TRANSITIONS_CORNER)
set corner [code_corner $code]
set database $::env(TRANSITIONS_DB)
set stage [file rootname [file tail $database]]

load_kit [list $corner]
read_db $database

# the level's constraints as its sign-off reads them in a session of one corner
set ::env(SIGNOFF_ROLE) $corner
if {$stage ni {2_floorplan 3_1_place_gp 3_place}} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
}
source $kit_dir/setRC.tcl

set parasitics [load_parasitics $database]

# The pins are the input pins of every instance of the macro, or else the level's own inputs,
# driven by the driving cell of its constraints.
set macro $::env(TRANSITIONS_MACRO)
set pins {}
if {$macro ne ""} {
    set instances [get_cells -filter "ref_name == $macro" *]
    if {![llength $instances]} {
        error "view_transitions: $database holds no instance of $macro"
    }
    foreach pin [get_pins -of_objects $instances -filter "direction == input"] {
        lappend pins [get_property $pin lib_pin_name] $pin
    }
    set origin "[llength $instances] instances of $macro in $database"
} else {
    foreach port [all_inputs] {
        lappend pins [get_full_name $port] $port
    }
    set origin "the driving cell of $::env(SDC_FILE) at the inputs of $database"
}

# smallest and largest transition of each pin name, rise and fall
set bounds {}
foreach {name pin} $pins {
    set values {}
    foreach edge {rise fall} {
        set low [get_property $pin slew_min_$edge]
        set high [get_property $pin slew_max_$edge]
        if {[dict exists $bounds $name]} {
            set low [expr {min($low, [dict get $bounds $name ${edge}_min])}]
            set high [expr {max($high, [dict get $bounds $name ${edge}_max])}]
        }
        lappend values ${edge}_min $low ${edge}_max $high
    }
    dict set bounds $name $values
}
puts "view_transitions: $code, [dict size $bounds] pins from $origin, $parasitics"

# check mode: every transition must lie within the bounds of the given file
if {[info exists ::env(TRANSITIONS_CHECK)] && $::env(TRANSITIONS_CHECK) ne ""} {
    source $::env(TRANSITIONS_CHECK)
    if {![dict exists $view_transitions $code]} {
        error "view_transitions: $::env(TRANSITIONS_CHECK) has no $code bounds"
    }
    set written [dict get $view_transitions $code]
    set outside 0
    foreach name [lsort -dictionary [dict keys $bounds]] {
        if {![dict exists $written $name]} {
            puts "view_transitions: $name has no $code bounds"
            incr outside
            continue
        }
        lassign [dict get $written $name] rise_min rise_max fall_min fall_max
        foreach edge {rise fall} {
            set low [dict get $bounds $name ${edge}_min]
            set high [dict get $bounds $name ${edge}_max]
            if {$low < [set ${edge}_min] || $high > [set ${edge}_max]} {
                puts [format "view_transitions: %s %s %s from %.2f to %.2f ps, outside %.2f to %.2f" \
                    $code $name $edge $low $high [set ${edge}_min] [set ${edge}_max]]
                incr outside
            }
        }
    }
    foreach name [dict keys $written] {
        if {![dict exists $bounds $name]} {
            puts "view_transitions: $name is bounded in the file and is no input pin here"
            incr outside
        }
    }
    if {$outside} {
        error "view_transitions: $outside transitions at $code lie outside $::env(TRANSITIONS_CHECK)"
    }
    puts "view_transitions: $code transitions of $database within $::env(TRANSITIONS_CHECK)"
    exit
}

# Each bound is rounded outward to 0.01 ps, so that the database it came from passes its own check.
file mkdir [file dirname $::env(TRANSITIONS_OUT)]
set file [open $::env(TRANSITIONS_OUT) w]
puts $file "# $code: $origin, $parasitics"
if {![string match extracted* $parasitics]} {
    puts $file "# $code: a bootstrap from a top without routing, to be regenerated from the routed top"
}
foreach name [lsort -dictionary [dict keys $bounds]] {
    set values {}
    foreach edge {rise fall} {
        lappend values [format %.2f [expr {floor(100 * [dict get $bounds $name ${edge}_min]) / 100.0}]]
        lappend values [format %.2f [expr {ceil(100 * [dict get $bounds $name ${edge}_max]) / 100.0}]]
    }
    puts $file "dict set view_transitions $code [list $name] [list $values]"
}
close $file
