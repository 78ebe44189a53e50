set block_name $::env(BLOCK)
set database $::env(DB)
if {![file exists $database]} {
    error "no database $database"
}
set macro_lefs {}
set macro_libs {}
source flow/$block_name/setup.tcl
foreach setting {pin_sides pin_layers max_routing_layer scan_chains scan_chain_limit} {
    if {![info exists $setting]} {
        error "flow/$block_name/setup.tcl sets no $setting"
    }
}
foreach {setting default} {macro_orientations {} macro_count 0} {
    if {![info exists $setting]} {
        set $setting $default
    }
}
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
set misses 0

proc figure {name value pass} {
    if {$pass} {
        puts "pass $name $value"
    } else {
        puts "FAIL $name $value"
        incr ::misses
    }
}

proc microns {value} {
    format %.3f [expr {double($value) / $::micron}]
}

# placement
set unplaced 0
set area 0.0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
    set master [$inst getMaster]
    if {[$master isCore]} {
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
}
figure unplaced_instances $unplaced [expr {$unplaced == 0}]

# utilization of cells and taps over the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
if {$core_area <= 0} {
    error "the database has no core"
}
if {[info exists utilization_band]} {
    set utilization [expr {100.0 * $area / $core_area}]
    lassign $utilization_band low high
    figure utilization_pct [format "%.1f (band %s to %s, target %.0f)" $utilization $low $high [expr {100 * $core_utilization}]] \
        [expr {$utilization >= $low && $utilization <= $high}]
}

# outline
set die [$block getDieArea]
if {[info exists aspect_band]} {
    set aspect [expr {double([$die dx]) / [$die dy]}]
    lassign $aspect_band low high
    figure aspect_ratio [format "%.3f (%s x %s um, band %s to %s)" $aspect [microns [$die dx]] [microns [$die dy]] $low $high] \
        [expr {$aspect >= $low && $aspect <= $high}]
}

# pin sides and layers
proc pin_side {box} {
    set die $::die
    if {[$box yMin] == [$die yMin]} {
        return bottom
    } elseif {[$box yMax] == [$die yMax]} {
        return top
    } elseif {[$box xMin] == [$die xMin]} {
        return left
    } elseif {[$box xMax] == [$die xMax]} {
        return right
    }
    return inside
}
set max_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set wrong_side {}
set wrong_layer {}
set signal_pins 0
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_pins
    set name [$port getName]
    set expected ""
    foreach {pattern side} $pin_sides {
        if {[string match $pattern $name]} {
            set expected $side
            break
        }
    }
    if {$expected eq ""} {
        error "no pin side is set for $name"
    }
    set pins [$port getBPins]
    if {![llength $pins]} {
        lappend wrong_side "$name:unplaced"
        continue
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set side [pin_side $box]
            if {$side ne $expected} {
                lappend wrong_side "$name:$side"
            }
            set layer [[$box getTechLayer] getName]
            if {$layer ni $pin_layers} {
                lappend wrong_layer "$name:$layer"
            }
        }
    }
}
if {!$signal_pins} {
    error "the database has no signal pins"
}
figure signal_pins $signal_pins 1
figure pins_off_side "[llength $wrong_side] [lrange $wrong_side 0 9]" [expr {![llength $wrong_side]}]
figure pins_off_layer "[llength $wrong_layer] [lrange $wrong_layer 0 9]" [expr {![llength $wrong_layer]}]

# routing layers
set level [$block getMaxRoutingLayer]
set layer_name [expr {$level > 0 ? [[$tech findRoutingLayer $level] getName] : "unset"}]
figure max_routing_layer $layer_name [expr {$level == $max_level}]

# keep-outs: hard blockages and macro halos hold no cell
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set keep_outs {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend keep_outs [$blockage getBBox]
    }
}
set halo [expr {[info exists macro_halo_um] ? round($macro_halo_um * $micron) : 0}]
set bad_orientation {}
foreach macro $macros {
    set allowed {}
    foreach {pattern orientations} $macro_orientations {
        if {[string match $pattern [$macro getName]]} {
            set allowed $orientations
            break
        }
    }
    if {[$macro getOrient] ni $allowed} {
        lappend bad_orientation "[$macro getName]:[$macro getOrient]"
    }
}
figure macros [llength $macros] [expr {[llength $macros] == $macro_count}]
figure macro_orientation "[llength $bad_orientation] [lrange $bad_orientation 0 9]" [expr {![llength $bad_orientation]}]

