# tree, in SLVT as in the tile
set clock_buffers {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_cluster_size 30
set clock_cluster_diameter 30
set clock_buffer_distance_um 40

# The tree is sized for M5 as in the tile, and routed on M4 to M7, the top's upper signal layers.
set clock_wire_layer M5
set clock_layers M4-M7
set clock_ndr none

# repair after the tree
set cts_setup_margin 15
set cts_hold_margin 6

# The repairs aim at 250 ps of slew, below the 320 ps limit. The placement estimate of the long
# gather wires to the far tiles was up to a quarter short of their extracted load, which left 59
# pins over the limit after routing (run 014).
set_max_transition 250 [current_design]

# The spine registers aim at the middle of the tile's flops, not at their mean, because the skew
# limit counts the earliest and the latest flop of both levels. Flat timing puts the routed tile's
# flops 189 to 233 ps after its clk pin at SS (run 014).
set tile_insertion_ps 211

# A repeater every 100 um at most on the trunk and the tree arms. At 125 um, with one branch
# buffer driving several arms, the arms reached 110 to 150 ps of slew at TT after routing and came
# up to 30 ps later than the placement estimate on which the trims were set (run 016). At 60 um
# the tile pins came 45 ps later than at 100 um, too near the insertion limit (run 017 trials).
set clock_segment_um 100.0

# small tap groups join a group that lies near
set clock_tap_min_sinks 16
set clock_tap_join_um 30.0

# Every register and clock gate hangs on a leaf buffer that this script places at the centre of
# at most 30 sinks within 30 um (width plus height), and the tree builder gets the taps with their
# leaves alone. The builder clusters only its larger nets. A tap of up to about 200 registers went
# to the buffers of its last branch level, which drove registers up to 54 um away (70 um and
# 89.6 ps of slew at TT after routing in run 020). The stage stops on a clock pin farther than
# clock_leaf_reach_um from its driver.
set clock_leaf_size 30
set clock_leaf_span_um 30.0
set clock_leaf_reach_um 36.0

# delay chain and trims
set delay_buffer BUFx12_ASAP7_75t_SL
set delay_rounds 4
set delay_tolerance_ps 20

# The nearest legal site to a point, as a lower-left corner in DBU and the row's orientation.
# Rows are already cut around the tiles, the banks and their halos.
proc legal_site {master x y} {
    set width [$master getWidth]
    set height [$master getHeight]
    set x [expr {[ord::microns_to_dbu $x] - $width / 2}]
    set y [expr {[ord::microns_to_dbu $y] - $height / 2}]
    set best {}
    set best_distance inf
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set last [expr {[$box xMin] + ([$box xMax] - [$box xMin] - $width) / $site * $site}]
        if {$last < [$box xMin]} {
            continue
        }
        set left [expr {[$box xMin] + round(double($x - [$box xMin]) / $site) * $site}]
        set left [expr {min(max($left, [$box xMin]), $last)}]
        set distance [expr {abs($left - $x) + abs([$box yMin] - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $left [$box yMin] [$row getOrient]]
        }
    }
    if {$best eq {}} {
        error "clock: no row can take [$master getName] near $x $y"
    }
    return $best
}

# A clock buffer at the legal site nearest to (x, y) um, driven by input and driving a new net.
# The net must not share the buffer's name: the parasitics reader takes a node such as
# clock_root:12 for a pin of the instance clock_root and drops the net's wires (run 009).
proc clock_buffer {name cell x y input} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set inst [odb::dbInst_create $block $master $name]
    lassign [legal_site $master $x $y] left bottom orient
    $inst setOrient $orient
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $net
}

# Puts count delay buffers in front of the input of inst, in a row to its west.
proc delay_in_front {inst count} {
    set input [$inst findITerm A]
    set net [$input getNet]
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set name [$inst getName]
    $input disconnect
    for {set stage 0} {$stage < $count} {incr stage} {
        set index [incr ::delay_stages($name)]
        set net [clock_buffer ${name}_delay_$index $::delay_buffer [expr {$x - 1.5 * $index}] $y $net]
    }
    $input connect $net
}

