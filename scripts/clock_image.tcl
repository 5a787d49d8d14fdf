source flow/common.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.2}]

# THE CLOCK TREE IN THE LAYOUT
# The clock nets' wires over the macros, without the supply straps and the
# other signal wires, in OUT (a PNG file); at the default resolution the
# standard cells are too small to be drawn
read_db $build/$stage.odb
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock true} $::env(OUT)
