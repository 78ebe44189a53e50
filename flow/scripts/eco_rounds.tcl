source flow/lib/eco.tcl
set block_name $::env(BLOCK)
set build $::env(BUILD_DIR)
set stage $::env(STAGE)
source flow/$block_name/eco.tcl
set targeted [file exists flow/$block_name/eco_fix.tcl]
set openroad_run $argv

# Checksums in the table let a rebuild elsewhere show where its databases part from these.
proc checksum {file} {
    string range [lindex [exec sha256sum $file] 0] 0 15
}

proc log_tail {log} {
    set file [open $log]
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    join [lrange $lines end-39 end] \n
}

# one OpenROAD session on the round's files, with its log and its time
proc run_session {name script what} {
    set log $::build/logs/$name.log
    if {[catch {exec /usr/bin/time -f "$name: %e s elapsed, %M kB peak" -o $::build/logs/$name.time \
            {*}$::openroad_run $script >& $log} message]} {
        puts [log_tail $log]
        error "eco: $what failed ($message), see $log"
    }
}

# the table, written again after every round
set columns {
    round 5 slew_buffers 12 resized_cells 13 hold_buffers 12 setup_buffers 13 split_clock_leaves 18
    repeaters 9 routed_nets 11 route 11 markers 7 setup_wns_slow_ps 17 setup_tns_slow_ps 17
    hold_wns_fast_ps 16 slew_repairs_left 17 minutes 7
}
proc table_line {values} {
    set line {}
    foreach {name width} $::columns value $values {
        append line [format "%*s  " $width $value]
    }
    string trimright $line
}
proc write_table {rows notes} {
    set file [open $::build/reports/${::stage}_rounds.txt w]
    puts $file [table_line [dict keys $::columns]]
    foreach row $rows {
        puts $file [table_line $row]
    }
    puts $file ""
    puts $file [join $notes \n]
    close $file
}

set route_figures [list route - - - - - - - - \
    [report_value $build/reports/5_route_drc.txt drc_violations] \
    [report_value $build/reports/5_route.txt setup_wns_ps] \
    [report_value $build/reports/5_route.txt setup_tns_ps] \
    [report_value $build/reports/5_route_clock.txt hold_wns_fast_ps] - -]
set rows [list $route_figures]
set notes [list "setup at SS and hold at FF in ps, each on the round's own extraction under the constraints alone;" \
    "the route's row is its own reading (setup over both corners)" "" \
    "sha256 5_route.odb [checksum $build/5_route.odb] 5_route.spef [checksum $build/5_route.spef]"]

# nothing of an earlier run of the stage is read or taken
for {set round 1} {$round <= $eco_round_limit} {incr round} {
    file delete $build/${stage}_r$round.odb $build/${stage}_r$round.spef $build/reports/${stage}_r${round}_round.txt \
        $build/reports/${stage}_r${round}_left.txt
}
write_table $rows $notes

set source 5_route
set previous_worst {}
for {set round 1} {$round <= $eco_round_limit} {incr round} {
    set name ${stage}_r$round
    puts "$name from $source"
    set start [clock seconds]
    set ::env(STAGE) $name
    set ::env(ECO_SOURCE) $source
    run_session $name flow/scripts/eco.tcl "round $round"
    run_session ${name}_left flow/scripts/eco_count.tcl "the count after round $round"
    set minutes [format %.1f [expr {([clock seconds] - $start) / 60.0}]]

    set report $build/reports/${name}_round.txt
    set left_report $build/reports/${name}_left.txt
    set figures [dict create]
    foreach key [lrange [dict keys $columns] 1 end-2] {
        dict set figures $key [report_value $report $key]
    }
    dict set figures slew_repairs_left [report_value $left_report slew_repairs_left]
    set left [dict get $figures slew_repairs_left]
    if {$targeted} {
        foreach key {slow_clock_leaves_left slow_data_nets_left} {
            incr left [report_value $left_report $key]
        }
    }
    lappend rows [concat $round [dict values $figures] $minutes]
    lappend notes "sha256 $name.odb [checksum $build/$name.odb] $name.spef [checksum $build/$name.spef]"
    dict with figures {
        set edits [expr {$slew_buffers + $resized_cells + $setup_buffers + $hold_buffers + $split_clock_leaves
            + $repeaters + $routed_nets}]
        set worst [expr {min($setup_wns_slow_ps, $hold_wns_fast_ps)}]
        set met [expr {$setup_wns_slow_ps >= 0 && $hold_wns_fast_ps >= 0 && $markers == 0 && $left == 0}]
    }

    set result $name
    if {$met} {
        set reason "round $round meets the aims on its own extraction"
    } elseif {$edits == 0} {
        set reason "round $round made no edits, and the aims are not met"
    } elseif {$previous_worst ne {} && $worst < $previous_worst} {
        set result $source
        set reason "round $round did not improve the worst of setup and hold ($worst against $previous_worst ps)"
    } elseif {$previous_worst ne {} && $worst == $previous_worst} {
        set reason "round $round did not improve the worst of setup and hold ($worst ps)"
    } elseif {$round == $eco_round_limit} {
        set reason "the limit of $eco_round_limit rounds is reached, and the aims are not met"
    } else {
        set reason ""
    }
    write_table $rows $notes
    if {$reason ne ""} {
        break
    }
    set source $name
    set previous_worst $worst
}

file copy -force $build/$result.odb $build/$stage.odb
file copy -force $build/$result.spef $build/$stage.spef
lappend notes "" "stop: $reason" "result: $result, copied to $stage.odb and $stage.spef"
write_table $rows $notes
puts [join [lrange $notes end-1 end] \n]
