source flow/common.tcl
set stage $::env(STAGE)
read_db $build/$stage.odb

# Cells and macros over the outline, without the supply straps and signal
# wires. RESOLUTION (um a pixel) and IMAGE give a smaller picture elsewhere.
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.1}]
set image [expr {[info exists ::env(IMAGE)] ? $::env(IMAGE) : "$build/$stage.png"}]
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} $image
