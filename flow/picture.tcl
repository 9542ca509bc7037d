source flow/settings.tcl
source flow/common.tcl

read_kit_lefs
read_def $build/placed.def

# cells, macros, blockages and pins, without the supply grid, as a JPEG
save_image -width 800 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
    [file normalize $build/place.jpg]
