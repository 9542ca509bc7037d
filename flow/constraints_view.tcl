source flow/settings.tcl
source flow/common.tcl
source flow/session.tcl
source flow/view_files.tcl

# constraints of one mode as the final layout resolves them, port budgets
# against its own mean clock arrival at the slow corner
set mode $::env(VIEW_MODE)
set views $build/views
set scratch $build/views_scratch
file mkdir $views $scratch

set clock_tree_built 1
load_session final slow $mode extracted
write_sdc -map_hpins $scratch/sf_slice_$mode.sdc
write_view $scratch/sf_slice_$mode.sdc $views/sf_slice_$mode.sdc \
    "# sf_slice constraints of the $mode mode, written by flow/constraints_view.tcl (make views)"
timing_summary $reports/final_slow_$mode.rpt
