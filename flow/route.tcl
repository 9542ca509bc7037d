source flow/settings.tcl
source flow/common.tcl
source flow/session.tcl
source flow/clocks.tcl
source flow/branches.tcl

set clock_tree_built 1
load_session cts_shift slow func placement

route_globally

# clock branches balanced on the routes
# The tree builder balances its branches on wires estimated from placement.
# Routed, the half of the tree over the directory macros came about 17 ps
# before the half over the tracker, and clk_core's skew at SS was 46 ps. The
# global routes show the same tilt, so each branch below the root buffer that
# arrives early on them takes pad buffers at its input, and the design is
# routed again. A BUFx12f pad adds about 19 ps there.
set branch_pad_cell BUFx12f_ASAP7_75t_L
set branch_pad_delay 19.0
estimate_parasitics -global_routing
if {[pad_early_branches clk_core clkbuf_0_clock_core_root* 1 $branch_pad_cell $branch_pad_delay]} {
    detailed_placement
    route_globally
    estimate_parasitics -global_routing
    report_branches clk_core clkbuf_0_clock_core_root* 1
}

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
