set ::clock_tree_built 1
source flow/lib/flow.tcl
# a trial may finish the routed database without its ECO
if {[info exists ::env(FINISH_SOURCE)]} {
    load_stage $::env(FINISH_SOURCE)
} else {
    load_stage 5_eco
}

# fill, with each flavour's fillers, because a gap takes the implant of the cells beside it
set fillers {}
foreach flavour {L SL R} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose
save_stage $stage
write_def $build/$stage.def
write_verilog $build/$stage.v

# extraction drops the router's patches, so it comes after the database is written
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/$stage.spef

# GDS from the DEF and the kit's cell layouts, with the layer map of the kit's KLayout technology.
# The technology's own LEF path counts from the DEF's folder, so the LEFs are named here.
set stream $build/stream.py
set file [open $stream w]
puts $file {
import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
cells = []
for path in cell_gds.split():
    cell_layout = pya.Layout()
    cell_layout.read(path)
    cells.append(cell_layout)
options.lefdef_config.macro_layouts = cells

layout = pya.Layout()
layout.read(def_file, options)
layout.write(gds_file)
}
close $file

set gds_files {}
foreach flavour {L SL R} {
    lappend gds_files $kit_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}
# hardened blocks; the SRAM model has no layout and keeps its LEF outline
if {[info exists macro_gds]} {
    lappend gds_files {*}$macro_gds
}
# KLayout takes a relative LEF path from the DEF's folder, and a block whose LEF it does not find
# becomes an empty cell at a wrong place, so every path is made absolute.
set lefs [lmap path [concat $kit_tech_lef $kit_cell_lefs $macro_lefs] {file normalize $path}]
exec klayout -zz -r $stream -rd lyt=$kit_dir/KLayout/asap7.lyt \
    -rd lefs=[join $lefs] -rd cell_gds=[join [lmap path $gds_files {file normalize $path}]] \
    -rd def_file=$build/$stage.def -rd gds_file=$build/$stage.gds >@ stdout 2>@ stderr
if {![file exists $build/$stage.gds] || [file size $build/$stage.gds] == 0} {
    error "finish: KLayout wrote no $build/$stage.gds"
}