# channels between neighbouring tiles of a row
if {[info exists channel_max_um]} {
    set rows {}
    foreach macro $macros {
        if {[[$macro getMaster] getName] eq $tile_master} {
            set box [$macro getBBox]
            dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }
    set widths {}
    dict for {row spans} $rows {
        set spans [lsort -integer -index 0 $spans]
        for {set index 1} {$index < [llength $spans]} {incr index} {
            lappend widths [expr {[lindex $spans $index 0] - [lindex $spans $index-1 1]}]
        }
    }
    if {![llength $widths]} {
        error "no two tiles share a row"
    }
    set narrowest [tcl::mathfunc::min {*}$widths]
    set widest [tcl::mathfunc::max {*}$widths]
    figure channel_width_um "[microns $narrowest] to [microns $widest] over [llength $widths] channels (at most $channel_max_um)" \
        [expr {$narrowest > 0 && $widest <= round($channel_max_um * $micron)}]
}
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} {
        continue
    }
    set box [$inst getBBox]
    set regions {}
    foreach blockage $keep_outs {
        lappend regions [list [$blockage xMin] [$blockage yMin] [$blockage xMax] [$blockage yMax]]
    }
    foreach macro $macros {
        set outline [$macro getBBox]
        lappend regions [list [expr {[$outline xMin] - $halo}] [expr {[$outline yMin] - $halo}] \
            [expr {[$outline xMax] + $halo}] [expr {[$outline yMax] + $halo}]]
    }
    foreach region $regions {
        lassign $region x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            incr intruders
            break
        }
    }
}
figure keep_out_regions [expr {[llength $keep_outs] + [llength $macros]}] 1
figure cells_in_keep_outs $intruders [expr {$intruders == 0}]

# scan chains, traced through the netlist from each scan input
proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

# the flop SI pins and scan outputs that a net reaches, through buffers and inverters
proc next_in_chain {net} {
    set found {}
    set nets [list $net]
    set seen 0
    while {[llength $nets] && $seen < 64} {
        set nets [lassign $nets net]
        incr seen
        foreach port [$net getBTerms] {
            if {[string match scan_out* [$port getName]]} {
                lappend found [list port [$port getName]]
            }
        }
        foreach iterm [loads $net] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[[$inst getMaster] isBlock] && [string match scan_in* [[$iterm getMTerm] getName]]} {
                lappend found [list macro "[$inst getName]/[[$iterm getMTerm] getName]"]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    if {[llength $found] != 1} {
        return [list broken [llength $found]]
    }
    return [lindex $found 0]
}

proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return "undriven"
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return "$master"
        }
    }
    return "unknown"
}

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        incr scan_flops
    } elseif {[regexp {^DFF} $master]} {
        set excluded 0
        foreach pattern $scan_excluded {
            if {[string match $pattern [$inst getName]]} {
                set excluded 1
            }
        }
        if {!$excluded} {
            incr plain_flops
        }
    }
}
figure flops_without_scan $plain_flops [expr {$plain_flops == 0}]

set chained 0
set expected_chains 0
dict for {clock numbers} $scan_chains {
    foreach number $numbers {
        incr expected_chains
        set port [$block findBTerm "scan_in\[$number\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            figure chain_$number "no scan_in\[$number\] net" 0
            continue
        }
        set length 0
        set clocks {}
        set step [next_in_chain [$port getNet]]
        while {[lindex $step 0] eq "flop" && $length <= $scan_chain_limit + 1} {
            set inst [lindex $step 1]
            incr length
            set source [clock_of $inst]
            if {$source ni $clocks} {
                lappend clocks $source
            }
            set step [next_in_chain [[$inst findITerm QN] getNet]]
        }
        set ending [expr {[lindex $step 0] eq "port" ? [lindex $step 1] : "broken"}]
        set pass [expr {$ending eq "scan_out\[$number\]" && $length > 0 && $length <= $scan_chain_limit \
            && $clocks eq [list $clock]}]
        figure chain_$number "$length flops, clocks $clocks, ends at $ending" $pass
        incr chained $length
    }
}
figure scan_flops_in_chains "$chained of $scan_flops" [expr {$chained == $scan_flops && $scan_flops > 0}]

# tile chains: scan_in[n] reaches its tile's input and the tile's output reaches scan_out[n]
if {[info exists tile_chains]} {
    set joined 0
    set faults {}
    foreach macro $macros {
        if {[[$macro getMaster] getName] ne $tile_master} {
            continue
        }
        if {![regexp {u_tile_(\d+)$} [$macro getName] -> tile]} {
            error "tile instance [$macro getName] has no number"
        }
        for {set chain 0} {$chain < $tile_chains} {incr chain} {
            incr expected_chains
            set number [expr {$tile * $tile_chains + $chain}]
            set port [$block findBTerm "scan_in\[$number\]"]
            set step [expr {$port eq "NULL" || [$port getNet] eq "NULL" ? "none" : [next_in_chain [$port getNet]]}]
            set output [$macro findITerm "scan_out\[$chain\]"]
            set back [expr {$output eq "NULL" || [$output getNet] eq "NULL" ? "none" : [next_in_chain [$output getNet]]}]
            if {$step eq [list macro "[$macro getName]/scan_in\[$chain\]"] && $back eq [list port "scan_out\[$number\]"]} {
                incr joined
            } else {
                lappend faults "$number:[lindex $step 0]/[lindex $back 0]"
            }
        }
    }
    figure tile_chains_joined "$joined [lrange $faults 0 9]" [expr {![llength $faults] && $joined > 0}]
}
set ports 0
foreach port [$block getBTerms] {
    if {[string match {scan_in\[*} [$port getName]]} {
        incr ports
    }
}
figure scan_chain_count "$expected_chains chains, $ports scan inputs" [expr {$expected_chains == $ports && $ports > 0}]

if {$misses} {
    puts "check_floorplan: $misses misses"
    exit 1
}
puts "check_floorplan: pass"
