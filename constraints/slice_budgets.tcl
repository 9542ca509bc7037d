# the slice's functional constraints, read at a top that holds only its
# timing model
# The file runs in an interpreter of its own, so that the top takes the
# periods, uncertainties, drive, load and port budgets from it without a copy.
# Its clocks, uncertainties and design-wide cell derates are recorded, and
# its port constraints are kept for the top to apply. The commands on inner
# pins are left out, because the model holds their effect. Each port budget counts from
# the slice's mean clock arrival at its registers, which the top cannot
# measure on the model, so the budgets take the figures of the views.
# Files outside the repository are the sign-off helper, whose two procedures
# are stood in for here.
proc read_slice_budgets {sdc means} {
    set slice [interp create]
    foreach command {get_ports all_inputs all_outputs} {
        interp alias $slice $command {} $command
    }
    $slice eval [list array set slice_mean $means]
    $slice eval {
        set clock_tree_built 1
        set recorded {clocks {} uncertainty {} derate {} ports {} exceptions {}}

        rename source source_file
        proc source {file} {
            if {[file pathtype $file] ne "absolute"} {
                uplevel #0 [list source_file $file]
            }
        }
        proc at_mean_arrival {clock} {
            return [list -clock $clock]
        }
        proc mean_clock_arrival {clock {corner ""}} {
            if {![info exists ::slice_mean($clock)]} {
                error "no mean clock arrival of $clock in the views"
            }
            return $::slice_mean($clock)
        }

        proc get_clocks {name} {
            return $name
        }
        foreach command {get_pins get_cells get_nets} {
            proc $command {args} {
                return [lindex $args end]
            }
        }
        proc get_lib_cells {name} {
            return $name
        }
        proc option {arguments name} {
            set at [lsearch -exact $arguments $name]
            if {$at < 0} {
                return ""
            }
            return [lindex $arguments [expr {$at + 1}]]
        }
        proc create_clock {args} {
            dict set ::recorded clocks [option $args -name] [option $args -period]
        }
        proc create_generated_clock {args} {
            set master [dict get $::recorded clocks [option $args -master_clock]]
            dict set ::recorded clocks [option $args -name] [expr {$master * [option $args -divide_by]}]
        }
        proc set_clock_uncertainty {args} {
            foreach side {-setup -hold} {
                if {$side in $args} {
                    dict set ::recorded uncertainty [lindex $args end] $side [lindex $args end-1]
                }
            }
        }
        foreach command {set_case_analysis set_driving_cell set_load set_input_transition set_input_delay set_output_delay} {
            proc $command {args} "dict lappend ::recorded ports \[list $command {*}\$args\]"
        }
        foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing set_clock_groups} {
            proc $command {args} "dict lappend ::recorded exceptions \[list $command {*}\$args\]"
        }
        # derates of the whole design, which the neighbours' trees share
        proc set_timing_derate {args} {
            if {"-cell_delay" in $args && [llength $args] == 3} {
                dict set ::recorded derate [lindex $args 0] [lindex $args 1]
            }
        }
    }
    $slice eval [list source_file $sdc]
    set recorded [$slice eval {set recorded}]
    interp delete $slice
    return $recorded
}
