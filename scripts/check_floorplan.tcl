set block_name $::env(BLOCK)
set database $::env(DB)
if {![file exists $database]} {
    error "no database $database"
}
set macro_lefs {}
set macro_libs {}
source flow/$block_name/setup.tcl
foreach setting {core_utilization utilization_band pin_sides pin_layers max_routing_layer scan_chains scan_chain_limit} {
    if {![info exists $setting]} {
        error "flow/$block_name/setup.tcl sets no $setting"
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
set utilization [expr {100.0 * $area / $core_area}]
lassign $utilization_band low high
figure utilization_pct [format "%.1f (band %s to %s, target %.0f)" $utilization $low $high [expr {100 * $core_utilization}]] \
    [expr {$utilization >= $low && $utilization <= $high}]

# pin sides and layers
set die [$block getDieArea]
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
    if {[info exists macro_orientation] && [$macro getOrient] ni $macro_orientation} {
        lappend bad_orientation "[$macro getName]:[$macro getOrient]"
    }
}
figure macros [llength $macros] 1
figure macro_orientation "[llength $bad_orientation] [lrange $bad_orientation 0 9]" [expr {![llength $bad_orientation]}]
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

if {$misses} {
    puts "check_floorplan: $misses misses"
    exit 1
}
puts "check_floorplan: pass"
