source flow/lib/flow.tcl
source flow/scripts/view_paths.tcl
set code $::env(VIEWS_CORNER)
set corner [code_corner $code]
set mode $::env(VIEW_CHECK_MODE)
set results $build/views/${block_name}_${code}_check_netlist.txt
source $::env(VIEWS_TRANSITIONS)
set bounds [dict get $view_transitions $code]

set file [open $::env(SDC_FILE)]
set sdc_lines [split [read $file] \n]
close $file

# transition cases: each end of the bounds, where the bounds of the data or the clock inputs differ
proc cases {} {
    set data_names [lmap port [all_inputs -no_clocks] {get_full_name $port}]
    set data_sides max
    set clock_sides max
    dict for {name values} $::bounds {
        lassign $values rise_min rise_max fall_min fall_max
        if {$rise_min != $rise_max || $fall_min != $fall_max} {
            if {$name in $data_names} {
                set data_sides {min max}
            } else {
                set clock_sides {min max}
            }
        }
    }
    set cases {}
    foreach data $data_sides {
        foreach clock $clock_sides {
            lappend cases [list $data $clock]
        }
    }
    return $cases
}

# netlist: the level's database, parasitics and constraints as the views read them, with the port
# loads of the constraints
if {$mode eq "netlist"} {
    load_kit [list $corner]
    read_db $build/$::env(VIEWS_SOURCE).odb
    if {$::env(VIEWS_SOURCE) ni {2_floorplan 3_1_place_gp 3_place}} {
        set ::clock_tree_built 1
    }
    read_sdc $build/views/${block_name}_views.sdc
    if {[info exists ::clock_tree_built]} {
        set_propagated_clock [all_clocks]
    }
    source $kit_dir/setRC.tcl
    # a port load reaches the timer only when the parasitics are read after it
    foreach line $sdc_lines {
        if {[regexp {^\s*set_load\s} $line]} {
            eval $line
        }
    }
    load_parasitics $build/$::env(VIEWS_SOURCE).odb

    set file [open $results w]
    foreach clock [all_clocks] {
        set source [get_full_name [lindex [get_property $clock sources] 0]]
        puts $file "clock [get_name $clock] $source [get_property $clock period] [get_property $clock is_propagated]"
    }
    foreach case [cases] {
        set_transitions $bounds {*}$case
        foreach delay {max min} {
            dict for {name edges} [input_checks $delay] {
                dict for {edge value} $edges {
                    puts $file "input $case $delay $name $edge $value"
                }
            }
            dict for {name edges} [output_arrivals $delay] {
                dict for {edge value} $edges {
                    puts $file "output $case $delay $name $edge $value"
                }
            }
        }
    }
    puts $file "complete"
    close $file
    exit
}

if {$mode ne "view"} {
    error "view_check: unknown mode $mode"
}

# view: the Liberty view in a wrapper with the same ports, timed with the same clocks, derates,
# loads and input transitions
set file [open $results]
set lines [split [string trim [read $file]] \n]
close $file
if {[lindex $lines end] ne "complete"} {
    error "view_check: $results is incomplete"
}
set netlist {}
set clocks {}
set launch {}
foreach line [lrange $lines 0 end-1] {
    if {[lindex $line 0] eq "clock"} {
        lassign $line - name source period propagated
        dict set clocks $name [list $source $period $propagated]
        continue
    }
    lassign $line kind data clock delay name edge value clock_name
    dict set netlist [list $kind $data $clock $delay $name $edge] $value
    dict set launch $kind $name $clock_name
}

load_kit [list $corner]
read_liberty $::env(VIEW_CHECK_LIB)
read_lef $build/views/$block_name.lef
set buses {}
set ports {}
foreach name [concat [dict keys $bounds] [dict keys [dict get $launch output]]] {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
        dict lappend buses $base $index
    } else {
        lappend ports $name
    }
}
set wrapper $build/views/${block_name}_check.v
set file [open $wrapper w]
puts $file "module ${block_name}_check ([join [concat $ports [dict keys $buses]] {, }]);"
foreach name $ports {
    puts $file "  [expr {[dict exists $bounds $name] ? "input" : "output"}] $name;"
}
dict for {base indices} $buses {
    set direction [expr {[dict exists $bounds "$base\[[lindex $indices 0]\]"] ? "input" : "output"}]
    puts $file "  $direction \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $base;"
}
puts $file "  $block_name view ([join [lmap name [concat $ports [dict keys $buses]] {format ".%s(%s)" $name $name}] {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design ${block_name}_check

