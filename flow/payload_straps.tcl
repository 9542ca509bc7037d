# M8 straps of VDD and VSS over the payload macro, with their V7 and V8 arrays,
# by release 2.2's rules
# A plan is a list of {net y_low y_high} in um. Each strap runs from the
# nearest M9 strap of its net west of the macro to the nearest east of it,
# and takes an array wherever it crosses a whole M7 or M9 strap of its net.

# the kit's M8 spacing to a strap wider than 1 um, and the chip's straps on
# the slice's pitch, up to 2 um wide, centred on the slice's own
set payload_strap_space 1.2
set payload_strap_new_space 1.0

proc payload_fault {message} {
    error "payload straps: $message"
}

proc um {value} {
    return [expr {round($value * 1000)}]
}

proc payload_macro {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match fakeregfile_* [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        payload_fault "[llength $found] payload macros, not one"
    }
    return [lindex $found 0]
}

# the special wires of a net on a layer, as {xmin ymin xmax ymax}
proc supply_boxes {net layer} {
    set boxes {}
    foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

# the one via of the grid that joins two straps of these widths
proc grid_via {prefix} {
    foreach via [[ord::get_db_block] getVias] {
        if {[string match $prefix* [$via getName]]} {
            return $via
        }
    }
    payload_fault "the grid has no via $prefix*"
}

# the plan from the macro's box: each net gets M8 straps over the macro until
# two of its straps lie whole over it, each new strap centred in the widest
# free span that keeps the spacings above, on a 0.04 um grid
proc payload_plan_from_box {} {
    set macro [[payload_macro] getBBox]
    set bottom [$macro yMin]
    set top [$macro yMax]
    set strap_width [um 1.6]
    set taken {}
    set whole {VDD 0 VSS 0}
    foreach net {VDD VSS} {
        foreach box [supply_boxes $net M8] {
            lassign $box bx0 by0 bx1 by1
            if {$bx1 <= [$macro xMin] || $bx0 >= [$macro xMax] || $by1 <= $bottom - [um 2.0] || $by0 >= $top + [um 2.0]} {
                continue
            }
            lappend taken [list [expr {$by0 - [um $::payload_strap_space]}] [expr {$by1 + [um $::payload_strap_space]}]]
            if {$by0 >= $bottom && $by1 <= $top} {
                dict incr whole $net
            }
        }
    }

    set plan {}
    foreach net {VDD VSS} {
        while {[dict get $whole $net] < 2} {
            # free spans inside the macro between the kept-out bands
            set best {0 0}
            set edge $bottom
            foreach band [concat [lsort -integer -index 0 $taken] [list [list $top $top]]] {
                lassign $band low high
                set low [expr {min($low, $top)}]
                if {$low - $edge > [lindex $best 1] - [lindex $best 0]} {
                    set best [list $edge $low]
                }
                set edge [expr {max($edge, $high)}]
            }
            if {[lindex $best 1] - [lindex $best 0] < $strap_width} {
                payload_fault "no room over the macro for a second whole $net strap"
            }
            set low [expr {40 * round((([lindex $best 0] + [lindex $best 1]) / 2.0 - $strap_width / 2.0) / 40.0)}]
            set high [expr {$low + $strap_width}]
            lappend plan [list $net [format %.2f [expr {$low / 1000.0}]] [format %.2f [expr {$high / 1000.0}]]]
            lappend taken [list [expr {$low - [um $::payload_strap_new_space]}] [expr {$high + [um $::payload_strap_new_space]}]]
            dict incr whole $net
        }
    }
    return $plan
}

proc payload_straps_draw {plan} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set m8 [$tech findLayer M8]
    set macro [[payload_macro] getBBox]
    set strap_width [um 1.6]
    set v7 [grid_via via7_8_544_1600_]
    set v8 [grid_via via8_9_1600_1600_]

    set existing [concat [supply_boxes VDD M8] [supply_boxes VSS M8]]
    set drawn {}
    set report {}
    foreach strap $plan {
        lassign $strap net low high
        set y0 [um $low]
        set y1 [um $high]
        if {$y1 - $y0 != $strap_width} {
            payload_fault "$net strap at $low is not 1.6 um wide"
        }
        if {$y0 < [$macro yMin] || $y1 > [$macro yMax]} {
            payload_fault "$net strap at $low does not lie whole over the payload macro"
        }

        # nearest M9 strap of the net on each side of the macro
        set west {}
        set east {}
        foreach box [supply_boxes $net M9] {
            lassign $box bx0 by0 bx1 by1
            if {$by0 > $y0 || $by1 < $y1} {
                continue
            }
            if {$bx0 < [$macro xMin] && ($west eq "" || $bx0 > [lindex $west 0])} {
                set west $box
            }
            if {$bx1 > [$macro xMax] && ($east eq "" || $bx1 < [lindex $east 2])} {
                set east $box
            }
        }
        if {$west eq "" || $east eq ""} {
            payload_fault "no M9 strap of $net on both sides of the macro"
        }
        set x0 [lindex $west 0]
        set x1 [lindex $east 2]

        # an M7 strap of the net across an end takes the strap to its far edge
        foreach box [supply_boxes $net M7] {
            lassign $box bx0 by0 bx1 by1
            if {$by0 <= $y0 && $by1 >= $y1} {
                if {$bx0 < $x0 && $bx1 > $x0} {
                    set x0 $bx0
                }
                if {$bx0 < $x1 && $bx1 > $x1} {
                    set x1 $bx1
                }
            }
        }

        # spacing to every M8 strap of either net, old and new
        foreach box $existing {
            lassign $box bx0 by0 bx1 by1
            if {$bx1 <= $x0 || $bx0 >= $x1} {
                continue
            }
            set gap [expr {max($by0 - $y1, $y0 - $by1)}]
            if {$gap < [um $::payload_strap_space]} {
                payload_fault "$net strap at $low lies [expr {$gap / 1000.0}] um from the M8 strap at [expr {$by0 / 1000.0}], under $::payload_strap_space"
            }
        }
        foreach box $drawn {
            lassign $box bx0 by0 bx1 by1
            if {$bx1 <= $x0 || $bx0 >= $x1} {
                continue
            }
            set gap [expr {max($by0 - $y1, $y0 - $by1)}]
            if {$gap < [um $::payload_strap_new_space]} {
                payload_fault "$net strap at $low lies [expr {$gap / 1000.0}] um from the new strap at [expr {$by0 / 1000.0}]"
            }
        }
        lappend drawn [list $x0 $y0 $x1 $y1]

        # the strap, which is also a pin shape of the net
        set supply [$block findNet $net]
        set wire [odb::dbSWire_create $supply ROUTED]
        odb::dbSBox_create $wire $m8 $x0 $y0 $x1 $y1 STRIPE
        set pin [odb::dbBPin_create [lindex [$supply getBTerms] 0]]
        odb::dbBox_create $pin $m8 $x0 $y0 $x1 $y1
        $pin setPlacementStatus FIRM

        # arrays on every whole crossing strap of the net
        set y [expr {($y0 + $y1) / 2}]
        set arrays {V7 0 V8 0}
        foreach {layer via} [list M7 $v7 M9 $v8] {
            set cut [dict get {M7 V7 M9 V8} $layer]
            foreach box [supply_boxes $net $layer] {
                lassign $box bx0 by0 bx1 by1
                if {$bx0 < $x0 || $bx1 > $x1 || $by0 > $y0 || $by1 < $y1} {
                    continue
                }
                set width [expr {$bx1 - $bx0}]
                set expected [expr {$layer eq "M7" ? [um 0.544] : $strap_width}]
                if {$width != $expected} {
                    payload_fault "$net $layer strap at x [expr {$bx0 / 1000.0}] is [expr {$width / 1000.0}] um wide, not [expr {$expected / 1000.0}]"
                }
                odb::dbSBox_create $wire $via [expr {($bx0 + $bx1) / 2}] $y STRIPE
                dict incr arrays $cut
            }
        }
        # the straps at both ends, and any that crosses over the macro
        if {[dict get $arrays V8] < 2} {
            payload_fault "$net strap at $low meets [dict get $arrays V8] M9 straps, fewer than 2"
        }
        lappend report [list $net [expr {$x0 / 1000.0}] $low [expr {$x1 / 1000.0}] $high [dict get $arrays V7] [dict get $arrays V8]]
    }
    return $report
}

