source flow/lib/flow.tcl
source flow/scripts/view_paths.tcl
set code $::env(VIEWS_CORNER)
set corner [code_corner $code]
set views $build/views
file mkdir $views

# one corner a session, because with several loaded every view takes the slow clock-to-output
load_kit [list $corner]
read_db $build/$::env(VIEWS_SOURCE).odb

# The timing model counts the port driving cell into every arc, so the views read the block's
# constraints with set_driving_cell left out. The output arcs are tables by load, and a port load
# read before the parasitics stays in every arc of the model, so set_load is left out too.
set file [open $::env(SDC_FILE)]
set lines [split [read $file] \n]
close $file
set kept $lines
foreach command {set_driving_cell set_load} {
    set others [lsearch -all -inline -not -regexp $kept "^\\s*$command\\s"]
    if {[llength $others] == [llength $kept]} {
        error "views: $::env(SDC_FILE) has no $command, so the filter no longer matches it"
    }
    set kept $others
}
set sdc $views/${block_name}_views.sdc
set file [open $sdc w]
puts $file [join $kept \n]
close $file
# after the tree the port delays follow its mean arrival
if {$::env(VIEWS_SOURCE) ni {2_floorplan 3_1_place_gp 3_place}} {
    set ::clock_tree_built 1
}
read_sdc $sdc
if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
}
source $kit_dir/setRC.tcl

set parasitics [load_parasitics $build/$::env(VIEWS_SOURCE).odb]
puts "views: $code from $::env(VIEWS_SOURCE), $parasitics"

# transitions at the pins
# Each pin takes the smallest and largest transition that the level above gives it at this corner.
source $::env(VIEWS_TRANSITIONS)
foreach port [all_inputs] {
    if {![dict exists $view_transitions $code [get_full_name $port]]} {
        error "views: $::env(VIEWS_TRANSITIONS) gives no $code transition for [get_full_name $port]"
    }
}
set bounds [dict get $view_transitions $code]

# The cell derates that apply to every cell, as the level above applies them to this model's
# delay arcs.
proc cell_derate {side} {
    set found {}
    foreach line $::kept {
        if {[regexp {^\s*set_timing_derate\s} $line] && [string first \[ $line] < 0
                && [lsearch $line -cell_delay] >= 0 && [lsearch $line -$side] >= 0} {
            lappend found [lsearch -inline -regexp [lrange $line 1 end] {^[0-9.]+$}]
        }
    }
    if {[llength $found] != 1} {
        error "views: $::env(SDC_FILE) sets [llength $found] $side cell derates for every cell"
    }
    return [lindex $found 0]
}

# Setup and recovery take the largest data and the smallest clock transition, hold and removal the
# reverse, because a slower input moves its data later and a slower clock moves the capture later.
# The delay arcs take the transitions on the side of the analysis that this view bounds, setup at
# SS and TT and hold at FF.
set side [dict get {SS max TT max FF min} $code]

# the three models
# write_timing_model leaves out the derates, so the models carry none.
set_transitions $bounds max min
write_timing_model -library_name ${block_name}_$code -cell_name $block_name $views/${block_name}_${code}_setup.lib
set_transitions $bounds min max
write_timing_model -library_name ${block_name}_$code -cell_name $block_name $views/${block_name}_${code}_hold.lib
set_transitions $bounds $side $side
write_timing_model -library_name ${block_name}_$code -cell_name $block_name $views/${block_name}_${code}_delay.lib

# loads of the output tables
set file [open $views/${block_name}_${code}_delay.lib]
set loads {}
foreach {match values} [regexp -all -inline {index_1\("([^"]*)"\)} [read $file]] {
    lappend loads {*}[lmap load [split $values ,] {string trim $load}]
}
close $file
set loads [lsort -real -unique $loads]

# write_timing_model misreads the wires at the outputs: on the routed tile its SS delays were up to
# 20 ps and its transitions up to 81 ps below what the timer finds with the same load. Each output's
# delay and transition are therefore taken from the timer at each load of the table, on the side of
# this view's analysis, because an arc serves both analyses. A port load reaches the timer only when
# the parasitics are read after it, so they are read again for each load.
set outputs {}
foreach load $loads {
    set_load $load [all_outputs]
    load_parasitics $build/$::env(VIEWS_SOURCE).odb
    dict for {name edges} [output_arrivals $side] {
        dict for {edge value} $edges {
            set transition [get_property [get_ports $name] slew_${side}_$edge]
            dict set outputs $load $name $edge [list [lindex $value 0] $transition]
        }
    }
}
set_load 0 [all_outputs]
load_parasitics $build/$::env(VIEWS_SOURCE).odb

# worst checks with the constraints' derates and without
set_transitions $bounds max min
set setup_derated [input_checks max]
set_transitions $bounds min max
set hold_derated [input_checks min]
set early [cell_derate early]
set late [cell_derate late]
unset_timing_derate
set_transitions $bounds max min
set setup_plain [input_checks max]
set_transitions $bounds min max
set hold_plain [input_checks min]

# A setup or hold margin is what the derates take from the slack of the pin's worst path.
set file [open $views/${block_name}_${code}_margins.txt w]
puts $file "corner $code"
puts $file "source $build/$::env(VIEWS_SOURCE).odb"
puts $file "parasitics $parasitics"
puts $file "constraints $::env(SDC_FILE) without set_driving_cell and set_load"
puts $file "transitions $::env(VIEWS_TRANSITIONS)"
puts $file "analysis [dict get {max setup min hold} $side]"
puts $file "derate $early $late"
puts $file "clock [expr {[info exists ::clock_tree_built] ? "propagated" : "ideal"}]"
dict for {name values} $bounds {
    puts $file "transition $name $values"
}
foreach {kind plain derated} [list setup $setup_plain $setup_derated hold $hold_plain $hold_derated] {
    dict for {name edges} $plain {
        dict for {edge value} $edges {
            set margin [expr {[lindex $value 0] - [lindex [dict get $derated $name $edge] 0]}]
            puts $file [format "margin %s %s %s %.3f" $kind $name $edge $margin]
        }
    }
}
dict for {load arrivals} $outputs {
    dict for {name edges} $arrivals {
        dict for {edge value} $edges {
            puts $file [format "output %s %s %s %.3f %.3f" $load $name $edge {*}$value]
        }
    }
}
close $file

# The block owns every layer it uses, so each one is blocked over the whole outline and the level
# above reaches only the pins.
if {$code eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$block_name.lef
}
