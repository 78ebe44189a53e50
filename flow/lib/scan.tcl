# scan flops replace the netlist's flops by odb, because the kit's SDFH cells have pins that
# DFFHQN lacks and dbInst swapMaster refuses them. Chains are stitched by location later.

proc flop_is_excluded {name} {
    foreach pattern $::scan_excluded {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc replace_scan_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [port_net scan_en]
    set replaced 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL|R)$} $master -> drive flavour]} {
            continue
        }
        set name [$inst getName]
        if {[flop_is_excluded $name]} {
            continue
        }
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $enable
        incr replaced
    }
    puts "scan: $replaced flops replaced"
    return $replaced
}

# the port that clocks a sink, through clock gates, buffers and inverters
proc clock_source {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

proc instance_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# flops of one clock in snake order over the given number of vertical strips: up the left half
# of a strip and down its right half, starting at the core edge nearest the scan ports
proc scan_order {flops count from_top} {
    set located {}
    foreach inst $flops {
        lappend located [list $inst {*}[instance_centre $inst]]
    }
    set located [lsort -integer -index 1 $located]
    set total [llength $located]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set strip [lrange $located $first $last]
        set middle [expr {[llength $strip] / 2}]
        set out [lsort -integer -index 2 [lrange $strip 0 [expr {$middle - 1}]]]
        set back [lsort -integer -decreasing -index 2 [lrange $strip $middle end]]
        if {$from_top} {
            set out [lreverse $out]
            set back [lreverse $back]
        }
        lappend chains [lmap item [concat $out $back] {lindex $item 0}]
    }
    return $chains
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# the tie cell and any buffer behind it that drive a net, and the net once it is empty
proc remove_tie {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[string match TIE* $master]} {
            odb::dbInst_destroy $driver
        } elseif {[string match BUF* $master]} {
            set input [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            if {$input ne "NULL" && [llength [$input getITerms]] == 1} {
                remove_tie $input
            }
        } else {
            error "scan: [$net getName] is driven by $master, not by a tie cell"
        }
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}

# the RTL ties every scan output low: the tie goes, and the port joins the net of the chain's
# last flop. Port buffers come later with the others.
proc drive_scan_output {port_name inst} {
    set port [[ord::get_db_block] findBTerm $port_name]
    set net [$port getNet]
    if {$net ne "NULL"} {
        $port disconnect
        remove_tie $net
    }
    $port connect [output_net $inst QN]
}

# scan flops by the clock port that reaches them, for the clocks named in chains
proc scan_domains {chains} {
    set domains {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            dict lappend domains [clock_source [$inst findITerm CLK]] $inst
        }
    }
    dict for {clock flops} $domains {
        if {![dict exists $chains $clock]} {
            error "scan: [llength $flops] flops on clock '$clock', which has no chains"
        }
    }
    return $domains
}

# the flops of one clock in their strips, one strip for each chain number
proc chain_strips {flops numbers} {
    set core [[ord::get_db_block] getCoreArea]
    set port_y [lindex [port_centre scan_in\[[lindex $numbers 0]\]] 1]
    set from_top [expr {$port_y > ([$core yMin] + [$core yMax]) / 2}]
    return [scan_order $flops [llength $numbers] $from_top]
}

# chains: dict of clock port -> list of chain numbers (scan_in[n], scan_out[n])
proc stitch_scan_chains {chains} {
    set report [open $::build/reports/scan_chains.txt w]
    dict for {clock flops} [scan_domains $chains] {
        set numbers [dict get $chains $clock]
        foreach number $numbers order [chain_strips $flops $numbers] {
            if {[llength $order] > $::scan_chain_limit} {
                error "scan: chain $number has [llength $order] flops, over $::scan_chain_limit"
            }
            set previous [port_net scan_in\[$number\]]
            foreach inst $order {
                [$inst findITerm SI] connect $previous
                set previous [output_net $inst QN]
            }
            drive_scan_output scan_out\[$number\] [lindex $order end]
            puts $report "chain $number clock $clock flops [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
        }
    }
    close $report
}

proc port_centre {name} {
    set port [[ord::get_db_block] findBTerm $name]
    if {$port eq "NULL"} {
        error "no port $name"
    }
    set box [$port getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
