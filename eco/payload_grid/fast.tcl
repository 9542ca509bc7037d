# M8 straps of VDD and VSS over the payload macro
# Only V7, M8 and V8 change. The script stops where a strap or its spacing
# differs from the plan, or where a supply shape on M7 or M9 is more than the
# metal of its own via arrays inside the straps there.

set order payload_grid
source eco/$order/straps.tcl
source eco/$order/plan.tcl

set before [payload_supply_shapes]
set drawn [payload_straps_draw $payload_plan]
set faults [payload_supply_check $before [payload_supply_shapes]]
if {[llength $faults]} {
    foreach fault $faults {
        puts "payload_grid: $fault"
    }
    error "payload_grid: [llength $faults] supply shapes on M7 or M9 beyond the order's via arrays"
}

set report [open $reports/${order}_plan.rpt w]
puts $report [format "%-4s %9s %9s %9s %9s %4s %4s" net x_low y_low x_high y_high V7 V8]
foreach strap $drawn {
    puts $report [format "%-4s %9.3f %9.3f %9.3f %9.3f %4d %4d" {*}$strap]
}
puts $report "supply shapes on M7 and M9 beyond the via arrays: 0"
close $report
