# slack at the top's side of every tile pin, with the tiles as netlists (flat) or as their Liberty view
set mode $::env(VC_MODE)
set corner $::env(VC_CORNER)
set tile_count 8
set started [clock seconds]

proc progress {step} {
    puts "view_compare: $step after [expr {[clock seconds] - $::started}] s"
}

source scripts/flat_timing/common.tcl
read_kit_views $corner

if {$mode eq "flat"} {
    read_verilog $::env(VC_TILE_NETLIST)
} elseif {$mode eq "view"} {
    read_liberty $::env(VC_TILE_LIB)
} else {
    error "view_compare: unknown mode $mode"
}
read_verilog $::env(VC_TOP_NETLIST)
link_design orinoco_spmv

set tiles {}
for {set index 0} {$index < $tile_count} {incr index} {
    set tile [get_cells -quiet u_tile_$index]
    if {[llength $tile] != 1 || [get_property $tile ref_name] ne "orinoco_tile"} {
        error "view_compare: u_tile_$index is not an instance of orinoco_tile"
    }
    set inside [llength [get_cells -quiet u_tile_$index/*]]
    if {($mode eq "flat") != ($inside > 0)} {
        error "view_compare: u_tile_$index has $inside cells inside in $mode mode"
    }
    lappend tiles u_tile_$index
}
read_spef $::env(VC_TOP_SPEF)
if {$mode eq "flat"} {
    foreach tile $tiles {
        read_spef -path $tile $::env(VC_TILE_SPEF)
    }
}
progress linked

# the constraints and scan cuts as flat timing reads them
lassign [read_top_constraints view_compare $::env(VC_SDC) $corner $tile_count] reference mean
set reference [get_full_name $reference]
set reference_mean [format %.2f $mean]
cut_scan_inputs view_compare
progress "constraints read"

# For a tile output the points are the top's loads on its net, for a tile input the top's driver
# and loads; a top port on the net is a point too. Every path through the tile pin passes one of
# them, and the same names exist in both modes.
# The pin's slack property disagreed with the path search on the tile's view (99.11 against
# 53.40 ps at one point), so each point's worst path is searched.
set delay [dict get {slow max fast min} $corner]
set lines {}
set count 0
foreach tile $tiles {
    foreach pin [get_pins $tile/*] {
        set name [get_full_name $pin]
        set port [lindex [split $name /] end]
        if {$port in {clk VDD VSS}} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] != 1} {
            lappend lines "$name - unconnected"
            continue
        }
        set points {}
        foreach other [get_pins -quiet -of_objects $net] {
            set other_name [get_full_name $other]
            if {![regexp {^u_tile_\d+/} $other_name]} {
                lappend points $other_name $other
            }
        }
        foreach top_port [get_ports -quiet -of_objects $net] {
            lappend points [get_full_name $top_port] $top_port
        }
        if {![llength $points]} {
            lappend lines "$name - tile_to_tile"
            continue
        }
        foreach {point_name point} $points {
            set ends [find_timing_paths -through $point -path_delay $delay -group_path_count 1 \
                -endpoint_path_count 1]
            if {![llength $ends]} {
                set value untimed
            } else {
                set value [format %.2f [get_property [lindex $ends 0] slack]]
            }
            lappend lines "$name $point_name $value"
            incr count
            if {$count % 1000 == 0} {
                progress "$count points"
            }
        }
    }
}
progress "$count points read"
set file [open $::env(VC_RESULT) w]
puts $file "reference $reference"
puts $file "reference_mean $reference_mean"
puts $file [join $lines \n]
puts $file "complete 1"
close $file