# supply shapes of both nets on M7 and M9: straps, and the via metal there
proc payload_supply_shapes {} {
    set shapes {straps {} vias {}}
    foreach net {VDD VSS} {
        foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia]} {
                    set layer [[$box getTechLayer] getName]
                    if {$layer in {M7 M9}} {
                        dict lappend shapes straps [list $net $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                    continue
                }
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                lassign [$box getViaXY] x y
                foreach shape [$via getBoxes] {
                    set layer [[$shape getTechLayer] getName]
                    if {$layer in {M7 M9}} {
                        dict lappend shapes vias [list $net $layer [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
                            [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
                    }
                }
            }
        }
    }
    return $shapes
}

# the only new supply shapes on M7 and M9 are via metal inside straps of
# its net that were there before; returns the faults found
proc payload_supply_check {before after} {
    set faults {}
    set old_straps [dict get $before straps]
    foreach strap [dict get $after straps] {
        if {$strap ni $old_straps} {
            lappend faults "new strap [join $strap { }]"
        }
    }
    foreach strap $old_straps {
        if {$strap ni [dict get $after straps]} {
            lappend faults "strap removed [join $strap { }]"
        }
    }
    set old_vias [dict get $before vias]
    foreach shape [dict get $after vias] {
        if {$shape in $old_vias} {
            continue
        }
        lassign $shape net layer x0 y0 x1 y1
        set inside 0
        foreach strap $old_straps {
            lassign $strap strap_net strap_layer sx0 sy0 sx1 sy1
            if {$strap_net eq $net && $strap_layer eq $layer && $x0 >= $sx0 && $y0 >= $sy0 && $x1 <= $sx1 && $y1 <= $sy1} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            lappend faults "via metal outside the straps [join $shape { }]"
        }
    }
    return $faults
}
