source flow/settings.tcl
source flow/common.tcl

read_db $::env(FAULT_DATABASE)

# the buffer that drives ha_req_ready becomes an inverter of the same size
set net [[[top_block] findBTerm ha_req_ready] getNet]
set driver [$net getFirstOutput]
if {$driver eq "NULL"} {
    error "ha_req_ready has no driver"
}
set buffer [$driver getInst]
set name [[$buffer getMaster] getName]
if {![string match BUF* $name]} {
    error "ha_req_ready is driven by $name, not by a buffer"
}
set inverter [[ord::get_db] findMaster [string map {BUF INV} $name]]
if {$inverter eq "NULL"} {
    error "no inverter to match $name"
}
$buffer swapMaster $inverter
puts "fault: [$buffer getName] is now [$inverter getName]"

write_db $::env(FAULT_OUTPUT)
