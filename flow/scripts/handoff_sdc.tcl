source flow/lib/flow.tcl
set mode $::env(SIGNOFF_MODE)
set role $::env(SIGNOFF_ROLE)

# one corner a session, as the sign-off times them
load_kit [list $role]
read_db $build/6_final.odb
read_spef $build/6_final.spef
source $kit_dir/setRC.tcl

# The constraints measure the finished tree's mean arrival and write the port delays against it,
# so the written file holds plain numbers and a reference pin, and needs neither the project's
# procedures nor the sign-off's.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set out $::env(HANDOFF_SDC)
write_sdc -no_timestamp $out
puts "handoff: $out, mode $mode at the $role corner"
