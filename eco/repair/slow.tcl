# slew and setup on sign-off's parasitics
remove_fillers
set eco_placement 1
repair_electrical func
repair_timing -setup -skip_buffer_removal
