source flow/settings.tcl
source flow/common.tcl
source flow/session.tcl

set database $::env(GATING_DATABASE)
set corner $::env(GATING_CORNER)
set parasitics $::env(GATING_SPEF)
set report $::env(GATING_REPORT)

foreach file [list $database $parasitics] {
    if {![file exists $file]} {
        error "no file $file"
    }
}

# the layout as sign-off exports it, with its parasitics of the corner
foreach lib [corner_libraries [dict get {ss slow ff fast} $corner]] {
    read_liberty $lib
}
read_db $database
set_wire_values
read_spef $parasitics
set clock_tree_built 1
read_mode_constraints func
read_spef $parasitics

# enable pins of every clock gate
set enables {}
foreach inst [[top_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend enables [get_pins [get_full_name [get_cells [$inst getName]]]/ENA]
    }
}
if {![llength $enables]} {
    error "no clock gate in $database"
}

# worst setup and hold at the gates' enables, each path in full
set channel [open $report w]
set worst {}
foreach {side name} {max setup min hold} {
    set path_end [lindex [find_timing_paths -to $enables -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    if {$path_end eq ""} {
        error "no $name path reaches a clock gate's enable"
    }
    puts $channel "gating $name $corner [llength $enables] gates worst [format %.1f [get_property $path_end slack]] ps"
    lappend worst $side [get_full_name [get_property $path_end endpoint]]
}
close $channel
foreach {side pin} $worst {
    report_checks -to [get_pins $pin] -path_delay $side -format full_clock_expanded -digits 1 >> $report
}
