# nearest point to x y, in microns, that lies in the core and clear of every
# macro and its halo, with a micron to spare
proc free_point {x y} {
    set core [[top_block] getCoreArea]
    set margin [expr {$::macro_halo + 1.0}]
    set boxes [lmap inst [macros] {
        set box [$inst getBBox]
        list [expr {[microns [$box xMin]] - $margin}] [expr {[microns [$box yMin]] - $margin}] \
             [expr {[microns [$box xMax]] + $margin}] [expr {[microns [$box yMax]] + $margin}]
    }]
    set best {}
    set best_distance Inf
    for {set dx -40.0} {$dx <= 40.0} {set dx [expr {$dx + 0.25}]} {
        for {set dy -40.0} {$dy <= 40.0} {set dy [expr {$dy + 0.25}]} {
            set distance [expr {abs($dx) + abs($dy)}]
            if {$distance >= $best_distance} {
                continue
            }
            set px [expr {$x + $dx}]
            set py [expr {$y + $dy}]
            if {$px < [microns [$core xMin]] + 1 || $px > [microns [$core xMax]] - 1 ||
                $py < [microns [$core yMin]] + 1 || $py > [microns [$core yMax]] - 1} {
                continue
            }
            set clear 1
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {$px > $x0 && $px < $x1 && $py > $y0 && $py < $y1} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                set best [list $px $py]
                set best_distance $distance
            }
        }
    }
    if {$best eq {}} {
        error "no free point within 40 um of $x $y"
    }
    return $best
}

# nets of a tree below its root net that drive register clock pins
proc leaf_nets {root} {
    set leaves {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential]} {
                set leaf 1
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
        if {$leaf} {
            lappend leaves $net
        }
    }
    return $leaves
}

# leaf net whose driver lies nearest to a pin
proc nearest_leaf {root iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    set best ""
    set best_distance Inf
    foreach net [leaf_nets $root] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [[$driver getInst] getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "the tree of [$root getName] has no leaf"
    }
    return $best
}

# clock arrival at a register clock pin, midway between early and late, from
# the rising edge of its clock, or nothing where that clock does not reach it
proc clock_arrival {pin clock} {
    with_output_to_variable text {report_arrival $pin}
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    return [expr {($early + $late) / 2}]
}

# clock arrival at each rising-edge register of a clock, without macros and
# the divider flops
proc sink_arrivals {clock} {
    set arrivals {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set name [get_full_name [$pin instance]]
        if {[[[[top_block] findInst $name] getMaster] isBlock]} {
            continue
        }
        set divider 0
        foreach pattern $::plain_flops {
            if {[string match $pattern $name]} {
                set divider 1
            }
        }
        if {$divider} {
            continue
        }
        set arrival [clock_arrival $pin $clock]
        if {$arrival ne ""} {
            dict set arrivals [get_full_name $pin] $arrival
        }
    }
    return $arrivals
}

# registers that launch or capture a path between two clocks, each with its clock
proc crossing_pins {from to} {
    set pins {}
    foreach side {max min} {
        foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
                -group_path_count 1000000 -endpoint_path_count 20 -unique_paths_to_endpoint] {
            foreach {point clock} [list [get_property $path_end startpoint] $from [get_property $path_end endpoint] $to] {
                if {[$point is_top_level_port]} {
                    continue
                }
                set clock_pin [get_pins -quiet [get_full_name [$point instance]]/CLK]
                if {[llength $clock_pin]} {
                    dict set pins [get_full_name $clock_pin] [list $clock_pin $clock]
                }
            }
        }
    }
    return [dict values $pins]
}

proc mean_arrival {clock} {
    lassign [statistics [dict values [sink_arrivals $clock]]] low mean high
    return $mean
}

proc statistics {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

# insertion delay and skew of each clock, and skew between clk_core and each
# divided clock at the registers of their crossings
proc clock_report {file} {
    set summary [open $file w]
    puts $summary [format "%-10s %8s %10s %10s %10s %10s" clock sinks min_ps mean_ps max_ps spread_ps]
    set means {}
    foreach clock {clk_core clk_div2 clk_div4} {
        set arrivals [dict values [sink_arrivals $clock]]
        if {![llength $arrivals]} {
            error "$clock reaches no register"
        }
        lassign [statistics $arrivals] low mean high
        dict set means $clock $mean
        puts $summary [format "%-10s %8d %10.1f %10.1f %10.1f %10.1f" $clock [llength $arrivals] $low $mean $high [expr {$high - $low}]]
    }
    foreach inst [macros] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {clk wclk rclk}} {
                set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
                puts $summary [format "%-40s %10.1f" [get_full_name $pin] [clock_arrival $pin clk_core]]
            }
        }
    }
    foreach clock {clk_core clk_div2 clk_div4} {
        with_output_to_variable text {report_clock_skew -clock [get_clocks $clock] -digits 1}
        puts $summary [string trim $text]
    }

    puts $summary ""
    puts $summary [format "%-20s %10s %10s %10s %10s %12s" crossing core_min core_max divided_min divided_max skew_ps]
    foreach divided {clk_div2 clk_div4} {
        set core_times {}
        set divided_times {}
        foreach item [concat [crossing_pins clk_core $divided] [crossing_pins $divided clk_core]] {
            lassign $item pin clock
            set arrival [clock_arrival $pin $clock]
            if {$arrival eq ""} {
                error "no arrival of $clock at [get_full_name $pin]"
            }
            if {$clock eq "clk_core"} {
                lappend core_times $arrival
            } else {
                lappend divided_times $arrival
            }
        }
        if {![llength $core_times] || ![llength $divided_times]} {
            error "no crossing between clk_core and $divided"
        }
        lassign [statistics $core_times] core_low core_mean core_high
        lassign [statistics $divided_times] divided_low divided_mean divided_high
        set skew [expr {max($divided_high - $core_low, $core_high - $divided_low)}]
        puts $summary [format "%-20s %10.1f %10.1f %10.1f %10.1f %12.1f" "clk_core $divided" $core_low $core_high $divided_low $divided_high $skew]
        puts $summary [format "%-20s mean of clk_core %.1f, of %s %.1f, at %d and %d registers" "" $core_mean $divided $divided_mean [llength $core_times] [llength $divided_times]]
    }
    close $summary
    puts [exec cat $file]
}
