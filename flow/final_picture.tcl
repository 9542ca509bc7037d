source flow/settings.tcl
source flow/common.tcl

read_kit_lefs
read_def $build/final.def

# routed layout without the supply grid and fill, small enough for a README,
# as a JPEG, because the dense wiring makes a PNG of it several times larger
save_image -width 800 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    [file normalize $build/final.jpg]
