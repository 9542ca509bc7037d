source flow/settings.tcl
source flow/common.tcl
source flow/session.tcl

set database $::env(PORTS_DATABASE)
set corner $::env(PORTS_CORNER)
set mode $::env(PORTS_MODE)
set table $::env(PORTS_TABLE)

if {![file exists $database]} {
    error "no database $database"
}

foreach lib [corner_libraries $corner] {
    read_liberty $lib
}
read_db $database
set_wire_values
set clock_tree_built 1
wire_parasitics extracted
# another mode file, for a layout timed against the budgets it was built to
if {[info exists ::env(PORTS_SDC)] && $::env(PORTS_SDC) ne ""} {
    read_mode_constraints $mode $::env(PORTS_SDC)
} else {
    read_mode_constraints $mode
}
wire_parasitics extracted

# port groups as the interfaces are budgeted
set groups {
    ha {ha_*}
    ccix {ccix*}
    axi {axi_*}
    ras {ras_*}
    rst {rst_*}
    phase {div2_phase div4_phase}
    scan {scan_*}
}

proc worst {direction side patterns} {
    set ports [get_ports -quiet -filter "direction == $direction" $patterns]
    if {![llength $ports]} {
        return ""
    }
    if {$direction eq "input"} {
        set ends [find_timing_paths -from $ports -path_delay $side -group_path_count 1 -sort_by_slack]
    } else {
        set ends [find_timing_paths -to $ports -path_delay $side -group_path_count 1 -sort_by_slack]
    }
    if {![llength $ends]} {
        return "untimed"
    }
    set path_end [lindex $ends 0]
    return [list [get_property $path_end slack] [get_name [get_property $path_end endpoint_clock]]]
}

set channel [open $table w]
puts $channel [format "%-10s %-6s %-6s %-10s %10s %10s" group mode corner clock setup_ps hold_ps]
foreach {group patterns} $groups {
    foreach direction {input output} {
        set setup [worst $direction max $patterns]
        set hold [worst $direction min $patterns]
        if {$setup eq "" && $hold eq ""} {
            continue
        }
        if {$setup eq "untimed" || $hold eq "untimed"} {
            puts $channel [format "%-10s %-6s %-6s %-10s %10s %10s" $group.[string range $direction 0 2] $mode $corner - untimed untimed]
            continue
        }
        puts $channel [format "%-10s %-6s %-6s %-10s %10.1f %10.1f" $group.[string range $direction 0 2] $mode $corner \
            [lindex $setup 1] [lindex $setup 0] [lindex $hold 0]]
    }
}
close $channel
puts [exec cat $table]
