# -----------------------------------------------------------------------------
# image.tcl : picture of a placed or routed level
# -----------------------------------------------------------------------------

source flow/common.tcl
set stage      $::env(STAGE)
set resolution $::env(RESOLUTION)
read_db $build/$stage.odb

# Supply straps hidden, so that the cells and signal wires show
save_image -resolution $resolution \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $build/$stage.png
