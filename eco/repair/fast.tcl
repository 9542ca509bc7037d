# hold on sign-off's parasitics
remove_fillers
set eco_placement 1
repair_timing -hold -hold_margin $hold_margin
