set kit_dir $::env(KIT_DIR)
set kit_tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set kit_cell_lefs {}
foreach flavour {L SL R} {
    lappend kit_cell_lefs $kit_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set kit_site asap7sc7p5t
set kit_tap_cell TAPCELL_ASAP7_75t_L
set kit_tie_high {TIEHIx1_ASAP7_75t_L H}
set kit_tie_low {TIELOx1_ASAP7_75t_L L}
set kit_buffer {BUFx2_ASAP7_75t_L A Y}

# cells that no tool may choose: the platform's weak cells, the Q-output flop that scan can't
# replace, scan flops and clock gates (placed by the scan step and the RTL only), and RVT
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF* ICG* *_ASAP7_75t_R}

# corner names as the Liberty files end
array set kit_corner_code {slow SS fast FF typical TT}

proc kit_liberty {corner flavour} {
    set code $::kit_corner_code($corner)
    set files {}
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        lappend files $::env(LIBERTY_DIR)/asap7sc7p5t_${group}_${flavour}_${code}_nldm_${date}.lib
    }
    lappend files $::kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${code}_nldm_220123.lib
    foreach file $files {
        if {![file exists $file]} {
            error "missing Liberty file $file"
        }
    }
    return $files
}

proc kit_macro_lef {name} {
    return $::kit_dir/lef/$name.lef
}

proc kit_macro_liberty {name} {
    return $::kit_dir/lib/NLDM/$name.lib
}
