source flow/settings.tcl
source flow/common.tcl
source flow/session.tcl

# one round of hold repair on the routed layout, in one corner and mode
# HOLD_FROM and HOLD_TO name the databases, HOLD_CORNER is fast or typical,
# HOLD_MODE func or shift.
foreach name {HOLD_FROM HOLD_TO HOLD_CORNER HOLD_MODE} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
set from $::env(HOLD_FROM)
set to $::env(HOLD_TO)
set corner $::env(HOLD_CORNER)
set mode $::env(HOLD_MODE)

# The repairs before routing see estimated wires, and the extracted layout
# of release 1.1 read hold 4 ps worse than they had left it. Here the repair
# reads the extracted wires, and keeps 5 ps more than the flow's margin,
# because sign-off's extraction read hold up to 2.7 ps worse than this
# round's own, and the wires routed anew move it again.
set routed_hold_margin [expr {$hold_margin + 5}]

set clock_tree_built 1
load_session $from $corner $mode extracted
timing_summary $reports/${to}_before.rpt

set pins_before [net_pins]
set masters_before {}
foreach inst [[top_block] getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M6 0.1
global_route -start_incremental
repair_timing -hold -hold_margin $routed_hold_margin {*}[hold_options]

# new and resized cells are legalized, the others stay where they are
set held {}
foreach inst [[top_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name] &&
        [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement

# the wires of every net whose pins changed or moved are routed anew
set rerouted 0
dict for {name terms} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $terms} {
        set net [[top_block] findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
}
puts "hold repair: $rerouted nets routed anew"
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_signal_layer \
    -output_drc $reports/${to}_drc.rpt -verbose 1
check_violations $reports/${to}_drc.rpt

global_connect
check_supplies
save_stage $to

wire_parasitics extracted
timing_summary $reports/$to.rpt
cell_summary $reports/${to}_cells.rpt
