# a function inverter handed to the nearest spare inverter, as a trial of a
# metal-only change: the spare takes its input and output nets, and the old
# cell takes the spare's place on the cluster's tie net

# spare inverters of the clusters
set spares {}
foreach inst [[top_block] getInsts] {
    if {[string match ${spare_prefix}*_inv0 [$inst getName]]} {
        lappend spares $inst [$inst getLocation]
    }
}

# the function inverter nearest to a spare, with setup slack in hand
set slack_floor 200
set best ""
set best_distance Inf
foreach inst [[top_block] getInsts] {
    set name [$inst getName]
    if {![string match INVx1_* [[$inst getMaster] getName]] || [string match ${spare_prefix}* $name] || [$inst isDoNotTouch]} {
        continue
    }
    lassign [$inst getLocation] x y
    foreach {spare location} $spares {
        lassign $location spare_x spare_y
        set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
        if {$distance >= $best_distance} {
            continue
        }
        set pin [get_pins $name/Y]
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack] || $slack < $slack_floor || [get_property $pin is_clock]} {
            continue
        }
        set best [list $inst $spare $slack]
        set best_distance $distance
    }
}
if {$best eq ""} {
    error "no function inverter with $slack_floor ps of setup slack lies near a spare"
}
lassign $best old spare slack

set input [[$old findITerm A] getNet]
set output [[$old findITerm Y] getNet]
set tie [[$spare findITerm A] getNet]
set summary [open $reports/trial_inverter.rpt w]
puts $summary "function_inverter [$old getName] [[$old getMaster] getName]"
puts $summary "spare_inverter [$spare getName] [[$spare getMaster] getName]"
puts $summary "distance_um [format %.3f [microns $best_distance]]"
puts $summary "nets [$input getName] [$output getName] [$tie getName]"
puts $summary "setup_slack_ps [format %.1f $slack]"
close $summary
puts [exec cat $reports/trial_inverter.rpt]

# the swap
# The spare and its tie net are under dont_touch, which a connection must
# lift first. The old cell is a spare from here on and takes the flag.
$spare setDoNotTouch 0
$tie setDoNotTouch 0
[$old findITerm A] disconnect
[$old findITerm Y] disconnect
[$spare findITerm A] disconnect
[$spare findITerm A] connect $input
[$spare findITerm Y] connect $output
[$old findITerm A] connect $tie
$old setDoNotTouch 1
$tie setDoNotTouch 1
