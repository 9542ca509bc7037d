# hold slack kept in hand at every repair
# the block's hold reads 4 to 6 ps worse when it is timed flat inside the chip
set hold_margin 10

# options of setup and hold repair that the layout tool has beyond OpenROAD's, from
# tools/tools.mk
proc setup_options {} {
    if {[info exists ::env(SETUP_REPAIR_OPTIONS)]} {
        return $::env(SETUP_REPAIR_OPTIONS)
    }
    return {}
}

proc hold_options {} {
    if {[info exists ::env(HOLD_REPAIR_OPTIONS)]} {
        return $::env(HOLD_REPAIR_OPTIONS)
    }
    return {}
}

# libraries of one corner, macros last because the first file sets the units
# the macros have a typical view only, which serves every corner
proc corner_libraries {corner} {
    set tag [dict get {slow _SS_ typical _TT_ fast _FF_} $corner]
    set libs [lmap lib $::slow_libs { string map [list _SS_ $tag] $lib }]
    return [concat $libs $::macro_libs]
}

# constraints of one mode, with the same search for names that match nothing
# as the earlier stages
proc read_mode_constraints {mode {file ""}} {
    if {$file eq ""} {
        set file constraints/$mode.sdc
    }
    set_dont_use $::dont_use_cells
    set log $::reports/constraints_$mode.log
    log_begin $log
    read_sdc $file
    log_end
    set channel [open $log]
    set missing [lsearch -all -inline [split [read $channel] \n] "*not found*"]
    close $channel
    if {[llength $missing]} {
        error "constraints name missing objects: [join $missing {; }]"
    }
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

proc set_wire_values {} {
    source $::platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    # the platform prices clock wires at 51 ohm/um, but the tree runs on M5 at 19
    set_wire_rc -clock -layer M5
}

# one corner and one mode a session, as sign-off times them
# With both corners loaded, a divided clock takes the slow latency up to its
# divider at the fast corner too, and hold repair then pads crossings that
# sign-off finds clean. The port budgets also count from the mean clock
# arrival of a single corner.
proc load_session {stage corner mode parasitics {constraints ""}} {
    foreach lib [corner_libraries $corner] {
        read_liberty $lib
    }
    read_db $::build/$stage.odb
    set_wire_values
    set_routing_layers -signal $::signal_layers -clock $::clock_layers

    # the mean clock arrival that the port budgets count from is read when the
    # constraints are, so the wires are estimated or extracted first
    wire_parasitics $parasitics
    read_mode_constraints $mode $constraints
    wire_parasitics $parasitics
}

# parasitics from placement or global routes, or extracted from the routed wires
proc wire_parasitics {kind} {
    if {$kind eq "extracted"} {
        extract_parasitics -for_timing -ext_model_file $::platform_dir/rcx_patterns.rules
    } else {
        estimate_parasitics -$kind
    }
}

# worst setup and hold slack and total negative slack of each clock
proc timing_summary {file} {
    set summary [open $file w]
    puts $summary [format "%-10s %-6s %10s %12s %8s" clock check wns_ps tns_ps failing]
    foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
        foreach {check side} {setup max hold min} {
            set ends [find_timing_paths -to [get_clocks $clock] -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
            if {![llength $ends]} {
                continue
            }
            set tns 0.0
            set failing 0
            foreach path_end $ends {
                set slack [get_property $path_end slack]
                if {$slack < 0} {
                    set tns [expr {$tns + $slack}]
                    incr failing
                }
            }
            puts $summary [format "%-10s %-6s %10.1f %12.1f %8d" $clock $check [get_property [lindex $ends 0] slack] $tns $failing]
        }
    }
    close $summary
    puts [exec cat $file]
}

# placed cells without taps, fill and macros, spares among them, and their area
proc cell_summary {file} {
    set cells 0
    set spares 0
    set area 0.0
    set flavours {}
    foreach inst [[top_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            continue
        }
        incr cells
        if {[string match ${::spare_prefix}* [$inst getName]]} {
            incr spares
        }
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
            dict incr flavours $flavour
        }
    }
    set core [[top_block] getCoreArea]
    set summary [open $file w]
    puts $summary "cells $cells"
    puts $summary "spare_cells $spares"
    puts $summary "cell_area_um2 [format %.1f $area]"
    puts $summary "utilization_pct [format %.1f [expr {100.0 * ($area + [macro_area]) / ([microns [$core dx]] * [microns [$core dy]])}]]"
    dict for {flavour count} $flavours {
        puts $summary "cells_$flavour $count"
    }
    close $summary
    puts [exec cat $file]
}

proc macro_area {} {
    set area 0.0
    foreach inst [macros] {
        set box [$inst getBBox]
        set area [expr {$area + [microns [$box dx]] * [microns [$box dy]]}]
    }
    return $area
}

# global_route itself stops where a gcell edge has more wires than tracks,
# unless it is allowed congestion, which no stage of this flow allows. The
# congestion report also lists the edges that take more than the capacity
# left after the layer's reserve, for the run records.
proc report_congestion {file} {
    set edges 0
    if {[file exists $file]} {
        set channel [open $file]
        set edges [regexp -all -line {^violation type:} [read $channel]]
        close $channel
    }
    puts "global routing: $edges gcell edges over the reserved capacity, no edge short of tracks"
    set summary [open [file rootname $file].sum w]
    puts $summary "edges_over_reserve $edges"
    close $summary
}

# global route
# M8 and M9 carry the supply alone, so routing ends at M7. Every wire from
# the west pins to the tracker and the ports crosses the macro cluster
# horizontally. M6 is the only horizontal layer over the macros, where no pin
# needs access, so it keeps a tenth of its tracks in reserve, not the quarter
# of the other layers. With a quarter on M6 too, 79 gcell edges in the band
# between the macros and the port units took more than the reserved capacity.
proc route_globally {} {
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    set_global_routing_layer_adjustment M2-M7 0.25
    set_global_routing_layer_adjustment M6 0.1
    set report $::reports/congestion.rpt
    file delete $report
    global_route -congestion_report_file $report -verbose
    report_congestion $report
}

# the router lists each marker that it leaves in its report
proc check_violations {file} {
    if {![file exists $file]} {
        error "the router wrote no report of its violations"
    }
    set channel [open $file]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    set summary [open [file rootname $file].sum w]
    puts $summary "router_violations $markers"
    close $summary
    if {$markers} {
        error "detailed routing leaves $markers violations, see $file"
    }
    puts "detailed routing: no violation"
}

# slew, load and fanout repair
# scan_en and scan_mode are constant in both modes, and the repair leaves the
# nets behind a constant alone, even with -case_ports, which reaches only the
# port's own net. Sign-off still holds every pin of their buffer trees to the
# slew limit, so the case analysis is lifted while the repair runs. A tenth
# of each limit is kept in hand, because the extraction of the routed wires
# read the scan_en tree 5 to 10% slower than the estimate of the same wires.
proc repair_electrical {mode} {
    set value [dict get {func 0 shift 1} $mode]
    set static [get_ports {scan_en scan_mode}]
    unset_case_analysis $static
    repair_design -slew_margin 10
    set_case_analysis $value $static
}

# every pin of every net with the place of its cell, to find the nets that a
# change order or a repair on the routed layout touched
proc net_pins {} {
    set pins {}
    foreach net [[top_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
        }
        foreach bterm [$net getBTerms] {
            lappend terms [list [$bterm getName]]
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}
