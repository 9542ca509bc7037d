source flow/settings.tcl
source flow/common.tcl
source flow/session.tcl
source flow/clocks.tcl

# timing view of one corner, written in a session of its own
# With several corners loaded the fast view took the slow clock-to-output,
# which hides hold misses at the chip level.
set corner $::env(VIEW_CORNER)
set views $build/views
file mkdir $views

# the model counts the driving cell of the clock port into every arc, so it
# is written from the constraints without their driving cells
set undriven $views/func_undriven_$corner.sdc
set channel [open constraints/func.sdc]
set lines [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\s*set_driving_cell\s}]
close $channel
set channel [open $undriven w]
puts $channel [join $lines \n]
close $channel

set clock_tree_built 1
load_session final $corner func extracted $undriven

write_timing_model -library_name sf_slice_$corner -cell_name sf_slice $views/sf_slice_$corner.lib
# the kit has one set of extraction rules, so every corner's parasitics are alike
write_spef $views/sf_slice_$corner.spef
clock_report $views/sf_slice_clocks_$corner.rpt
timing_summary $reports/final_${corner}_func.rpt

# abstract and netlist, once
if {$corner eq "slow"} {
    write_abstract_lef $views/sf_slice.lef
    write_verilog -remove_cells [list FILLER* TAPCELL*] $views/sf_slice.v
}
