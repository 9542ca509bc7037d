source flow/settings.tcl
source flow/common.tcl

read_db $::env(FAULT_DATABASE)

# the first RAS scan flop by name takes its scan input from scan_en, which is
# high through the shift, so its chain carries a constant from there on
set flops {}
foreach inst [[top_block] getInsts] {
    if {[string match u_ras.* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
        lappend flops [$inst getName]
    }
}
if {[llength $flops] == 0} {
    error "no scan flop in u_ras"
}
set victim [[top_block] findInst [lindex [lsort $flops] 0]]
set scan_input [$victim findITerm SI]
set old [$scan_input getNet]
$scan_input disconnect
$scan_input connect [[[top_block] findBTerm scan_en] getNet]
puts "fault: [$victim getName]/SI moved from [$old getName] to scan_en"

write_db $::env(FAULT_OUTPUT)
