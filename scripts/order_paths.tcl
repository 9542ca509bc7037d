source flow/settings.tcl
source flow/common.tcl
source flow/session.tcl

set database $::env(ORDER_DATABASE)
set corner $::env(ORDER_CORNER)
set parasitics $::env(ORDER_SPEF)
set spares $::env(ORDER_SPARES)
set report $::env(ORDER_REPORT)

foreach file [list $database $parasitics $spares] {
    if {![file exists $file]} {
        error "no file $file"
    }
}

# the layout as sign-off exports it, with its parasitics of the corner
foreach lib [corner_libraries [dict get {ss slow tt typical ff fast} $corner]] {
    read_liberty $lib
}
read_db $database
set_wire_values
read_spef $parasitics
set clock_tree_built 1
read_mode_constraints func
read_spef $parasitics

# worst setup and hold slack through the output of every spare that the
# order used, and at the data pin of its flop
set channel [open $spares]
set lines [lsearch -all -inline -not [split [read $channel] \n] {}]
close $channel
if {![llength $lines]} {
    error "$spares lists no spare"
}
set table [open $report w]
foreach line $lines {
    lassign $line name master role
    set pins {}
    foreach term [lrange $line 3 end] {
        set pin [lindex [split $term =] 0]
        if {$pin in {Y QN} || ($pin eq "D" && [string match DFF* $master])} {
            lappend pins $pin
        }
    }
    foreach pin $pins {
        set row "$corner $role $name/$pin"
        foreach side {max min} {
            set slack [get_property [get_pins $name/$pin] slack_$side]
            if {![string is double -strict $slack]} {
                error "$name/$pin has no timed $side path"
            }
            append row [format " %s %.1f" [dict get {max setup min hold} $side] $slack]
        }
        puts $table $row
    }
}

# a crossing into the order's flops, from the register that ORDER_CROSSING
# names
if {[info exists ::env(ORDER_CROSSING)] && $::env(ORDER_CROSSING) ne ""} {
    set sources [get_cells -quiet $::env(ORDER_CROSSING)]
    if {![llength $sources]} {
        error "no register $::env(ORDER_CROSSING)"
    }
    set crossings 0
    foreach line $lines {
        lassign $line name master role
        if {![string match DFF* $master]} {
            continue
        }
        set row "$corner crossing [get_full_name [lindex $sources 0]] to $name/D"
        set found 0
        foreach side {max min} {
            # the slack is read from the end report, since a path end's
            # properties crash this version of the timer
            sta::redirect_string_begin
            report_checks -from $sources -to [get_pins $name/D] -path_delay $side -format end
            set text [sta::redirect_string_end]
            set slack ""
            foreach report_line [split $text \n] {
                if {[lindex $report_line 0] eq "$name/D"} {
                    set slack [lindex [regexp -all -inline {[-0-9.]+} [lrange $report_line 1 end]] end]
                }
            }
            if {$slack ne ""} {
                append row [format " %s %.1f" [dict get {max setup min hold} $side] $slack]
                incr found
            }
        }
        if {$found == 0} {
            continue
        }
        if {$found != 2} {
            error "only one of setup and hold is timed from $::env(ORDER_CROSSING) to $name/D"
        }
        puts $table $row
        incr crossings
    }
    if {!$crossings} {
        error "no path from $::env(ORDER_CROSSING) to a spare flop"
    }
}
close $table
puts [exec cat $report]
