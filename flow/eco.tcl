source flow/settings.tcl
source flow/common.tcl
source flow/session.tcl

# one session of a change order in its own build folder, at one corner
# ECO_NAME names the folder in eco/, ECO_CORNER the session and its change
# script (slow.tcl or fast.tcl), ECO_FROM and ECO_TO the databases. Where
# ECO_PARASITICS names sign-off's parasitics, the timing reads them, else the
# routed wires are extracted.
foreach name {ECO_NAME ECO_CORNER ECO_FROM ECO_TO} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
set eco $::env(ECO_NAME)
set corner $::env(ECO_CORNER)
set change eco/$eco/$corner.tcl
if {![file exists $change]} {
    error "no change script $change"
}
set build build/eco/$eco
set reports $build/reports
file mkdir $reports
set eco_netlist $build/synth.v

set clock_tree_built 1
foreach lib [corner_libraries $corner] {
    read_liberty $lib
}
read_db $build/$::env(ECO_FROM).odb
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers

# nets that the change adds or alters keep the estimate of their new wires
proc eco_parasitics {} {
    if {[info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) ne ""} {
        set spef $::env(ECO_PARASITICS)/[dict get {slow SS fast FF} $::corner].spef
        if {![file exists $spef]} {
            error "no parasitics from sign-off at $spef"
        }
        read_spef $spef
    } else {
        wire_parasitics extracted
    }
}
eco_parasitics
read_mode_constraints func
eco_parasitics
timing_summary $reports/eco_${corner}_before.rpt

set pins_before [net_pins]
set masters_before {}
foreach inst [[top_block] getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# the change
# A script that adds, resizes or moves cells sets eco_placement and removes
# the fill first. A metal-only change leaves every cell and the fill in place.
set eco_placement 0
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M6 0.1
global_route -start_incremental
source $change

# new and changed cells are legalized, the others stay where they are
if {$eco_placement} {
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
}

# the wires of every net whose pins changed or moved are routed anew
set pins_after [net_pins]
set rerouted {}
dict for {name terms} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $terms} {
        set net [[top_block] findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend rerouted $name
    }
}
puts "eco: [llength $rerouted] nets routed anew"
global_route -end_incremental

# a change of the supply grid alone leaves every signal wire as it is
if {[llength $rerouted] || $eco_placement} {
    detailed_route -bottom_routing_layer M2 -top_routing_layer $top_signal_layer \
        -output_drc $reports/eco_${corner}_drc.rpt -verbose 1
    check_violations $reports/eco_${corner}_drc.rpt
}

if {$eco_placement} {
    set fill_cells {}
    foreach flavour {R L SL} {
        lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
    }
    filler_placement $fill_cells
}
global_connect
check_placement
check_supplies

save_stage $::env(ECO_TO)
if {$::env(ECO_TO) eq "final"} {
    write_def $build/final.def
}

set summary [open $reports/eco_${corner}_nets.rpt w]
foreach name [lsort $rerouted] {
    puts $summary $name
}
close $summary

wire_parasitics extracted
timing_summary $reports/eco_$corner.rpt
cell_summary $reports/eco_${corner}_cells.rpt
