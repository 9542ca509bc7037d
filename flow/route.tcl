source flow/settings.tcl
source flow/common.tcl
source flow/session.tcl

set clock_tree_built 1
load_session cts_shift slow func placement

route_globally

# timing on the routes, then repair
# Setup repair here sees the slow corner alone, so it keeps the buffers that
# fixed hold at the fast corner. The whole design is routed again afterwards,
# because an incremental route left the repaired nets over capacity where a
# full one takes seconds.
estimate_parasitics -global_routing
timing_summary $reports/route_before.rpt
repair_electrical func
repair_timing -setup -hold -hold_margin $hold_margin {*}[hold_options] {*}[setup_options] -skip_buffer_removal
detailed_placement
check_placement
route_globally

global_connect
check_supplies
estimate_parasitics -global_routing
timing_summary $reports/route.rpt
cell_summary $reports/route_cells.rpt

save_stage route
