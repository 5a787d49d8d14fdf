source flow/common.tcl
set stage $::env(STAGE)
read_db $build/$stage.odb

# Cells and macros over the outline, without the supply straps and signal wires
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} $build/$stage.png
