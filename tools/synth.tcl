lassign $argv out_dir tracker_entries threads
source flow/settings.tcl

set_thread_count $threads

# libraries
read_liberty -dont_use $dont_use_cells {*}$slow_libs {*}$macro_libs
read_lef $tech_lef {*}$cell_lefs {*}$macro_lefs
flow_source $platform_dir/setRC.tcl

# design
set sources [lsort [glob rtl/*.sv]]
read_rtl -top $design -define SF_TRACKER_ENTRIES=$tracker_entries {*}$sources

# registers stay one for one with the RTL, as stored, for the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# one tie cell for each constant output, so that scan can take the scan outputs over
set_tie_cells -low [list $tie_low L] -per_port

read_sdc -read_dir /opt/signoff constraints/func.sdc

# clock cells stay as written
set clock_wrappers {}
foreach name {root_mux div2_mux div4_mux div2_buffer div4_buffer div2_flop div4_flop0 div4_flop1} {
    set cell [get_cells u_clock_reset.u_$name]
    if {[llength $cell] != 1} {
        error "clock wrapper u_clock_reset.u_$name not found"
    }
    lappend clock_wrappers {*}$cell
}
set_dont_touch $clock_wrappers

# clock gates stay as instantiated, one for each bank's enable
set clock_gates [get_cells -hierarchical *_gate]
if {[llength $clock_gates] == 0} {
    error "no clock gate found"
}
puts "clock gates: [llength $clock_gates]"
set_dont_touch $clock_gates

synthesize

write_netlist $out_dir/synth.v
report_cell_usage -flat > $out_dir/synth_cells.rpt
report_results > $out_dir/synth_results.rpt
report_estimate -path_count 4 > $out_dir/synth_estimate.rpt
