source flow/common.tcl
set view $::env(VIEW)
file mkdir $build/views

# PHYSICAL VIEW
# The obstructions cover every layer that the partition uses, M1 to M6, so
# the top routes over it on M7 only.
if {$view eq "lef"} {
    read_db $build/3_1_place.odb
    write_abstract_lef -bloat_occupied_layers $build/views/$block.lef
    exit
}

# TIMING VIEW
# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output.
load_stage 3_1_place [list $view]
estimate_parasitics -placement
write_timing_model -library_name ${block}_$view -cell_name $block $build/views/${block}_$view.lib
