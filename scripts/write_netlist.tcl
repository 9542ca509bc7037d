source flow/settings.tcl
source flow/common.tcl

set database $::env(NETLIST_DATABASE)
set netlist $::env(NETLIST_FILE)
set removed_ports [expr {[info exists ::env(NETLIST_REMOVE_PORTS)] ? $::env(NETLIST_REMOVE_PORTS) : ""}]

if {![file exists $database]} {
    error "no database $database"
}
read_db $database

# physical cells carry no logic and have no simulation or timing view
set physical 0
foreach inst [[top_block] getInsts] {
    set signal_pins [lsearch -all -inline -not -regexp [lmap iterm [$inst getITerms] { [$iterm getMTerm] getSigType }] {POWER|GROUND}]
    if {[llength $signal_pins] == 0} {
        odb::dbInst_destroy $inst
        incr physical
    }
}

# ports that the reference lacks leave the netlist, and their nets stay inside
foreach pattern $removed_ports {
    set found 0
    foreach bterm [[top_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            odb::dbBTerm_destroy $bterm
            incr found
        }
    }
    if {$found == 0} {
        error "no port matches $pattern"
    }
}

set scan_flops 0
foreach inst [[top_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
if {$scan_flops == 0} {
    error "no scan flop in $database"
}

write_verilog $netlist
set summary [open $netlist.count w]
puts $summary "scan_flops $scan_flops"
puts $summary "physical_cells $physical"
close $summary
puts "netlist: $netlist from $database, $scan_flops scan flops, $physical physical cells left out"