# Repeaters from (x0, y0) to (x1, y1), along x first and then y, in equal segments. Returns the
# net that reaches the far end. An arm that leaves a branch gets its own driver at the start, so
# that the branch drives pins and not the first segment of every arm.
proc clock_arm {name cell net x0 y0 x1 y1 {from_branch 1}} {
    set across [expr {abs($x1 - $x0)}]
    set length [expr {$across + abs($y1 - $y0)}]
    set segments [expr {max(1, int(ceil($length / $::clock_segment_um)))}]
    for {set index [expr {$from_branch ? 0 : 1}]} {$index < $segments} {incr index} {
        set distance [expr {$length * $index / $segments}]
        if {$distance <= $across} {
            set x [expr {$x0 + ($x1 > $x0 ? $distance : -$distance)}]
            set y $y0
        } else {
            set x $x1
            set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($distance - $across)}]
        }
        set net [clock_buffer ${name}_repeater_$index $cell $x $y $net]
    }
    return $net
}

# Loads {x y iterm} cut in halves across the longer side of their box until each part holds at
# most size loads within span um of width plus height. The cut follows the count of parts, so
# that 70 loads at a size of 30 give three parts of 23 or 24.
proc compact_groups {loads size span} {
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] <= $size && $width + $height <= $span || [llength $loads] == 1} {
        return [list $loads]
    }
    set loads [lsort -real -index [expr {$width >= $height ? 0 : 1}] $loads]
    set parts [expr {max(2, int(ceil([llength $loads] / double($size))))}]
    set cut [expr {max(1, int(round([llength $loads] * floor($parts / 2.0) / $parts)))}]
    concat [compact_groups [lrange $loads 0 [expr {$cut - 1}]] $size $span] \
        [compact_groups [lrange $loads $cut end] $size $span]
}

# A leaf buffer at the centre of each compact group of the pins, driven by net. Returns the pins
# in the order of their leaves.
proc clock_leaves {name pins net} {
    set loads [lmap iterm $pins {list {*}[center [[$iterm getInst] getBBox]] $iterm}]
    set ordered {}
    foreach group [compact_groups $loads $::clock_leaf_size $::clock_leaf_span_um] {
        set sum_x 0.0
        set sum_y 0.0
        foreach load $group {
            lassign $load x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set leaf [clock_buffer ${name}_[incr ::clock_leaf_count($name)] $::clock_root_buffer \
            [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}] $net]
        foreach load $group {
            [lindex $load 2] connect $leaf
            lappend ordered [lindex $load 2]
        }
    }
    return $ordered
}

# Every clock gate drives one buffer beside it, which drives the leaves of its registers. The gate
# (x1, from the RTL) is then loaded by one input alone, and every gated branch has the same depth,
# so that a tap of gates can be trimmed as one. Returns the registers' clock pins.
proc gate_driver {gate} {
    set loads {}
    set gated [[$gate findITerm GCLK] getNet]
    foreach iterm [$gated getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
            lappend loads $iterm
            $iterm disconnect
        }
    }
    lassign [center [$gate getBBox]] x y
    set index [incr ::gate_drivers]
    set beside [clock_buffer clock_gate_$index $::clock_root_buffer $x $y $gated]
    return [clock_leaves clock_gate_${index}_leaf $loads $beside]
}

proc arrival_ps {pin} {
    get_property [sta::find_pin $pin] arrival_max_rise
}

