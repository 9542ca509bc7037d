source flow/settings.tcl
source flow/common.tcl

set database $::env(CLOCKS_DATABASE)
set corner $::env(CLOCKS_CORNER)
set table $::env(CLOCKS_TABLE)
set core_clock clk_core
set divided_clocks {clk_div2 clk_div4}
set divider_flops {u_clock_reset.u_div2_flop.u_cell u_clock_reset.u_div4_flop0.u_cell u_clock_reset.u_div4_flop1.u_cell}

if {![file exists $database]} {
    error "no database $database"
}

# libraries of the corner, macros in their only view
switch $corner {
    ss {
        set libs $slow_libs
    }
    ff {
        set libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]
    }
    default {
        error "unknown corner $corner"
    }
}
foreach lib [concat $libs $macro_libs] {
    if {![file exists $lib]} {
        error "no library $lib"
    }
    read_liberty $lib
}
read_db $database

# the port budgets take the measured clock arrival once the tree exists
set clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# a routed database is extracted, a placed one estimated
set routed 0
foreach net [[top_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $table.spef
    read_spef $table.spef
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics estimated
}

# clock figures are nominal: the derate for on-chip variation is a timing
# margin, not a property of the tree
unset_timing_derate

proc clock_names {pin} {
    return [lsort [lmap clock [get_property $pin clocks] { get_name $clock }]]
}

proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return $value
}

proc clock_pins_of {inst_name} {
    set found {}
    foreach pin [get_pins -of_objects [get_cells $inst_name]] {
        if {[get_property $pin is_register_clock] || ([get_property $pin is_clock] && [get_property $pin direction] eq "input")} {
            lappend found $pin
        }
    }
    return $found
}

# clock sinks: registers and the clock pins of every macro, without the
# spare flops whose clock pins are still on their cluster's tie cell. A spare
# flop that a change order clocks is counted as a register of its clock.
set sinks [all_registers -clock_pins -edge_triggered]
foreach inst [macros] {
    foreach pin [clock_pins_of [$inst getName]] {
        if {[lsearch -exact [lmap sink $sinks { get_full_name $sink }] [get_full_name $pin]] < 0} {
            lappend sinks $pin
        }
    }
}

proc tied_spare {inst_name pin} {
    if {![regexp "^${::spare_prefix}(\\d+)_" $inst_name -> cluster]} {
        return 0
    }
    set iterm [[[top_block] findInst $inst_name] findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        return 0
    }
    return [expr {[[[$net getFirstOutput] getInst] getName] eq "${::spare_prefix}${cluster}_tie"}]
}

set sinks_of {}
set unclocked {}
set excluded 0
set tied_spares 0
set clocked_spares {}
foreach pin $sinks {
    set clocks [clock_names $pin]
    set inst [get_full_name [get_cells -of_objects $pin]]
    if {[tied_spare $inst $pin]} {
        incr tied_spares
        continue
    }
    if {[string match ${spare_prefix}* $inst]} {
        dict set clocked_spares $inst $pin
    }
    if {[llength $clocks] != 1} {
        lappend unclocked "[get_full_name $pin] ([join $clocks {, }])"
        continue
    }
    if {$clocks eq $core_clock && $inst in $divider_flops} {
        incr excluded
        continue
    }
    dict lappend sinks_of $clocks $pin
}
if {$excluded != [llength $divider_flops]} {
    error "$excluded of [llength $divider_flops] divider flops found on $core_clock"
}

set output [open $table w]
puts $output "# corner $corner, $parasitics parasitics, nominal delays, from $database"
foreach pin $unclocked {
    puts $output "unclocked $pin"
}
puts $output "spares $corner tied $tied_spares"

# insertion delay and skew of each clock
foreach clock [concat $core_clock $divided_clocks] {
    if {![dict exists $sinks_of $clock]} {
        error "no sink of $clock"
    }
    set values [lmap pin [dict get $sinks_of $clock] { arrival $pin }]
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $output [format "clock %s %s %d %.1f %.1f %.1f" $corner $clock [llength $values] [lindex $values 0] $mean [lindex $values end]]
}

# registers at each end of a path between clk_core and a divided clock
proc register_clock_pin {pin} {
    if {[get_property $pin is_port]} {
        return ""
    }
    set clock_pins [clock_pins_of [get_full_name [get_cells -of_objects $pin]]]
    if {[llength $clock_pins] == 0} {
        return ""
    }
    return [lindex $clock_pins 0]
}

proc crossing_registers {from to} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
        -endpoint_path_count 1 -group_path_count 1000000 -unique_paths_to_endpoint]
    set captures {}
    set endpoints {}
    foreach path $paths {
        set pin [register_clock_pin [$path pin]]
        if {$pin ne ""} {
            dict set captures [get_full_name $pin] $pin
            lappend endpoints [$path pin]
        }
    }
    set launches {}
    if {[llength $endpoints]} {
        foreach start [get_fanin -to $endpoints -startpoints_only -flat] {
            set pin [register_clock_pin $start]
            if {$pin ne "" && [clock_names $pin] eq $from
                && [get_full_name [get_cells -of_objects $pin]] ni $::divider_flops} {
                dict set launches [get_full_name $pin] $pin
            }
        }
    }
    return [list $launches $captures]
}

set crossing_spares {}
foreach clock $divided_clocks {
    lassign [crossing_registers $core_clock $clock] core_launch divided_capture
    lassign [crossing_registers $clock $core_clock] divided_launch core_capture
    foreach {role registers} [list launch [dict merge $core_launch $divided_launch] capture [dict merge $divided_capture $core_capture]] {
        dict for {inst pin} $clocked_spares {
            if {[dict exists $registers [get_full_name $pin]]} {
                dict lappend crossing_spares $inst "$role:$clock"
            }
        }
    }
    set core_side [dict merge $core_launch $core_capture]
    set divided_side [dict merge $divided_launch $divided_capture]
    if {[dict size $core_side] == 0 || [dict size $divided_side] == 0} {
        error "no crossing register between $core_clock and $clock"
    }
    foreach {side registers} [list $core_clock $core_side $clock $divided_side] {
        set values [lsort -real [lmap pin [dict values $registers] { arrival $pin }]]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts $output [format "crossing %s %s %s %d %.1f %.1f %.1f" $corner $clock $side [llength $values] [lindex $values 0] $mean [lindex $values end]]
    }
}

# spare flops counted as registers, with their crossings
dict for {inst pin} $clocked_spares {
    set crossings [expr {[dict exists $crossing_spares $inst] ? [join [dict get $crossing_spares $inst] ,] : "none"}]
    set clocks [expr {[llength [clock_names $pin]] ? [join [clock_names $pin] ,] : "none"}]
    puts $output [format "spare %s %s %s %s" $corner $inst $clocks $crossings]
}
close $output
puts "clocks: $corner corner measured from $database into $table"
