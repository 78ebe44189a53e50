if {![info exists ::env(DB)] || ![info exists ::env(GEOMETRY)]} {
    error "geometry: DB and GEOMETRY must be set"
}
if {![file exists $::env(DB)]} {
    error "geometry: no database $::env(DB)"
}
read_db $::env(DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc box_um {box} {
    set corners {}
    foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        lappend corners [format %.3f [expr {double($value) / $::micron}]]
    }
    return [join $corners \t]
}

set file [open $::env(GEOMETRY) w]
puts $file "block\t[$block getName]"
puts $file "die\t[box_um [$block getDieArea]]"
puts $file "core\t[box_um [$block getCoreArea]]"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        puts $file "macro\t[$inst getName]\t[[$inst getMaster] getName]\t[box_um [$inst getBBox]]"
    }
}
close $file
