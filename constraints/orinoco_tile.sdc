# SIGNOFF_MODE selects the mode: func or shift
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    error "SIGNOFF_MODE is not set"
}
if {$mode ni {func shift}} {
    error "unknown mode $mode"
}

# clk
if {$mode eq "func"} {
    create_clock -name clk -period 1000 [get_ports clk]
} else {
    create_clock -name clk -period 10000 [get_ports clk]
}
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en is held low in functional mode and high while shifting, so that each mode times
# only its own path through the scan flops and clock gates
set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]

# port drive and load
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# spine ports: 60% of the cycle outside the tile in functional mode, tester timing in shift
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
if {$mode eq "func"} {
    set budget 600
} else {
    set budget 3000
}
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
