source flow/settings.tcl
source flow/common.tcl

load_stage placed
estimate_parasitics -placement

# the unit of an instance: its module path, two levels inside the core
proc unit {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    set parts [split [get_full_name [$pin instance]] .]
    set depth [expr {[lindex $parts 0] eq "u_core" ? 2 : 1}]
    if {[llength $parts] <= $depth} {
        return top
    }
    return [join [lrange $parts 0 [expr {$depth - 1}]] .]
}

# cells between the launching and the capturing register or port
proc logic_depth {path_end} {
    set cells {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
            lappend cells [get_full_name [$pin instance]]
        }
    }
    set cells [lsort -unique $cells]
    set start [get_property $path_end startpoint]
    return [expr {[llength $cells] - ([$start is_top_level_port] ? 0 : 1)}]
}

set summary [open $reports/place_timing.rpt w]
puts $summary [format "%-10s %8s %10s %12s %8s" clock period_ps wns_ps tns_ps failing]
set worst {}
foreach clock {clk_core clk_div2 clk_div4} {
    set ends [find_timing_paths -path_group $clock -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        error "no path is timed on $clock"
    }
    set wns [get_property [lindex $ends 0] slack]
    set tns 0.0
    set failing 0
    foreach path_end $ends {
        set slack [get_property $path_end slack]
        if {$slack < 0} {
            set tns [expr {$tns + $slack}]
            incr failing
        }
    }
    set period_ps [get_property [get_clocks $clock] period]
    puts $summary [format "%-10s %8.0f %10.1f %12.1f %8d" $clock $period_ps $wns $tns $failing]
    foreach path_end [lrange $ends 0 19] {
        lappend worst [list $clock $path_end]
    }
}

puts $summary ""
puts $summary [format "%-10s %8s %6s %-22s %-22s %s" clock slack_ps depth from_unit to_unit "startpoint -> endpoint"]
foreach item $worst {
    lassign $item clock path_end
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    puts $summary [format "%-10s %8.1f %6d %-22s %-22s %s -> %s" $clock [get_property $path_end slack] \
        [logic_depth $path_end] [unit $start] [unit $end] [get_full_name $start] [get_full_name $end]]
}
close $summary

foreach clock {clk_core clk_div2 clk_div4} {
    report_checks -path_group $clock -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $reports/place_paths_$clock.rpt
}
report_tns
report_wns

# placed cells, without taps and end caps, spares also counted apart
set counts {}
foreach inst [[top_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict incr counts macros
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        dict incr counts taps
    } else {
        dict incr counts cells
        if {[string match ${spare_prefix}* [$inst getName]]} {
            dict incr counts spare_cells
        }
    }
}
set summary [open $reports/place_cells.rpt w]
dict for {kind count} $counts {
    puts $summary "$kind $count"
}
close $summary
