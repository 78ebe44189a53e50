set corner $::env(FLAT_CORNER)
set suffix [dict get {slow ss fast ff} $corner]
set result_file $::env(FLAT_RESULT)
set tile_count 8
set results {}
set started [clock seconds]

proc result {key value} {
    lappend ::results "$key $value"
}

proc progress {step} {
    puts "flat_timing: $step after [expr {[clock seconds] - $::started}] s"
}

proc ps {seconds} {
    format %.1f [sta::time_sta_ui $seconds]
}

source scripts/flat_timing/common.tcl
read_kit_views $corner

# both levels, the tile as a module of the top
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design orinoco_spmv
progress linked

set tiles {}
for {set index 0} {$index < $tile_count} {incr index} {
    set tile [get_cells -quiet u_tile_$index]
    if {[llength $tile] != 1 || [get_property $tile ref_name] ne "orinoco_tile"} {
        error "flat_timing: u_tile_$index is not an instance of orinoco_tile"
    }
    if {![llength [get_cells -quiet u_tile_$index/*]]} {
        error "flat_timing: u_tile_$index is a black box, the tile netlist did not link"
    }
    lappend tiles u_tile_$index
}

# parasitics
read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
    read_spef -path $tile $::env(FLAT_TILE_SPEF)
}

progress "parasitics read"
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set file [open $::env(FLAT_UNANNOTATED) w]
puts -nonewline $file $annotation
close $file
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "flat_timing: report_parasitic_annotation printed no driver counts"
}

# The tree's dummy loads drive no net, so they need no parasitics.
set unannotated 0
set unloaded 0
foreach line [lrange [split $annotation \n] 1 $listed] {
    set pin [get_pins -quiet [string trim $line]]
    if {![llength $pin]} {
        error "flat_timing: unreadable line in the annotation report: $line"
    }
    set net [$pin net]
    if {$net eq "NULL" || [llength [get_pins -quiet -of_objects $net]] < 2} {
        incr unloaded
    } else {
        incr unannotated
    }
}
result unannotated_drivers_$suffix $unannotated
result unloaded_drivers_$suffix $unloaded
result partially_unannotated_drivers_$suffix $partial

# constraints of the top in functional mode, and the scan inputs that the mode cuts
lassign [read_top_constraints flat_timing $::env(FLAT_SDC) $corner $tile_count] reference mean
if {[string match u_tile_* [get_full_name $reference]]} {
    error "flat_timing: the port reference [get_full_name $reference] is inside a tile"
}
result port_reference_${suffix}_pin [get_full_name $reference]
result port_reference_mean_${suffix}_ps [format %.1f $mean]
lassign [cut_scan_inputs flat_timing] cut live_enables
if {!$cut} {
    error "flat_timing: no scan flop has its SE held at 0"
}
result scan_inputs_cut_$suffix $cut
result scan_enables_live_$suffix $live_enables
progress "constraints read"

# path classes
# A path is tile-internal when it starts and ends in one tile, top-internal when it starts and
# ends in the top's own cells or ports, and crossing when it passes a port of any tile. A path
# that leaves a tile and comes back into it, or runs through a tile between two top cells, is
# counted in both of its classes.
set top_cells [get_cells -filter "ref_name != orinoco_tile" *]
set classes {}
foreach tile $tiles {
    set cells [get_cells $tile/*]
    dict set classes $tile [list -from $cells -to $cells]
}
dict set classes top [list -from [concat $top_cells [all_inputs -no_clocks]] -to [concat $top_cells [all_outputs]]]
dict set classes crossing [list -through [get_pins u_tile_*/*]]

proc worst_path {delay arguments} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 \
        -sort_by_slack {*}$arguments]
    if {![llength $ends]} {
        return {}
    }
    set end [lindex $ends 0]
    return [list [$end slack] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]]
}

# worst slack of both checks, and the classes of the corner's own check
foreach {check delay} {setup max hold min} {
    set end [worst_path $delay {}]
    if {![llength $end]} {
        error "flat_timing: no constrained $check path"
    }
    lassign $end slack start finish
    result ${check}_wns_${suffix}_ps [ps $slack]
    result ${check}_wns_${suffix}_start $start
    result ${check}_wns_${suffix}_end $finish
    set overall($check) $slack
}

set check [dict get {slow setup fast hold} $corner]
set delay [dict get {setup max hold min} $check]
set tile_worst {}
dict for {class arguments} $classes {
    set end [worst_path $delay $arguments]
    if {![llength $end]} {
        error "flat_timing: no constrained $check path in class $class"
    }
    if {$class in $tiles} {
        if {![llength $tile_worst] || [lindex $end 0] < [lindex $tile_worst 0]} {
            set tile_worst $end
        }
        continue
    }
    lassign $end slack start finish
    result ${check}_${class}_${suffix}_ps [ps $slack]
    result ${check}_${class}_${suffix}_start $start
    result ${check}_${class}_${suffix}_end $finish
    lappend class_slacks $slack
}
progress "path classes timed"
lassign $tile_worst slack start finish
result ${check}_tile_${suffix}_ps [ps $slack]
result ${check}_tile_${suffix}_start $start
result ${check}_tile_${suffix}_end $finish
lappend class_slacks $slack

# The classes must hold the worst path of the design, or a kind of path was missed.
set class_worst [tcl::mathfunc::min {*}$class_slacks]
result ${check}_class_gap_${suffix}_ps [ps [expr {$class_worst - $overall($check)}]]