# the same clocks, uncertainty, derates and loads
dict for {name clock} $clocks {
    lassign $clock source period propagated
    create_clock -name $name -period $period [get_ports $source]
    if {$propagated} {
        set_propagated_clock [get_clocks $name]
    }
}
foreach line $sdc_lines {
    if {[regexp {^\s*(set_clock_uncertainty|set_timing_derate|set_load)\s} $line]} {
        eval $line
    }
}
# A reset that only set_max_delay bounds has a constraint to a clock in the view and none in the
# netlist, so the two are not compared there.
set unclocked {}
foreach kind {input output} {
    dict for {name clock} [dict get $launch $kind] {
        if {$clock eq "none"} {
            lappend unclocked $name
        } else {
            set_${kind}_delay 0 -clock $clock [get_ports $name]
        }
    }
}

# View minus netlist slack, by kind of pin (the port name without its index) and check. At the
# outputs the view's arrival is compared, later for setup and earlier for hold.
set view {}
set cases [cases]
foreach case $cases {
    set_transitions $bounds {*}$case
    foreach delay {max min} {
        dict for {name edges} [input_checks $delay] {
            dict for {edge value} $edges {
                dict set view [list input {*}$case $delay $name $edge] [lindex $value 0]
            }
        }
        dict for {name edges} [output_arrivals $delay] {
            dict for {edge value} $edges {
                dict set view [list output {*}$case $delay $name $edge] [lindex $value 0]
            }
        }
    }
}
set differences {}
set missing 0
dict for {key value} $netlist {
    lassign $key kind data clock delay name edge
    if {$name in $unclocked} {
        continue
    }
    if {![dict exists $view $key]} {
        puts "view_check: $kind $name $edge, $delay, data $data, clock $clock: timed on the netlist only"
        incr missing
        continue
    }
    set difference [expr {[dict get $view $key] - $value}]
    if {$kind eq "output"} {
        set difference [expr {$delay eq "max" ? -$difference : $difference}]
    }
    regsub {\[\d+\]$} $name {} group
    dict lappend differences [list $kind [dict get {max setup min hold} $delay] $group] $difference
}

# The views bound setup and hold at every input, and the outputs for the analysis of their corner.
set side [dict get {SS setup TT setup FF hold} $code]
# The limit allows for interpolation between the loads of a table. The inputs of the top's view
# on its clock tree stage read up to 0.1 ps above its netlist.
set limit 0.5
set failures $missing
set report [list "view check at $code: view minus netlist slack in ps, over the transition cases [join $cases {, }]" \
    [format "%-6s %-5s %-24s %5s %9s %9s" pin check kind values least most]]
foreach key [lsort [dict keys $differences]] {
    lassign $key kind check group
    set values [dict get $differences $key]
    set most [tcl::mathfunc::max {*}$values]
    set bounded [expr {$kind eq "input" || $check eq $side}]
    set line [format "%-6s %-5s %-24s %5d %9.2f %9.2f" $kind $check $group [llength $values] \
        [tcl::mathfunc::min {*}$values] $most]
    if {!$bounded} {
        append line "  not bounded"
    } elseif {$most > $limit} {
        append line "  FAIL"
        incr failures
    }
    lappend report $line
}
lappend report "points timed on the netlist only: $missing"
lappend report "inputs bounded by set_max_delay alone, not compared: [expr {[llength $unclocked] ? [lsort -unique $unclocked] : "none"}]"
write_report views_check_$code $report
if {$failures} {
    error "view_check: the $code view reads more slack than the netlist in $failures groups"
}
