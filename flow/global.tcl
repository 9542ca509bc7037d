source flow/settings.tcl
source flow/common.tcl

load_stage grid

global_placement -timing_driven -routability_driven -density $place_density

check_macros
check_supplies

save_stage global
