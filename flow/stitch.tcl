source flow/settings.tcl
source flow/common.tcl

load_stage global

set clock_sources {
    u_clock_reset.u_root_mux.u_cell clk_core
    u_clock_reset.u_div2_buffer.u_cell clk_div2
    u_clock_reset.u_div4_buffer.u_cell clk_div4
}

# the clock of a flop, traced back through any buffers and clock gates on its
# clock net
proc clock_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set level 0} {$level < 8} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set source [[$driver getInst] getName]
        if {[dict exists $::clock_sources $source]} {
            return [dict get $::clock_sources $source]
        }
        if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
            set net [[[$driver getInst] findITerm CLK] getNet]
            continue
        }
        set inputs [lmap iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} { set iterm } else { continue }
        }]
        if {[llength $inputs] != 1} {
            break
        }
        set net [[lindex $inputs 0] getNet]
    }
    error "no functional clock reaches [$inst getName]"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops by domain
set domains {}
foreach inst [[top_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        dict lappend domains [clock_domain $inst] [list $inst {*}[centre $inst]]
    }
}

# chains per domain, at least one each, the rest by flop count
set total 0
dict for {domain flops} $domains {
    incr total [llength $flops]
}
set chains_of {}
set remaining $scan_chains
dict for {domain flops} $domains {
    dict set chains_of $domain 1
    incr remaining -1
}
while {$remaining > 0} {
    set best ""
    set best_load 0
    dict for {domain flops} $domains {
        set load [expr {double([llength $flops]) / [dict get $chains_of $domain]}]
        if {$load > $best_load} {
            set best $domain
            set best_load $load
        }
    }
    dict incr chains_of $best
    incr remaining -1
}

# order by location: each domain is cut into stripes by x, and each stripe
# is walked north along its west half and back south along its east half, so
# that both ends of a chain lie near the south edge where the scan pins are
set band [dbu [expr {8 * $row_height}]]
proc walk {flops north} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set row [expr {$y / $::band}]
        set along [expr {($row % 2) == ($north ? 0 : 1) ? $x : -$x}]
        lappend keyed [list [expr {$north ? $row : -$row}] $along $flop]
    }
    return [lmap item [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] { lindex $item 2 }]
}

set chains {}
dict for {domain flops} $domains {
    set flops [lsort -index 1 -integer $flops]
    set count [dict get $chains_of $domain]
    set size [expr {double([llength $flops]) / $count}]
    for {set stripe 0} {$stripe < $count} {incr stripe} {
        set part [lrange $flops [expr {round($stripe * $size)}] [expr {round(($stripe + 1) * $size) - 1}]]
        set half [expr {[llength $part] / 2}]
        set order [concat [walk [lrange $part 0 [expr {$half - 1}]] 1] [walk [lrange $part $half end] 0]]
        set order [lmap flop $order { lindex $flop 0 }]

        # no chain ends on a register of the clock and reset unit
        for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
            set excluded 0
            foreach pattern $chain_end_excluded {
                if {[string match $pattern [[lindex $order $last] getName]]} {
                    set excluded 1
                }
            }
            if {!$excluded} {
                break
            }
        }
        if {$last < 0} {
            error "a chain of $domain holds only registers that may not end it"
        }
        set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
        lappend chains [list [lindex [centre [lindex $order 0]] 0] $domain $order]
    }
}

# chains west to east take scan ports 0 to 7
set chains [lsort -index 0 -integer $chains]
if {[llength $chains] != $scan_chains} {
    error "[llength $chains] chains built, expected $scan_chains"
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [top_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

set summary [open $reports/scan_chains.rpt w]
set index 0
foreach chain $chains {
    lassign $chain x domain order

    # scan input
    set input [[top_block] findBTerm "scan_in\[$index\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [top_block] "scan_in\[$index\]"]
        $input connect $net
    }
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }

    # scan output: the port leaves its tie cell for the last flop of the chain
    set output [[top_block] findBTerm "scan_out\[$index\]"]
    set old [$output getNet]
    if {$old ne "NULL"} {
        $output disconnect
        foreach iterm [$old getITerms] {
            set tie [$iterm getInst]
            if {![string match TIE* [[$tie getMaster] getName]]} {
                error "scan_out\[$index\] is driven by [$tie getName], not by a tie cell"
            }
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $old
    }
    $output connect $net

    puts $summary "chain $index $domain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
    incr index
}
close $summary

set stitched [tcl::mathop::+ {*}[lmap chain $chains { llength [lindex $chain 2] }]]
if {$stitched != $total} {
    error "$stitched of $total scan flops stitched"
}
puts "scan: $total flops in $scan_chains chains, [join [lmap {domain count} $chains_of { list $domain $count }] {, }]"

check_constrained

save_stage stitched
