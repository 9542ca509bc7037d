# the order's supply check on release 2.1's layout with its straps and one
# more VDD strap drawn on M7 over the payload macro, which it must report
read_db $::env(ORDER_START)
source eco/payload_grid/straps.tcl
source eco/payload_grid/plan.tcl

set before [payload_supply_shapes]
payload_straps_draw $payload_plan
set macro [[payload_macro] getBBox]
set wire [odb::dbSWire_create [[ord::get_db_block] findNet VDD] ROUTED]
odb::dbSBox_create $wire [[ord::get_db_tech] findLayer M7] \
    [expr {[$macro xMin] + 600}] [$macro yMin] [expr {[$macro xMin] + 1144}] [$macro yMax] STRIPE
foreach fault [payload_supply_check $before [payload_supply_shapes]] {
    puts "payload_grid: $fault"
}
