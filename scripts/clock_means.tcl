source flow/settings.tcl
source flow/common.tcl
source flow/session.tcl

set database $::env(MEANS_DATABASE)
set corner $::env(MEANS_CORNER)
set table $::env(MEANS_TABLE)
set clocks {clk_core clk_div2 clk_div4}

if {![file exists $database]} {
    error "no database $database"
}

foreach lib [corner_libraries $corner] {
    read_liberty $lib
}
read_db $database
set_wire_values

# the port budgets read the mean arrival when the constraints are read, so
# the wires are extracted first, as in every timing session of the flow
set clock_tree_built 1
wire_parasitics extracted
read_mode_constraints func
wire_parasitics extracted

set channel [open $table w]
puts $channel [format "%-10s %-6s %10s %10s" clock corner mean_ps neighbour_ps]
foreach clock $clocks {
    set mean [mean_clock_arrival $clock]
    if {$mean <= 0.0} {
        error "no clock arrival for $clock in $database"
    }
    set neighbour [expr {$mean + [neighbour_offset $clock]}]
    puts $channel [format "%-10s %-6s %10.1f %10.1f" $clock $corner $mean $neighbour]
}
close $channel
puts [exec cat $table]
