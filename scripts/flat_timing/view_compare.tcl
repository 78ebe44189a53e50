# slack at the top's side of every tile pin and at every port of the top, read flat (the tiles as
# netlists), on the tile's Liberty view, or on the top's own Liberty view in a harness
# not called mode, which the top's constraints set as a global variable when they are read
set reading $::env(VC_MODE)
set corner $::env(VC_CORNER)
set part $::env(VC_PART)
set parts $::env(VC_PARTS)
set tile_count 8
set started [clock seconds]

proc progress {step} {
    puts "view_compare: $step after [expr {[clock seconds] - $::started}] s"
}

source scripts/flat_timing/common.tcl
read_kit_views $corner

# design
switch $reading {
    flat {
        read_verilog $::env(VC_TILE_NETLIST)
        read_verilog $::env(VC_TOP_NETLIST)
        link_design orinoco_spmv
    }
    view {
        read_liberty $::env(VC_TILE_LIB)
        read_verilog $::env(VC_TOP_NETLIST)
        link_design orinoco_spmv
    }
    top_view {
        read_liberty $::env(VC_TOP_LIB)
        read_verilog $::env(VC_HARNESS)
        link_design orinoco_spmv_harness
    }
    default {
        error "view_compare: unknown reading $reading"
    }
}

set tiles {}
if {$reading ne "top_view"} {
    for {set index 0} {$index < $tile_count} {incr index} {
        set tile [get_cells -quiet u_tile_$index]
        if {[llength $tile] != 1 || [get_property $tile ref_name] ne "orinoco_tile"} {
            error "view_compare: u_tile_$index is not an instance of orinoco_tile"
        }
        set inside [llength [get_cells -quiet u_tile_$index/*]]
        if {($reading eq "flat") != ($inside > 0)} {
            error "view_compare: u_tile_$index has $inside cells inside in the $reading reading"
        }
        lappend tiles u_tile_$index
    }
    read_spef $::env(VC_TOP_SPEF)
}
if {$reading eq "flat"} {
    foreach tile $tiles {
        read_spef -path $tile $::env(VC_TILE_SPEF)
    }
}
progress linked

# The scan flops inside a view are hidden, so their SI checks stay where flat timing cuts them.
# The paths to a view's scan_in pins are cut instead when its scan_en pin is held at 0. A scan_in
# pin that reached anything but an SI pin would then be timed flat and not on the view, which fails.
proc cut_view_scan_inputs {instances} {
    set pins {}
    foreach instance $instances {
        set enable [get_pins $instance/scan_en]
        if {[llength $enable] != 1} {
            error "view_compare: $instance has no scan_en pin"
        }
        if {[sta::pin_sim_logic_value $enable] eq "0"} {
            lappend pins {*}[get_pins $instance/scan_in*]
        }
    }
    if {[llength $pins]} {
        set_false_path -to $pins
    }
    return [llength $pins]
}

# constraints
set reference -
set reference_mean -
if {$reading eq "top_view"} {
    read_sdc $::env(VC_TOP_VIEW_SDC)
    set_propagated_clock [all_clocks]
    set view_scan_inputs [cut_view_scan_inputs u_view]
} else {
    lassign [read_top_constraints view_compare $::env(VC_SDC) $corner $tile_count] reference mean
    set reference [get_full_name $reference]
    set reference_mean [format %.2f $mean]
}
progress "constraints read"

# Constraints for the top's view, written by the first flat part of a corner. The view's clock
# pin stands for the top's clk port, so each port delay that the constraints give against a
# register's clock pin is written against the clock edge instead. An input delay grows by that
# pin's clock arrival in this session and an output delay shrinks by it, the late arrival for -max
# and the early one for -min, as the timer takes a reference pin.
proc reference_arrival {pin clock side} {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set found {}
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
            lappend found [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
        }
    }
    $paths finish
    if {![llength $found]} {
        error "view_compare: no $side arrival of $clock at the reference pin $pin"
    }
    sta::time_sta_ui [tcl::mathfunc::$side {*}$found]
}

if {$reading eq "flat" && $part == 0} {
    set written $::env(VC_TOP_VIEW_SDC).written
    write_sdc -no_timestamp $written
    set file [open $written]
    set text [string map [list "\\\n" " "] [read $file]]
    close $file
    sta::worst_slack_cmd max
    set lines {}
    set shifted 0
    foreach line [split $text \n] {
        # the harness is the current design there
        if {[string match "current_design *" $line]} {
            continue
        }
        if {![regexp {^(set_(?:input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\](.*)$} \
                $line -> command value before pin after]} {
            if {[regexp {get_(pins|cells|nets)} $line]} {
                error "view_compare: the constraints name an object inside the top: $line"
            }
            lappend lines $line
            continue
        }
        if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $before -> clock]} {
            error "view_compare: a port delay with a reference pin names no clock: $line"
        }
        set given [regexp -all -inline {\-m(?:in|ax)(?=\s)} " $before $after "]
        set sides [expr {[llength $given] ? $given : {-max -min}}]
        foreach side $sides {
            set arrival [reference_arrival $pin $clock [string range $side 1 end]]
            set shifted_value [expr {$command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
            set shifted_line "$command [format %.4f $shifted_value] [string trim $before]"
            if {![llength $given]} {
                append shifted_line " $side"
            }
            lappend lines "$shifted_line[string trimright $after]"
            lappend lines "# $side against $pin at [format %.4f $arrival]"
            incr shifted
        }
    }
    if {!$shifted} {
        error "view_compare: the constraints hold no port delay with a reference pin"
    }
    set file [open $::env(VC_TOP_VIEW_SDC).part w]
    puts $file [join $lines \n]
    close $file
    file rename -force $::env(VC_TOP_VIEW_SDC).part $::env(VC_TOP_VIEW_SDC)
    progress "constraints for the top's view written, $shifted port delays shifted"
}

# scan cuts, after the constraints for the top's view are written, which take none of them
if {$reading ne "top_view"} {
    cut_scan_inputs view_compare
}
if {$reading eq "view"} {
    set view_scan_inputs [cut_view_scan_inputs $tiles]
}

# points
# For a tile output the points are the top's loads on its net, for a tile input the top's driver
# and loads; a top port on the net is a point too. Every path through the tile pin passes one of
# them, and the same names exist flat and on the tile's view. A port of the top is its own point.
# Each key is level, direction, pin and point.
set points {}
set others {}
foreach tile $tiles {
    foreach pin [get_pins $tile/*] {
        set name [get_full_name $pin]
        set port [lindex [split $name /] end]
        if {$port in {clk VDD VSS}} {
            continue
        }
        set direction [get_property $pin direction]
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] != 1} {
            lappend others "tile $direction $name - unconnected"
            continue
        }
        set found 0
        set tile_pins 0
        foreach other [get_pins -quiet -of_objects $net] {
            set other_name [get_full_name $other]
            if {[regexp {^u_tile_\d+/} $other_name]} {
                incr tile_pins
            } else {
                dict set points "tile $direction $name $other_name" [list -through $other]
                incr found
            }
        }
        foreach top_port [get_ports -quiet -of_objects $net] {
            dict set points "tile $direction $name [get_full_name $top_port]" [list -through $top_port]
            incr found
        }
        if {!$found} {
            lappend others "tile $direction $name - [expr {$tile_pins > 1 ? "tile_to_tile" : "unloaded"}]"
        }
    }
}

if {$reading ne "view"} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $clock_ports || $name in {VDD VSS}} {
            continue
        }
        set direction [get_property $port direction]
        switch $direction {
            input {
                dict set points "top input $name $name" [list -from $port]
            }
            output {
                dict set points "top output $name $name" [list -to $port]
            }
            default {
                error "view_compare: port $name has direction $direction"
            }
        }
    }
}

# this part's share, every parts-th point in name order
set keys [lsort [dict keys $points]]
set total [llength $keys]
set share {}
for {set index $part} {$index < $total} {incr index $parts} {
    lappend share [lindex $keys $index]
}
progress "$total points, [llength $share] in part $part of $parts"

# The pin's slack property disagreed with the path search on the tile's view (99.11 against
# 53.40 ps at one point), so each point's worst path is searched. A point can reach several path
# groups, so the worst of their ends is taken.
set delay [dict get {slow max fast min} $corner]
proc worst_slack {arguments} {
    set ends [find_timing_paths {*}$arguments -path_delay $::delay -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        return untimed
    }
    format %.2f [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
}

# Without a -to list the search visits every endpoint of the design for each point, about 1.3 s a
# point flat. Every path through a point ends in its fanout, so the endpoints there are given. Each
# point whose index is a multiple of $check_every is searched without them as well, and the two
# readings must agree.
set check_every $::env(VC_CHECK_EVERY)
set lines {}
set count 0
set checked 0
foreach key $share {
    set arguments [dict get $points $key]
    lassign $arguments selector object
    set narrowed $arguments
    if {$selector ne "-to"} {
        set ends [get_fanout -from $object -flat -endpoints_only -trace_arcs all]
        if {[llength $ends]} {
            lappend narrowed -to $ends
        }
    }
    set value [worst_slack $narrowed]
    if {$count % $check_every == 0} {
        set plain [worst_slack $arguments]
        if {$plain ne $value} {
            error "view_compare: at $key the search limited to the fanout reads $value, without the limit $plain"
        }
        incr checked
    }
    lappend lines "$key $value"
    incr count
    if {$count % 500 == 0} {
        progress "$count points"
    }
}
progress "$count points read"

set file [open $::env(VC_RESULT) w]
puts $file "part $part $parts"
puts $file "points_total $total"
puts $file "points_checked $checked"
puts $file "reference $reference"
puts $file "reference_mean $reference_mean"
if {[info exists view_scan_inputs]} {
    puts $file "view_scan_inputs_cut $view_scan_inputs"
}
if {$part == 0 && [llength $others]} {
    puts $file [join $others \n]
}
if {[llength $lines]} {
    puts $file [join $lines \n]
}
puts $file "complete 1"
close $file
