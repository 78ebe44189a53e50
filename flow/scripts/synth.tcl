yosys -import
source flow/lib/kit.tcl
set block $::env(BLOCK)
set build $::env(BUILD_DIR)
source flow/$block/setup.tcl
file mkdir $build/reports

# cells and macros
foreach flavour {LVT RVT} {
    foreach file [kit_liberty slow $flavour] {
        read_liberty -lib $file
    }
}
set boxed {}
foreach name $::env(BLACKBOXES) {
    if {[file exists [kit_macro_liberty $name]]} {
        read_liberty -lib [kit_macro_liberty $name]
    } else {
        lappend boxed --blackboxed-module $name
    }
}

# elaboration
read_slang --threads $::env(THREADS) --top $block {*}$boxed {*}$::env(RTL_FILES)
hierarchy -check -top $block

# immediate assertions are for simulation only
chformal -remove
delete {t:$print}
synth -top $block -flatten -run :fine
memory_map
opt -full -purge

# adders stay generic gates for ABC: the kit's adder map brings in FAx1, which is slow at SS,
# and HAxp5, which the platform bars.
techmap
opt -fast -purge

# flops keep the names of their registers, which eases equivalence
splitnets
yosys rename -wire t:*DFF*

set dont_use {}
foreach pattern $kit_dont_use {
    lappend dont_use -dont_use $pattern
}
set sequential [lindex [kit_liberty slow LVT] end]
dfflibmap -liberty $sequential {*}$dont_use
opt

set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell [lindex $kit_buffer 0]"
puts $file "set_load $synth_abc_load_ff"
close $file
set libraries {}
foreach file [kit_liberty slow LVT] {
    lappend libraries -liberty $file
}
# ABC's default script maps with &nf after area rewriting, which turned the prefix adders into
# ripple chains of MAJ cells (30 in a row on a 32-bit add). The delay mapper keeps their depth.
set script "+strash;dretime;map,-D,$synth_delay_ps;topo;buffer;upsize,-D,$synth_delay_ps;dnsize,-D,$synth_delay_ps"
abc -script $script -D $synth_delay_ps -constr $constraints {*}$libraries {*}$dont_use

# ties and port buffers
setundef -zero
splitnets
opt_clean -purge
insbuf -buf {*}$kit_buffer
hilomap -hicell {*}$kit_tie_high -locell {*}$kit_tie_low

# nothing generic may be left
select -assert-none {t:$*}
check -assert

# hardened blocks keep no parameters in the netlist, because OpenROAD's reader refuses them.
foreach name $::env(BLACKBOXES) {
    tee -q -o $build/parameters.il dump t:$name
    set file [open $build/parameters.il]
    set parameters {}
    foreach {line parameter} [regexp -all -inline -line {^\s*parameter \\(\S+)} [read $file]] {
        lappend parameters $parameter
    }
    close $file
    foreach parameter [lsort -unique $parameters] {
        setparam -unset $parameter t:$name
    }
}

write_verilog -noexpr -noattr -nohex -nodec $build/1_synth.v
tee -o $build/reports/synth_stat.txt stat {*}$libraries -liberty [lindex [kit_liberty slow RVT] end]
