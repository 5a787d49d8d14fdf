set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef

# The flavour tags in the kit's file names
set vt_tag [dict create LVT L RVT R SLVT SL]

# CORNER is SS, TT or FF
proc kit_cell_libs {corner vt_list} {
    global lib_dir
    set files {}
    foreach vt $vt_list {
        lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}

proc kit_cell_lefs {vt_list} {
    global platform_dir vt_tag
    set files {}
    foreach vt $vt_list {
        lappend files $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_tag $vt]_1x_220121a.lef
    }
    return $files
}

# The fakerams have one typical view, used at every corner
proc kit_macro_lib {name} {
    global lib_dir
    return $lib_dir/$name.lib
}

proc kit_macro_lef {name} {
    global platform_dir
    return $platform_dir/lef/$name.lef
}

# Fill and decap cells of each flavour, since a gap takes the implant of the
# cells beside it
set fill_cells {}
foreach tag {L R SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$tag
    }
}
set rcx_rules $platform_dir/rcx_patterns.rules
