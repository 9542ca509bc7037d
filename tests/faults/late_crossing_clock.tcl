source flow/settings.tcl
source flow/common.tcl

read_db $::env(FAULT_DATABASE)

# eight buffers in front of the clock pin of one clk_div2 register that
# clk_core reads, so that it arrives far later than the rest of its tree
set names {}
foreach inst [[top_block] getInsts] {
    if {[string match u_port0.credit_available* [$inst getName]]} {
        lappend names [$inst getName]
    }
}
if {[llength $names] == 0} {
    error "no credit register in u_port0"
}
set victim [[top_block] findInst [lindex [lsort $names] 0]]
set clock_pin [$victim findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect

set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set location [$victim getLocation]
for {set stage 0} {$stage < 8} {incr stage} {
    set buffer [odb::dbInst_create [top_block] $master "fault_clock_delay_$stage"]
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create [top_block] "fault_clock_net_$stage"]
    [$buffer findITerm Y] connect $net
}
$clock_pin connect $net
puts "fault: eight buffers added before [$victim getName]/CLK"

write_db $::env(FAULT_OUTPUT)
