source flow/settings.tcl
source flow/common.tcl
source flow/session.tcl
source flow/clocks.tcl
source flow/view_files.tcl

# timing view of one corner, written in a session of its own
# With several corners loaded the fast view took the slow clock-to-output,
# which hides hold misses at the chip level.
set corner $::env(VIEW_CORNER)
set views $build/views
set scratch $build/views_scratch
file mkdir $views $scratch

# the model counts the driving cell of the clock port into every arc, so it
# is written from the constraints without their driving cells
set channel [open constraints/func.sdc]
set lines [split [read $channel] \n]
close $channel
set drivers [lsearch -all -inline -regexp $lines {^\s*set_driving_cell\s}]
set undriven $scratch/func_undriven_$corner.sdc
set channel [open $undriven w]
puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $channel

set clock_tree_built 1
load_session final $corner func extracted $undriven

write_timing_model -library_name sf_slice_$corner -cell_name sf_slice $scratch/sf_slice_$corner.lib
write_view $scratch/sf_slice_$corner.lib $views/sf_slice_$corner.lib \
    "/* sf_slice timing model at the $corner corner, written by flow/views.tcl (make views) */"
clock_report $reports/views_clocks_$corner.rpt
timing_summary $reports/final_${corner}_func.rpt

# mean clock arrival at the registers, from which the port budgets count
# The top's constraints need it, and cannot measure it on the model. It is
# taken with the inputs driven as the constraints drive them, as sign-off
# times the block, so the driving cells are set again after the model.
foreach line $drivers {
    eval $line
}
set arrival $scratch/sf_slice_arrival_$corner.tcl
set channel [open $arrival w]
foreach clock {clk_core clk_div2 clk_div4} {
    puts $channel [format "set slice_mean(%s) %.1f" $clock [mean_clock_arrival $clock]]
}
close $channel
write_view $arrival $views/sf_slice_arrival_$corner.tcl \
    "# mean clock arrival of sf_slice at the $corner corner in ps, written by flow/views.tcl (make views)"

# abstract, netlist and parasitics, once
if {$corner eq "slow"} {
    # the kit has one set of extraction rules, so every corner's parasitics are alike
    write_spef $views/sf_slice.spef
    write_verilog -remove_cells [list FILLER* TAPCELL*] $scratch/sf_slice.v
    write_view $scratch/sf_slice.v $views/sf_slice.v "// sf_slice gate-level netlist, written by flow/views.tcl (make views)"

    # The abstract's own obstructions leave gaps between the shapes that they
    # grow, through which the top could route over the block. They are replaced
    # by the whole die on every signal layer. M8 and M9 carry only the supply
    # pins and stay open, because the chip grid joins them on those layers.
    write_abstract_lef -bloat_occupied_layers $scratch/sf_slice.lef
    set die [[top_block] getDieArea]
    set rect [format "RECT %.3f %.3f %.3f %.3f ;" [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
    set top_level [[[[ord::get_db] getTech] findLayer $top_signal_layer] getRoutingLevel]
    set obstruction [list "  OBS"]
    foreach layer [[[ord::get_db] getTech] getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
            lappend obstruction "    LAYER [$layer getName] ;" "      $rect"
        }
    }
    lappend obstruction "  END"

    set channel [open $scratch/sf_slice.lef]
    set lines [split [read -nonewline $channel] \n]
    close $channel
    set first [lsearch -regexp $lines {^\s*OBS\s*$}]
    set last [lsearch -start $first -regexp $lines {^\s*END\s*$}]
    if {$first < 0 || $last < 0} {
        error "the abstract has no obstruction section"
    }
    set channel [open $scratch/sf_slice_obstructed.lef w]
    puts $channel [join [concat [lrange $lines 0 [expr {$first - 1}]] $obstruction [lrange $lines [expr {$last + 1}] end]] \n]
    close $channel
    file delete $scratch/sf_slice.lef
    write_view $scratch/sf_slice_obstructed.lef $views/sf_slice.lef "# sf_slice abstract, written by flow/views.tcl (make views)"
}
