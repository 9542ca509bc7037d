# the build folder of the release, or of a change order's layout for its views
set build build/flow
if {[info exists ::env(LAYOUT_BUILD)]} {
    set build $::env(LAYOUT_BUILD)
}
set reports $build/reports
file mkdir $reports

proc read_libraries {} {
    foreach lib [concat $::slow_libs $::macro_libs] {
        read_liberty $lib
    }
}

proc read_kit_lefs {} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] {
        read_lef $lef
    }
}

proc load_stage {stage} {
    read_libraries
    read_db $::build/$stage.odb
    read_constraints
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc save_stage {stage} {
    write_db $::build/$stage.odb
}

# the timer only warns of a constraint that names nothing, so its messages
# on the constraint file are searched for one
proc read_constraints {} {
    set_dont_use $::dont_use_cells
    set log $::reports/constraints.log
    log_begin $log
    read_sdc constraints/func.sdc
    log_end
    set channel [open $log]
    set missing [lsearch -all -inline [split [read $channel] \n] "*not found*"]
    close $channel
    if {[llength $missing]} {
        error "constraints name missing objects: [join $missing {; }]"
    }

    # wire values of the kit, with the two power layers that it leaves without resistance
    source $::platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

proc top_block {} {
    return [ord::get_db_block]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[top_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[top_block] getDbUnitsPerMicron])}]
}

proc macros {} {
    set found {}
    foreach inst [[top_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

# a macro must lie in the core, fixed, with its halo clear of every other macro
proc check_macros {} {
    set core [[top_block] getCoreArea]
    set halo [dbu $::macro_halo]
    set boxes {}
    foreach inst [macros] {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macro $name is not fixed: [$inst getPlacementStatus]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        foreach {other x0 y0 x1 y1} $boxes {
            if {[$box xMin] < $x1 + $halo && [$box xMax] + $halo > $x0 &&
                [$box yMin] < $y1 + $halo && [$box yMax] + $halo > $y0} {
                error "macro $name overlaps the halo of $other"
            }
        }
        lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    puts "macros: [llength [macros]] fixed in the core, halos clear"
}

# every supply pin on its net
proc check_supplies {} {
    set open 0
    foreach inst [[top_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $expected} {
                incr open
                if {$open <= 10} {
                    puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    if {$open} {
        error "$open supply pins are not on their nets"
    }
    puts "supplies: every supply pin connected"
}

# endpoints without a constraint, checked after scan is stitched
# Spare flops have their clock pins tied low, so the timer lists them as
# unclocked. Only those lines are dropped, with the heading of a list that
# holds nothing else.
proc check_constrained {} {
    set report $::reports/check_setup.rpt
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -generated_clocks > $report
    set channel [open $report]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    set kept {}
    set heading ""
    foreach line $lines {
        if {![string match " *" $line]} {
            if {$heading ne "" && ![string match "*unclocked*" $heading]} {
                lappend kept $heading
            }
            set heading $line
        } elseif {[string match "*unclocked*" $heading] && [string match "  ${::spare_prefix}*/CLK" $line]} {
            continue
        } else {
            if {$heading ne ""} {
                lappend kept $heading
                set heading ""
            }
            lappend kept $line
        }
    }
    if {$heading ne "" && ![string match "*unclocked*" $heading]} {
        lappend kept $heading
    }
    set text [join $kept \n]
    if {$text ne ""} {
        puts $text
        error "constraints leave gaps, see $report"
    }
    puts "constraints: every endpoint constrained"
}

# the scan twin of a functional flop, or nothing for a cell that stays as it is
proc scan_twin {inst} {
    foreach pattern $::plain_flops {
        if {[string match $pattern [$inst getName]]} {
            return ""
        }
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> kind flavour]} {
        return ""
    }
    if {![dict exists $::scan_twin $kind]} {
        return ""
    }
    return [dict get $::scan_twin $kind]$flavour
}

proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}
