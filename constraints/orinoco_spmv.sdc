# Times in ps and loads in fF, the units of the ASAP7 Liberty.

# mode and corner
# The sign-off sets SIGNOFF_MODE and SIGNOFF_ROLE for a session of one corner. A flow session
# loads the slow and fast corners together and takes the slow one for -max and the fast one for -min.
proc setting {name default} {
    if {[info exists ::$name]} {
        return [set ::$name]
    }
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}
set mode [setting SIGNOFF_MODE func]
if {$mode ni {func shift}} {
    error "orinoco_spmv.sdc: unknown mode $mode"
}
set role [setting SIGNOFF_ROLE ""]
if {$role eq ""} {
    set max_role slow
    set min_role fast
} else {
    set max_role $role
    set min_role $role
}

# clocks
if {$mode eq "func"} {
    create_clock -name clk -period 1000 [get_ports clk]
    create_clock -name reg_clk -period 4000 [get_ports reg_clk]
} else {
    create_clock -name clk -period 10000 [get_ports clk]
    create_clock -name reg_clk -period 10000 [get_ports reg_clk]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the SRAM has a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# scan enable
# held at 0 in functional mode and at 1 in shift mode
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# clock crossings
# The register shell passes the request to the core through a two-flop synchronizer and holds
# address and data from capture to acknowledge, and the acknowledge returns the same way. Every
# path between the clocks is bounded to one core period, well inside the synchronizer's delay,
# and has no hold check, because the two clocks have no fixed phase.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# resets
# Both resets are asynchronous and enter a two-flop synchronizer in their own domain. Their paths
# are bounded to one core period and have no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# port groups
set core_inputs [get_ports {gather_valid* gather_data* ptr_valid ptr_data* claim_ready result_ready* scan_en}]
set core_outputs [get_ports {gather_ready* ptr_ready claim_valid claim_data* result_valid* result_data*}]
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
for {set chain 0} {$chain < 80} {incr chain} {
    lappend core_inputs [get_ports scan_in\[$chain\]]
    lappend core_outputs [get_ports scan_out\[$chain\]]
}
lappend register_inputs [get_ports {scan_in[80]}]
lappend register_outputs [get_ports {scan_out[80]}]

source /opt/signoff/sdc.tcl

# core ports
# The gather engine and the result writer are balanced to the 600 ps insertion cap at SS, so their
# registers see each edge 600 ps after our clk pin. At TT and FF they are taken to scale like this
# block's own tree, whose mean arrival falls to 0.72 of SS at FF (534.1 to 384.6 ps, run 022);
# 0.83 at TT assumes the same share of wire delay. An input launched outside at that arrival plus
# 375 ps must be captured here, and an input launched at that arrival can change no earlier, so the
# input -max is 375 ps plus the offset of the outside clock from our mean arrival and the input
# -min is the offset where it is negative. Before the tree, the mean arrival is the planned one
# (330 ps to the tile pins and 220 ps inside, and the spine registers balanced to the tile flops).
set outside_scale {slow 1.0 typical 0.83 fast 0.72}
set outside_insertion 600.0
set planned_arrival 550.0

proc mean_arrival {role scales planned} {
    if {[llength [sta::scenes]] > 1} {
        set arrival [mean_clock_arrival clk $role]
    } else {
        set arrival [mean_clock_arrival clk]
    }
    if {$arrival == 0.0} {
        set arrival [expr {$planned * [dict get $scales $role]}]
    }
    return $arrival
}

# Every port delay refers to the register that the sign-off picks next to the mean arrival. The
# timer moves that register's clock by the derates, early in a hold check and late in a setup check,
# and an output's required time moves with it, although the result writer's clock does not share
# our tree. This returns that move at one corner, so that the output delays can take it out again.
proc reference_shift {reference role side scales planned} {
    if {[lindex $reference end-1] ne "-reference_pin"} {
        return 0.0
    }
    sta::worst_slack_cmd $side
    set several [expr {[llength [sta::scenes]] > 1}]
    set arrivals {}
    set paths [[lindex [[lindex $reference end] vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ clk \^ \(clock prop\)} [$path tag] -> scene]} {
            continue
        }
        if {$several && $scene ne $role} {
            continue
        }
        lappend arrivals [sta::time_sta_ui [$path arrival]]
    }
    $paths finish
    if {![llength $arrivals]} {
        error "orinoco_spmv.sdc: no $side clk arrival at the reference register for $role"
    }
    return [expr {[tcl::mathfunc::$side {*}$arrivals] - [mean_arrival $role $scales $planned]}]
}

# port delays
if {$mode eq "shift"} {
    # tester timing
    set_input_delay {*}[at_mean_arrival clk] -max 3000 $core_inputs
    set_input_delay {*}[at_mean_arrival clk] -min 0 $core_inputs
    set_output_delay {*}[at_mean_arrival clk] -max 3000 $core_outputs
    set_output_delay {*}[at_mean_arrival clk] -min 0 $core_outputs
    set_input_delay {*}[at_mean_arrival reg_clk] -max 3000 $register_inputs
    set_input_delay {*}[at_mean_arrival reg_clk] -min 0 $register_inputs
    set_output_delay {*}[at_mean_arrival reg_clk] -max 3000 $register_outputs
    set_output_delay {*}[at_mean_arrival reg_clk] -min 0 $register_outputs
} else {
    set reference [at_mean_arrival clk]
    set max_offset [expr {$outside_insertion * [dict get $outside_scale $max_role]
        - [mean_arrival $max_role $outside_scale $planned_arrival]}]
    set min_offset [expr {$outside_insertion * [dict get $outside_scale $min_role]
        - [mean_arrival $min_role $outside_scale $planned_arrival]}]
    set input_max [expr {max(375.0, 375.0 + $max_offset)}]
    set input_min [expr {min(0.0, $min_offset)}]

    # An output must not change before the outside capture, and it has 420 ps before the next one,
    # counted from our mean arrival.
    set early_shift [reference_shift $reference $min_role min $outside_scale $planned_arrival]
    set late_shift [reference_shift $reference $max_role max $outside_scale $planned_arrival]
    set output_max [expr {420.0 + $late_shift}]
    set output_min [expr {min(0.0, $early_shift - $min_offset)}]

    set_input_delay {*}$reference -max $input_max $core_inputs
    set_input_delay {*}$reference -min $input_min $core_inputs
    set_output_delay {*}$reference -max $output_max $core_outputs
    set_output_delay {*}$reference -min $output_min $core_outputs

    # register port
    set_input_delay {*}[at_mean_arrival reg_clk] -max 2000 $register_inputs
    set_input_delay {*}[at_mean_arrival reg_clk] -min 0 $register_inputs
    set_output_delay {*}[at_mean_arrival reg_clk] -max 2000 $register_outputs
    set_output_delay {*}[at_mean_arrival reg_clk] -min 0 $register_outputs
}
