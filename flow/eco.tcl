source flow/settings.tcl
source flow/common.tcl
source flow/session.tcl

# one round of repair on the routed layout with sign-off's parasitics, in one
# corner: setup and slew at the slow corner, then hold at the fast one, whose
# session writes the new final layout
set corner $::env(ECO_CORNER)
set spef $::env(ECO_PARASITICS)/[dict get {slow SS fast FF} $corner].spef
if {![file exists $spef]} {
    error "no parasitics from sign-off at $spef"
}
set from [dict get {slow final fast eco_slow} $corner]
set to [dict get {slow eco_slow fast final} $corner]

set clock_tree_built 1
foreach lib [corner_libraries $corner] {
    read_liberty $lib
}
read_db $build/$from.odb
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers

# nets that a repair adds or changes keep the estimate of their new wires
read_spef $spef
read_mode_constraints func
read_spef $spef
timing_summary $reports/eco_${corner}_before.rpt

remove_fillers
global_route -start_incremental
if {$corner eq "slow"} {
    repair_electrical func
    repair_timing -setup -skip_buffer_removal
} else {
    repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
check_placement
global_route -end_incremental

detailed_route -bottom_routing_layer M2 -top_routing_layer $top_signal_layer \
    -output_drc $reports/eco_${corner}_drc.rpt -verbose 1
check_violations $reports/eco_${corner}_drc.rpt

set fill_cells {}
foreach flavour {R L SL} {
    lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill_cells
global_connect
check_placement
check_supplies

save_stage $to
if {$to eq "final"} {
    write_def $build/final.def
}

wire_parasitics extracted
timing_summary $reports/eco_$corner.rpt
