source flow/settings.tcl
source flow/common.tcl
source flow/session.tcl

set database $::env(FLAT_DATABASE)
set corner $::env(FLAT_CORNER)
set parasitics $::env(FLAT_SPEF)
set table $::env(FLAT_TABLE)

foreach file [list $database $parasitics] {
    if {![file exists $file]} {
        error "no file $file"
    }
}

# the layout as sign-off exports it, with its parasitics of the corner, so
# that the figures are sign-off's
foreach lib [corner_libraries [dict get {ss slow ff fast} $corner]] {
    read_liberty $lib
}
read_db $database
set_wire_values
read_spef $parasitics
set clock_tree_built 1
read_mode_constraints func
read_spef $parasitics

# worst setup and hold of each port group and direction
# The whole design is timed first, because a search from the ports alone had
# not ended after six minutes. One search then serves a whole group, since
# one from a single port takes up to a second on the flat layout.
report_worst_slack -max
set groups {
    ha {ha_*}
    ccix0 {ccix0_*}
    ccix1 {ccix1_*}
    ccix2 {ccix2_*}
    ccix3 {ccix3_*}
    axi {axi_*}
    ras {ras_*}
    rst {rst_*}
    phase {div2_phase div4_phase}
}

proc worst_slack {search ports side} {
    set path_end [lindex [find_timing_paths $search $ports -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    if {$path_end eq ""} {
        return untimed
    }
    return [format %.1f [get_property $path_end slack]]
}

set channel [open $table w]
puts $channel [join {group direction corner setup_ps hold_ps} \t]
foreach {group patterns} $groups {
    foreach direction {input output} search {-from -to} {
        set ports [get_ports -quiet -filter "direction == $direction" $patterns]
        if {![llength $ports]} {
            continue
        }
        puts $channel [join [list $group $direction $corner [worst_slack $search $ports max] [worst_slack $search $ports min]] \t]
    }
}
close $channel
puts [exec cat $table]
