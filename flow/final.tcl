source flow/settings.tcl
source flow/common.tcl
source flow/session.tcl

set clock_tree_built 1
load_session routed_typical slow func placement

# fill every gap in the rows
# Plain fillers hold nothing but the rails, so they cannot come too close to
# a routed wire, as decoupling cells can. Each threshold flavour has its own,
# because a gap takes the implant of the cells beside it.
set fill_cells {}
foreach flavour {R L SL} {
    lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill_cells
global_connect
check_placement
check_supplies

# the timing of the final layout is reported by the sessions of the views,
# which extract it before they read the constraints
save_stage final
write_def $build/final.def
cell_summary $reports/final_cells.rpt