proc mean_arrival_ps {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [arrival_ps $pin]}]
    }
    expr {$sum / [llength $pins]}
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc center {box} {
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc build_clock_tree {} {
    set block [ord::get_db_block]
    set root_cell $::clock_root_buffer
    set tap_cell [lindex $::clock_buffers 1]

    # sinks of the core clock
    set clock_port [$block findBTerm clk]
    set clock_net [$clock_port getNet]
    set tile_pins {}
    set bank_pins {}
    set gate_pins {}
    set flop_pins {}
    foreach iterm [$clock_net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master getName] eq $::tile_master} {
            lappend tile_pins $iterm
        } elseif {[$master getName] eq $::sram_master} {
            lappend bank_pins $iterm
        } elseif {[string match ICG* [$master getName]]} {
            lappend gate_pins $iterm
        } else {
            lappend flop_pins $iterm
        }
    }
    if {[llength $tile_pins] != 8 || [llength $bank_pins] != 4} {
        error "clock: expected 8 tile and 4 bank clock pins on clk, found [llength $tile_pins] and [llength $bank_pins]"
    }
    foreach iterm [concat $tile_pins $bank_pins $gate_pins $flop_pins] {
        $iterm disconnect
    }

    # spine and bank group from the macros
    set die_top [ord::dbu_to_microns [[$block getDieArea] yMax]]
    set spine_bottom 0.0
    set spine_top $die_top
    foreach iterm $tile_pins {
        set box [[$iterm getInst] getBBox]
        if {[ord::dbu_to_microns [$box yMin]] > $die_top / 2} {
            set spine_top [expr {min($spine_top, [ord::dbu_to_microns [$box yMin]])}]
        } else {
            set spine_bottom [expr {max($spine_bottom, [ord::dbu_to_microns [$box yMax]])}]
        }
    }
    set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
    set bank_top 0.0
    set bank_x 0.0
    foreach iterm $bank_pins {
        set bank_top [expr {max($bank_top, [ord::dbu_to_microns [[[$iterm getInst] getBBox] yMax]])}]
        set bank_x [expr {$bank_x + [lindex [center [$iterm getBBox]] 0] / [llength $bank_pins]}]
    }

    # tile columns, west to east, each with its north and south tile pin
    set columns {}
    foreach iterm $tile_pins {
        lassign [center [$iterm getBBox]] x y
        dict lappend columns [format %.3f $x] $iterm
    }
    set columns [lsort -real -index 0 -stride 2 $columns]
    set column_x [dict keys $columns]
    if {[llength $column_x] != 4} {
        error "clock: the tile clock pins stand in [llength $column_x] columns, not 4"
    }
    set halves [list [lrange $column_x 0 1] [lrange $column_x 2 3]]

    # trunk from the north pin down the central channel to the root, which sits above the banks
    set clock_x [lindex [center [[lindex [$clock_port getBPins] 0] getBBox]] 0]
    set trunk_y [expr {$die_top - 1.0}]
    set root_y [expr {($bank_top + $spine_top) / 2}]
    set trunk [clock_buffer clock_trunk $root_cell $clock_x $trunk_y $clock_net]
    set trunk [clock_arm clock_trunk $root_cell $trunk $clock_x $trunk_y $clock_x $root_y 0]
    set root [clock_buffer clock_root $root_cell $clock_x $root_y $trunk]

    # Tile tree: an arm to each half of the spine along the root's row, one down to the spine's
    # centre line at each column, and a driver at each tile pin.
    foreach side {west east} pair $halves {
        set branch_x [expr {([lindex $pair 0] + [lindex $pair 1]) / 2}]
        set arm [clock_arm clock_tile_$side $root_cell $root $clock_x $root_y $branch_x $root_y]
        set branch [clock_buffer clock_tile_$side $root_cell $branch_x $root_y $arm]
        foreach x $pair {
            set index [lsearch $column_x $x]
            set arm [clock_arm clock_tile_column_$index $root_cell $branch $branch_x $root_y $x $spine_middle]
            set column [clock_buffer clock_tile_column_$index $root_cell $x $spine_middle $arm]
            foreach iterm [dict get $columns $x] {
                set tile [[$iterm getInst] getName]
                if {[ord::dbu_to_microns [[$iterm getBBox] yMin]] > $spine_middle} {
                    set driver_y [expr {$spine_top - 1.5}]
                } else {
                    set driver_y [expr {$spine_bottom + 1.5}]
                }
                $iterm connect [clock_buffer clock_${tile} $root_cell $x $driver_y $column]
            }
        }
    }

    # register tree, the same shape 1.5 um lower, behind the delay chain at the root
    set offset 1.5
    set register_y [expr {$root_y - $offset}]
    set register_middle [expr {$spine_middle - $offset}]
    set register_root [clock_buffer clock_register $root_cell $clock_x $register_y $root]
    set register_columns {}
    set register_branches {}
    foreach side {west east} pair $halves {
        set branch_x [expr {([lindex $pair 0] + [lindex $pair 1]) / 2}]
        set arm [clock_arm clock_register_$side $root_cell $register_root $clock_x $register_y $branch_x $register_y]
        set branch [clock_buffer clock_register_$side $root_cell $branch_x $register_y $arm]
        foreach x $pair {
            dict set register_branches [lsearch $column_x $x] [list $branch $branch_x $register_y]
        }
        foreach x $pair {
            set index [lsearch $column_x $x]
            set arm [clock_arm clock_register_column_$index $root_cell $branch $branch_x $register_y $x $register_middle]
            dict set register_columns $index \
                [clock_buffer clock_register_column_$index $root_cell $x $register_middle $arm]
        }
    }

    # Taps: flops and clock gates apart in each quarter of each column. The gated branches are
    # deeper, so their taps hang one level higher, on the branch of their half.
    set boundaries {}
    foreach west [lrange $column_x 0 end-1] east [lrange $column_x 1 end] {
        lappend boundaries [expr {($west + $east) / 2}]
    }
    set groups {}
    foreach kind {flops gates} pins [list $flop_pins $gate_pins] {
        foreach iterm $pins {
            lassign [center [[$iterm getInst] getBBox]] x y
            set index 0
            foreach boundary $boundaries {
                if {$x > $boundary} {
                    incr index
                }
            }
            set half [expr {$y > $spine_middle ? "north" : "south"}]
            set side [expr {$x > [lindex $column_x $index] ? "east" : "west"}]
            dict lappend groups "${kind}_${index}_${half}_$side" $iterm
        }
    }
    # A small group joins the group of its kind with the pin nearest to its centre, if that pin
    # lies within reach, and else keeps a tap of its own. Its sibling across the column can lie a
    # column quarter away.
    foreach group [dict keys $groups] {
        set pins [dict get $groups $group]
        if {[llength $pins] >= $::clock_tap_min_sinks} {
            continue
        }
        set kind [lindex [split $group _] 0]
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $pins {
            lassign [center [[$iterm getInst] getBBox]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set x [expr {$sum_x / [llength $pins]}]
        set y [expr {$sum_y / [llength $pins]}]
        set nearest ""
        set nearest_distance inf
        dict for {other others} $groups {
            if {$other eq $group || [lindex [split $other _] 0] ne $kind || [llength $others] < $::clock_tap_min_sinks} {
                continue
            }
            foreach iterm $others {
                lassign [center [[$iterm getInst] getBBox]] other_x other_y
                set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
                if {$distance < $nearest_distance} {
                    set nearest_distance $distance
                    set nearest $other
                }
            }
        }
        if {$nearest_distance <= $::clock_tap_join_um} {
            puts [format "clock: %s with %d sinks joins %s, %.1f um away" $group [llength $pins] $nearest $nearest_distance]
            dict lappend groups $nearest {*}$pins
            dict unset groups $group
        }
    }
    set taps {}
    set tree_nets {}
    foreach group [lsort [dict keys $groups]] {
        set pins [dict get $groups $group]
        lassign [split $group _] kind index
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $pins {
            lassign [center [[$iterm getInst] getBBox]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set tap_x [expr {$sum_x / [llength $pins]}]
        set tap_y [expr {$sum_y / [llength $pins]}]
        set name clock_tap_$group
        if {$kind eq "flops"} {
            set source [list [dict get $register_columns $index] [lindex $column_x $index] $register_middle]
        } else {
            set source [dict get $register_branches $index]
        }
        set arm [clock_arm $name $root_cell {*}$source $tap_x $tap_y]
        set net [clock_buffer $name $tap_cell $tap_x $tap_y $arm]
        set measured {}
        if {$kind eq "flops"} {
            foreach iterm [clock_leaves clock_leaf_flops_[join [lrange [split $group _] 1 end] _] $pins $net] {
                lappend measured [iterm_name $iterm]
            }
        } else {
            foreach iterm [clock_leaves clock_leaf_gates_[join [lrange [split $group _] 1 end] _] $pins $net] {
                foreach load [gate_driver [$iterm getInst]] {
                    lappend measured [iterm_name $load]
                }
            }
        }
        lappend tree_nets [$net getName]
        dict set taps $name $measured
    }
    lappend tree_nets [[[$block findBTerm reg_clk] getNet] getName]

    # Branches from the taps to their leaves, and the tree of reg_clk. The tree builder splits the
    # names at white space, so they go in as one string and keep their escapes.
    clock_tree_synthesis -clk_nets [join $tree_nets " "] -buf_list $::clock_buffers -root_buf $::clock_root_buffer \
        -sink_clustering_enable -sink_clustering_size $::clock_cluster_size \
        -sink_clustering_max_diameter $::clock_cluster_diameter -apply_ndr $::clock_ndr \
        -distance_between_buffers $::clock_buffer_distance_um

    # reach of the leaves
    set reach 0.0
    set farthest ""
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            continue
        }
        lassign [center [$driver getBBox]] x y
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
                lassign [center [[$iterm getInst] getBBox]] sink_x sink_y
                set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
                if {$distance > $reach} {
                    set reach $distance
                    set farthest "[$driver getName] to [iterm_name $iterm]"
                }
            }
        }
    }
    puts [format "clock: register and gate clock pins at most %.1f um from their driver, %s" $reach $farthest]
    if {$reach > $::clock_leaf_reach_um} {
        error [format "clock: %s is %.1f um, over %.1f um" $farthest $reach $::clock_leaf_reach_um]
    }

    # The banks join the register tree only now, because the tree builder would put them on a
    # macro tree of their own, clocked well ahead of the flops. Each pair of facing clock pins
    # gets a driver between them.
    set bank_net [clock_buffer clock_tap_banks $tap_cell $bank_x [expr {$bank_top + $offset}] $register_root]
    set bank_pins [lsort -command {apply {{a b} {
        expr {[lindex [center [$a getBBox]] 0] < [lindex [center [$b getBBox]] 0] ? -1 : 1}
    }}} $bank_pins]
    foreach {west east} $bank_pins side {west east} {
        set x [expr {([lindex [center [$west getBBox]] 0] + [lindex [center [$east getBBox]] 0]) / 2}]
        set net [clock_buffer clock_banks_$side $root_cell $x [expr {$bank_top + $offset}] $bank_net]
        $west connect $net
        $east connect $net
    }
    dict set taps clock_tap_banks [lmap iterm $bank_pins {iterm_name $iterm}]

    # Taps are delayed until their sinks meet the tile flops, at the tile pins' mean arrival plus
    # the tile's insertion. Arrivals are compared without derates, which the stage restores when
    # it reads the SDC again.
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    set_propagated_clock [all_clocks]
    set tile_names [lmap iterm $tile_pins {iterm_name $iterm}]

    # Each round puts what every tap lacks into the shared chain and the rest in front of the
    # taps, then measures the delay of a stage from what was added. The first guess is long, so
    # that the first round never overshoots.
    set stage_ps 25.0
    set added {}
    for {set round 0} {$round <= $::delay_rounds} {incr round} {
        estimate_parasitics -placement
        set tile_mean [mean_arrival_ps $tile_names]
        set target [expr {$tile_mean + $::tile_insertion_ps}]
        set means [dict map {tap pins} $taps {mean_arrival_ps $pins}]
        puts [format "clock: round %d, tile pins %.1f ps, target %.1f ps" $round $tile_mean $target]
        dict for {tap mean} $means {
            puts [format "clock:   %-30s %5d sinks %7.1f ps" $tap [llength [dict get $taps $tap]] $mean]
        }

        set gain 0.0
        set stages 0
        dict for {tap count} $added {
            set gain [expr {$gain + [dict get $means $tap] - [dict get $previous $tap]}]
            incr stages $count
        }
        if {$stages > 0} {
            set stage_ps [expr {$gain / $stages}]
            puts [format "clock: %.1f ps a delay stage" $stage_ps]
        }
        set previous $means
        if {$round == $::delay_rounds} {
            break
        }

        set counts [dict map {tap mean} $means {expr {max(0, int(round(($target - $mean) / $stage_ps)))}}]
        set common [tcl::mathfunc::min {*}[dict values $counts]]
        if {$common > 0} {
            delay_in_front [$block findInst clock_register] $common
        }
        set added {}
        dict for {tap count} $counts {
            if {$count > $common} {
                delay_in_front [$block findInst $tap] [expr {$count - $common}]
            }
            if {$count > 0} {
                dict set added $tap $count
            }
        }
    }

    # final arrivals
    foreach name $tile_names {
        puts [format "clock:   %-30s %7.1f ps" $name [arrival_ps $name]]
    }
    set arrivals [lmap pin [concat {*}[dict values $taps]] {arrival_ps $pin}]
    puts [format "clock: spine sinks %.1f to %.1f ps" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    dict for {tap mean} $means {
        if {abs($mean - $target) > $::delay_tolerance_ps} {
            error [format "clock: %s arrives at %.1f ps, %.1f ps from the tile flops" $tap $mean [expr {$mean - $target}]]
        }
    }

    # chains follow the leaves of the tree
    restitch_by_leaf $::scan_chains
    estimate_parasitics -placement
}

