source flow/settings.tcl
source flow/common.tcl
source flow/session.tcl

set clock_tree_built 1
load_session route_shift slow func global_routing

# detailed route on the global routes, signals from M2 to M7
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_signal_layer \
    -output_drc $reports/route_drc.rpt -verbose 1
check_violations $reports/route_drc.rpt

save_stage routed
