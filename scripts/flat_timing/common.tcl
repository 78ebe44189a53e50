# steps that flat timing and the view comparison share, so that both read the kit, the
# constraints and the scan cuts alike; $who names the caller in errors

source flow/lib/kit.tcl

# kit and SRAM views of one corner
proc read_kit_views {corner} {
    foreach flavour {LVT SLVT RVT} {
        foreach file [kit_liberty $corner $flavour] {
            # RVT gives only the clock gates and the ports' driving cells, as in the flow
            if {$flavour eq "RVT" && ![regexp {_(SEQ|INVBUF)_} $file]} {
                continue
            }
            read_liberty $file
        }
    }
    # the SRAM has a typical view only, derated by the SDC
    read_liberty [kit_macro_liberty fakeram_256x64]
}

# Constraints of the top in functional mode, with this corner's role. The sign-off sees the tiles
# as macros, so its port delays refer to the top's own register nearest the mean clock arrival of
# the top's own registers. The clock is cut at the tile pins while the constraints are read, so
# that the same registers set the reference here. Returns the reference pin and the mean arrival.
proc read_top_constraints {who sdc corner tile_count} {
    set ::env(SIGNOFF_MODE) func
    set ::env(SIGNOFF_ROLE) $corner
    set ::clock_tree_built 1
    set tile_clocks [get_pins u_tile_*/clk]
    if {[llength $tile_clocks] != $tile_count} {
        error "$who: found [llength $tile_clocks] tile clock pins"
    }
    set_disable_timing $tile_clocks
    read_sdc $sdc
    set words [at_mean_arrival clk]
    if {[lindex $words end-1] ne "-reference_pin"} {
        error "$who: the constraints found no clock arrival at the top's registers"
    }
    set mean [mean_clock_arrival clk]
    unset_disable_timing $tile_clocks
    set_propagated_clock [all_clocks]
    list [lindex $words end] $mean
}

# Scan inputs in functional mode. An SDFH flop loads !D while SE is low and never samples SI, but
# the kit gives SI a setup and hold check with no condition. Those checks are cut for each scan
# flop whose SE the case analysis on scan_en holds at 0. A flop with any other SE keeps them.
# Returns the counts of cut inputs and of flops with a live enable.
proc cut_scan_inputs {who} {
    set scan_inputs {}
    set live_enables 0
    foreach flop [get_cells -hierarchical -filter "ref_name =~ SDF*" *] {
        set pins {}
        foreach pin [get_pins -of_objects $flop] {
            dict set pins [get_property $pin lib_pin_name] $pin
        }
        if {![dict exists $pins SE] || ![dict exists $pins SI]} {
            error "$who: scan flop [get_full_name $flop] has no SE or SI pin"
        }
        if {[sta::pin_sim_logic_value [dict get $pins SE]] eq "0"} {
            lappend scan_inputs [dict get $pins SI]
        } else {
            incr live_enables
        }
    }
    if {[llength $scan_inputs]} {
        set_false_path -to $scan_inputs
    }
    list [llength $scan_inputs] $live_enables
}