# the instance that drives a pin's net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# A buffer left with no load is taken out, and so is the one in front of it.
proc remove_unloaded {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$input ne "NULL"} {
        remove_unloaded $input
    }
}

# Chains are stitched again once the tree stands. Each chain keeps its strip, and its flops are
# taken leaf by leaf in the order in which the leaves first meet the strip's snake. A link
# between two flops on one clock buffer shares the whole tree, so only the links between
# leaves need hold buffers, about one for each leaf in place of two links in three.
proc restitch_by_leaf {chains} {
    set block [ord::get_db_block]
    set domains [scan_domains $chains]
    set report [open $::build/reports/scan_chains.txt w]
    set links 0
    set crossings 0
    dict for {clock flops} $domains {
        set numbers [dict get $chains $clock]

        # the net at the head of each chain, behind the scan input's port buffers
        set heads {}
        foreach number $numbers {
            set net [[$block findBTerm scan_in\[$number\]] getNet]
            for {set depth 0} {$depth < 16} {incr depth} {
                set next ""
                foreach iterm [$net getITerms] {
                    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
                        set next ""
                        break
                    }
                    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                        set next [[[$iterm getInst] findITerm Y] getNet]
                    }
                }
                if {$next eq ""} {
                    break
                }
                set net $next
            }
            dict set heads $number $net
        }

        # the buffer that drives each scan output port
        set tails {}
        foreach number $numbers {
            set net [[$block findBTerm scan_out\[$number\]] getNet]
            set driver [net_driver $net]
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
                error "scan: scan_out\[$number\] has no port buffer"
            }
            dict set tails $number [$driver findITerm A]
        }

        # every SI and the port buffers' inputs come off their nets
        set old {}
        foreach inst $flops {
            set si [$inst findITerm SI]
            set net [$si getNet]
            $si disconnect
            if {$net ne "NULL"} {
                dict set old [$net getName] $net
            }
        }
        dict for {number input} $tails {
            set net [$input getNet]
            $input disconnect
            if {$net ne "NULL"} {
                dict set old [$net getName] $net
            }
        }
        dict for {name net} $old {
            if {$net ni [dict values $heads]} {
                remove_unloaded $net
            }
        }

        foreach number $numbers strip [chain_strips $flops $numbers] {
            set leaves {}
            foreach inst $strip {
                dict lappend leaves [[net_driver [[$inst findITerm CLK] getNet]] getName] $inst
            }
            set order [concat {*}[dict values $leaves]]
            set previous [dict get $heads $number]
            foreach inst $order {
                [$inst findITerm SI] connect $previous
                set previous [output_net $inst QN]
            }

            # each leaf's flops follow one another, so a strip crosses between leaves once a leaf
            incr links [llength $order]
            incr crossings [expr {[dict size $leaves] - 1}]
            [dict get $tails $number] connect $previous
            puts $report "chain $number clock $clock flops [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
        }
    }
    close $report
    puts "scan: chains stitched again by clock leaf, $crossings of $links links between leaves"
}
