source flow/lib/flow.tcl
set code $::env(VIEWS_CORNER)
set corner ""
foreach {name value} [array get kit_corner_code] {
    if {$value eq $code} {
        set corner $name
    }
}
if {$corner eq ""} {
    error "views: unknown corner $code"
}
set views $build/views
file mkdir $views

# one corner a session, because with several loaded every view takes the slow clock-to-output
load_kit [list $corner]
read_db $build/$::env(VIEWS_SOURCE).odb

# The timing model counts the port driving cell into every arc, so the views read the
# block's constraints with set_driving_cell left out.
set file [open $::env(SDC_FILE)]
set lines [split [read $file] \n]
close $file
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] == [llength $lines]} {
    error "views: $::env(SDC_FILE) sets no driving cell, so the filter no longer matches it"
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

# parasitics from the routed wires where there are any, else from placement
# The extraction reaches the timer only through a SPEF file. Extracted and not read, it left the
# views of run 014 without any wire, which made the tile's outputs about 150 ps early.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set spef $build/$::env(VIEWS_SOURCE).spef
    if {![file exists $spef]} {
        error "views: no extraction $spef for the routed $::env(VIEWS_SOURCE)"
    }
    read_spef $spef
} else {
    estimate_parasitics -placement
}
puts "views: $code from $::env(VIEWS_SOURCE), [expr {$routed ? "extracted" : "placement"}] parasitics"

write_timing_model -library_name ${block_name}_$code -cell_name $block_name $views/${block_name}_$code.lib
# The block owns every layer it uses, so each one is blocked over the whole outline and the level
# above reaches only the pins.
if {$code eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$block_name.lef
}
