source flow/settings.tcl
source flow/common.tcl
source flow/session.tcl

# constraints of one mode as the final layout resolves them, port budgets
# against its own mean clock arrival at the slow corner
set mode $::env(VIEW_MODE)
set views $build/views
file mkdir $views

set clock_tree_built 1
load_session final slow $mode extracted
write_sdc -map_hpins $views/sf_slice_$mode.sdc
timing_summary $reports/final_slow_$mode.rpt
