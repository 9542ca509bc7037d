# worst path of a port: slack, launch and capture clocks, and the time from
# the launch edge to the capture edge, or nothing for an untimed port
# A search frees the paths of the one before, so each is read at once.
proc worst_path {search port side} {
    set path_end [lindex [find_timing_paths $search $port -path_delay $side] 0]
    if {$path_end eq ""} {
        return ""
    }
    set found [list [format %.1f [get_property $path_end slack]] \
        [get_name [get_property $path_end startpoint_clock]] [get_name [get_property $path_end endpoint_clock]]]
    with_output_to_variable text [list report_checks $search $port -path_delay $side -format full -digits 3]
    set edges [regexp -all -inline {(-?[0-9.]+)\s+clock \S+ \((?:rise|fall) edge\)} $text]
    if {[llength $edges] != 4} {
        error "no launch and capture edge in the path of [get_full_name $port]"
    }
    lappend found [format %.0f [expr {[lindex $edges 3] - [lindex $edges 1]}]]
    return $found
}

# worst setup and hold of every port but the clock inputs, a row each
# arcs counts the timing arcs of the instance pin on the port, or is - where
# the port has no instance of that name
proc write_port_table {file corner {instance ""}} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set channel [open $file w]
    puts $channel [join {port direction corner arcs setup_ps hold_ps launch capture setup_relation_ps hold_relation_ps} \t]
    foreach port [lsort [lmap port [get_ports *] { get_name $port }]] {
        if {$port in $clock_ports} {
            continue
        }
        set direction [get_property [get_ports $port] direction]
        if {$direction ni {input output}} {
            continue
        }
        set arcs -
        if {$instance ne ""} {
            set arcs 0
            foreach edge [get_timing_edges -to [get_pins $instance/$port]] {
                if {![[$edge from_pin] is_top_level_port]} {
                    incr arcs
                }
            }
        }
        set search [expr {$direction eq "input" ? "-from" : "-to"}]
        set setup [worst_path $search [get_ports $port] max]
        set hold [worst_path $search [get_ports $port] min]
        set row [list $port $direction $corner $arcs]
        if {$setup eq "" || $hold eq ""} {
            lappend row untimed untimed - - - -
        } else {
            lassign $setup setup_slack launch capture setup_relation
            lassign $hold hold_slack - - hold_relation
            lappend row $setup_slack $hold_slack $launch $capture $setup_relation $hold_relation
        }
        puts $channel [join $row \t]
    }
    return $channel
}
