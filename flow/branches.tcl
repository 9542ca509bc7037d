# clock input of a clock buffer or gate
proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
            return $iterm
        }
    }
    error "[$inst getName] has no clock input"
}

# branches of a tree: the cells on the nets a given number of buffers below
# its root buffer
proc tree_branches {root_buffer depth} {
    set nets [list [[$root_buffer findITerm Y] getNet]]
    for {set level 1} {$level <= $depth} {incr level} {
        set below {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set master [[$iterm getInst] getMaster]
                if {[$master isBlock] || [$master isSequential]} {
                    continue
                }
                set output [[$iterm getInst] findITerm Y]
                if {$output eq "NULL"} {
                    set output [[$iterm getInst] findITerm GCLK]
                }
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend below [$output getNet]
                }
            }
        }
        if {$level < $depth} {
            set nets $below
        }
    }
    set branches {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend branches [$iterm getInst]
            }
        }
    }
    return [list $nets $branches]
}

# mean clock arrival of the registers below each branch
proc branch_means {clock branch_nets} {
    set branch_of {}
    set sums {}
    foreach {pin arrival} [sink_arrivals $clock] {
        set inst [[top_block] findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        set path {}
        set net [[$inst findITerm CLK] getNet]
        while {1} {
            set driver [[$net getFirstOutput] getInst]
            lappend path $driver
            set net [[clock_input $driver] getNet]
            if {[dict exists $branch_of [$driver getName]]} {
                set branch [dict get $branch_of [$driver getName]]
                break
            }
            if {$net in $branch_nets} {
                set branch [$driver getName]
                break
            }
        }
        foreach cell $path {
            dict set branch_of [$cell getName] $branch
        }
        dict lappend sums $branch $arrival
    }
    set means {}
    dict for {branch arrivals} $sums {
        dict set means $branch [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [llength $arrivals]]
    }
    return $means
}

# branch means of the tree whose root buffer matches a pattern
proc root_branch_means {clock root_pattern depth} {
    set roots [lsearch -all -inline [lmap inst [[top_block] getInsts] { $inst getName }] $root_pattern]
    if {[llength $roots] != 1} {
        error "expected one root buffer $root_pattern, found [llength $roots]"
    }
    lassign [tree_branches [[top_block] findInst [lindex $roots 0]] $depth] branch_nets branches
    return [branch_means $clock $branch_nets]
}

proc report_branches {clock root_pattern depth} {
    dict for {branch entry} [root_branch_means $clock $root_pattern $depth] {
        puts [format "clock branch %s: %d registers at %.1f ps" $branch [lindex $entry 1] [lindex $entry 0]]
    }
}

# pad buffers at the inputs of the branches whose registers arrive early
# against the latest branch, as many as bring each nearest to it
# Returns the number of pads added.
proc pad_early_branches {clock root_pattern depth pad_cell pad_delay} {
    set means [root_branch_means $clock $root_pattern $depth]
    set latest [tcl::mathfunc::max {*}[lmap entry [dict values $means] { lindex $entry 0 }]]
    set pads {}
    dict for {branch entry} $means {
        lassign $entry mean sinks
        set needed [expr {int(round(($latest - $mean) / $pad_delay))}]
        puts [format "clock branch %s: %d registers at %.1f ps, latest branch %.1f ps, %d pads" $branch $sinks $mean $latest $needed]
        set inst [[top_block] findInst $branch]
        lassign [$inst getLocation] x y
        for {set pad 0} {$pad < $needed} {incr pad} {
            set iterm [clock_input $inst]
            set load [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            set buffer [insert_buffer -buffer_cell $pad_cell -load_pins $load \
                -location [list [microns $x] [microns $y]] -buffer_name clock_branch_pad -net_name clock_branch_pad]
            lappend pads $buffer
            set inst [[top_block] findInst [get_full_name $buffer]]
        }
    }
    foreach buffer $pads {
        set_dont_touch $buffer
    }
    return [llength $pads]
}
