source flow/settings.tcl
source flow/common.tcl
source flow/session.tcl

# one round of repair in one corner and mode, after the clock tree
# REPAIR_FROM and REPAIR_TO name the databases, REPAIR_CORNER is slow or
# fast, REPAIR_MODE func or shift, REPAIR_CHECKS setup, hold or both, and
# REPAIR_WIRES placement or global_routing.
foreach name {REPAIR_FROM REPAIR_TO REPAIR_CORNER REPAIR_MODE REPAIR_CHECKS REPAIR_WIRES} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
set from $::env(REPAIR_FROM)
set to $::env(REPAIR_TO)
set corner $::env(REPAIR_CORNER)
set mode $::env(REPAIR_MODE)
set wires $::env(REPAIR_WIRES)

set clock_tree_built 1
load_session $from $corner $mode $wires
timing_summary $reports/${to}_before.rpt

# setup repair keeps every buffer, since the hold buffers of the other corner
# look like waste from here
switch $::env(REPAIR_CHECKS) {
    setup { repair_timing -setup {*}[setup_options] -skip_buffer_removal }
    hold { repair_timing -hold -hold_margin $hold_margin {*}[hold_options] }
    both { repair_timing -setup -hold -hold_margin $hold_margin {*}[hold_options] {*}[setup_options] -skip_buffer_removal }
    default { error "REPAIR_CHECKS is setup, hold or both" }
}
detailed_placement
check_placement

# the routes follow the cells that the repair moved
if {$wires eq "global_routing"} {
    route_globally
}
global_connect
check_supplies

estimate_parasitics -$wires
timing_summary $reports/$to.rpt
cell_summary $reports/${to}_cells.rpt

save_stage $to
