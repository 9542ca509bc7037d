# setup paths of one stage at the slow corner, for the table of path classes
# Every functional endpoint with less than CLASS_MARGIN ps of slack is written
# with its worst path's startpoint, clocks, slack and depth; the classes are
# then taken from the names (scripts/path_classes.py).
source flow/settings.tcl
source flow/common.tcl

set stage placed
if {[info exists ::env(CLASS_STAGE)]} {
    set stage $::env(CLASS_STAGE)
}
set margin 150.0
if {[info exists ::env(CLASS_MARGIN)]} {
    set margin $::env(CLASS_MARGIN)
}

# a layout with its tree is timed as the sessions time it, with propagated
# clocks, and a routed one with extracted wires
if {$stage in {global placed}} {
    load_stage $stage
    estimate_parasitics -placement
} else {
    source flow/session.tcl
    set clock_tree_built 1
    load_session $stage slow func [expr {$stage eq "final" ? "extracted" : "placement"}]
}

proc clock_name {clock} {
    if {$clock eq "" || $clock eq "NULL"} {
        return -
    }
    return [get_name $clock]
}

proc pin_text {pin} {
    if {[$pin is_top_level_port]} {
        return "port:[get_full_name $pin]"
    }
    set inst [$pin instance]
    set master [get_name [$inst liberty_cell]]
    return "[get_full_name $pin] $master"
}

set out [open $reports/${stage}_paths.tsv w]
puts $out "# setup paths of stage $stage at the slow corner ([expr {$stage eq "final" ? "extracted wires" : "estimated wires"}]), endpoints with slack under $margin ps"
puts $out "slack_ps\tstart_clock\tend_clock\tstages\twire_ps\tstartpoint\tstart_cell\tendpoint\tend_cell"
set count 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                      -slack_max $margin -sort_by_slack] {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    # stages, and the share of the path's delay that lies on wires: the
    # arrival at each cell input less the arrival at the output that drives it
    set stages 0
    set wire 0.0
    set previous ""
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
            incr stages
        } elseif {$previous ne "" && ![$pin is_top_level_port] && [get_property $pin direction] eq "input"} {
            set wire [expr {$wire + $arrival - $previous}]
        }
        set previous $arrival
    }
    lassign [pin_text $start] start_name start_cell
    lassign [pin_text $end] end_name end_cell
    puts $out [format "%.1f\t%s\t%s\t%d\t%.1f\t%s\t%s\t%s\t%s" [get_property $path_end slack] \
        [clock_name [get_property $path_end startpoint_clock]] [clock_name [get_property $path_end endpoint_clock]] \
        $stages $wire $start_name $start_cell $end_name $end_cell]
    incr count
}
close $out
puts "path_classes: $count endpoints under $margin ps written to $reports/${stage}_paths.tsv"
report_worst_slack -max
report_tns