# core ports against the neighbours' clock
# The integration notes place the edge at the gather engine's and the result writer's registers
# 600 ps after the clk pin at SS and 432 ps after it at FF, and give the outputs 420 ps before the
# next edge counted from the block's mean arrival. Here every core port is timed against those
# times directly, without the reference register, and no port may have more slack under the
# block's own constraints than under these.
set neighbour [dict get {slow 600.0 fast 432.0} $corner]
set port_groups [dict create \
    input [get_ports {gather_valid* gather_data* ptr_valid ptr_data* claim_ready result_ready*}] \
    output [get_ports {gather_ready* ptr_ready claim_valid claim_data* result_valid* result_data*}]]

# worst slack of each port in each check, ports with no path left out
proc port_slacks {groups} {
    set slacks {}
    dict for {direction ports} $groups {
        foreach port $ports {
            foreach {check side} {setup max hold min} {
                set slack [get_property $port slack_$side]
                if {abs($slack) < 1e6} {
                    dict set slacks "[get_full_name $port] $direction $check" $slack
                }
            }
        }
    }
    return $slacks
}

set constrained [port_slacks $port_groups]
set inputs [dict get $port_groups input]
set outputs [dict get $port_groups output]
set_input_delay -clock clk -max [expr {$neighbour + 375.0}] $inputs
set_input_delay -clock clk -min $neighbour $inputs
set_output_delay -clock clk -max [expr {420.0 - $mean}] $outputs
set_output_delay -clock clk -min [expr {-$neighbour}] $outputs
set direct [port_slacks $port_groups]
if {[lsort [dict keys $constrained]] ne [lsort [dict keys $direct]]} {
    error "flat_timing: the constraints and the neighbours' clock time different port checks"
}

set excess ""
foreach {key slack} $direct {
    lassign $key port direction check
    set name neighbour_${direction}_${check}_$suffix
    if {![info exists worst($name)] || $slack < [lindex $worst($name) 0]} {
        set worst($name) [list $slack $port]
    }
    set more [expr {[dict get $constrained $key] - $slack}]
    if {$excess eq "" || $more > [lindex $excess 0]} {
        set excess [list $more $port/$check]
    }
}
foreach direction {input output} {
    foreach check {setup hold} {
        set name neighbour_${direction}_${check}_$suffix
        if {![info exists worst($name)]} {
            error "flat_timing: no $direction port has a $check check"
        }
        result ${name}_ps [format %.1f [lindex $worst($name) 0]]
        result ${name}_pin [lindex $worst($name) 1]
    }
}
result constraint_excess_${suffix}_ps [format %.1f [lindex $excess 0]]
result constraint_excess_${suffix}_pin [lindex $excess 1]
result neighbour_port_checks_$suffix [dict size $direct]
progress "ports timed against the neighbours' clock"

# clock insertion without derates
# Every register clock pin and every SRAM clock pin is a sink. The late arrival of the rising
# edge at the pin, less the time of the edge at the clk port, is its insertion.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set sinks {}
foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}
set sram_pins {}
foreach sram [get_cells -quiet -filter "ref_name == fakeram_256x64" *] {
    set name [get_full_name $sram]/clk
    dict set sinks $name [get_pins $name]
    lappend sram_pins $name
}
sta::worst_slack_cmd max

set insertion {}
set no_arrival {}
set other_clock 0
set srams 0
dict for {name pin} $sinks {
    set vertex [lindex [$pin vertices] 0]
    set latest ""
    set reached 0
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        set start [$path start_path]
        if {$start eq "NULL"} {
            continue
        }
        set reached 1
        if {[get_full_name [$start pin]] ne "clk"} {
            continue
        }
        set latency [expr {[$path arrival] - [$start arrival]}]
        if {$latest eq "" || $latency > $latest} {
            set latest $latency
        }
    }
    $paths finish
    if {$latest eq ""} {
        if {$reached} {
            incr other_clock
        } else {
            lappend no_arrival $name
        }
        continue
    }
    if {$name in $sram_pins} {
        incr srams
    }
    if {![regexp {^(u_tile_\d+)/} $name -> group]} {
        set group spine
    }
    dict lappend insertion $group [sta::time_sta_ui $latest]
    dict lappend insertion all [sta::time_sta_ui $latest]
}

result clock_sinks_$suffix [llength [dict get $insertion all]]
result sram_sinks_$suffix $srams
result other_clock_sinks_$suffix $other_clock
result no_arrival_sinks_$suffix [llength $no_arrival]
foreach name [lrange $no_arrival 0 9] {
    puts "no clock arrival at $name"
}
foreach group [concat all spine $tiles] {
    if {![dict exists $insertion $group]} {
        error "flat_timing: no clk arrival at any sink of $group"
    }
    set values [dict get $insertion $group]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set prefix [expr {$group eq "all" ? "" : "${group}_"}]
    result ${prefix}insertion_min_${suffix}_ps [format %.1f $low]
    result ${prefix}insertion_mean_${suffix}_ps [format %.1f $mean]
    result ${prefix}insertion_max_${suffix}_ps [format %.1f $high]
    result ${prefix}skew_${suffix}_ps [format %.1f [expr {$high - $low}]]
}

progress "insertion measured"
set file [open $result_file w]
puts $file [join $results \n]
puts $file "complete 1"
close $file
puts [join $results \n]
