set liberty $::env(TOP_LIBERTY)
set arrival $::env(TOP_ARRIVAL)
set corner $::env(TOP_CORNER)
set table $::env(TOP_TABLE)

foreach file [list $liberty $arrival] {
    if {![file exists $file]} {
        error "no file $file"
    }
}
source flow/settings.tcl

# the model, then the kit's cells of the corner for the driving cells
suppress_msg 1212
read_liberty $liberty
set library [get_name [lindex [get_libs *] end]]
set tag [dict get {ss _SS_ tt _TT_ ff _FF_} $corner]
foreach lib $slow_libs {
    read_liberty [string map [list _SS_ $tag] $lib]
}
if {![llength [get_lib_cells -quiet $library/sf_slice]]} {
    error "$liberty has no cell sf_slice"
}

# a top that holds the slice alone, each pin on a port of the same name
set declarations {}
set connections {}
foreach pin [get_lib_pins $library/sf_slice/*] {
    if {[$pin is_bus_bit]} {
        continue
    }
    set name [get_name $pin]
    set range ""
    if {[$pin is_bus]} {
        set bits {}
        set members [$pin member_iterator]
        while {[$members has_next]} {
            regexp {\[(\d+)\]$} [[$members next] name] -> bit
            lappend bits $bit
        }
        $members finish
        set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    lappend declarations "    [get_property $pin direction] $range$name"
    lappend connections "        .$name\($name\)"
}
set netlist [file rootname $table].v
set channel [open $netlist w]
puts $channel "module sf_slice_top ("
puts $channel [join [lmap line $declarations { lindex $line end }] ",\n"]
puts $channel ");"
puts $channel [join $declarations ";\n"]\;
puts $channel "    sf_slice u_slice ("
puts $channel [join $connections ",\n"]
puts $channel "    );"
puts $channel "endmodule"
close $channel
read_verilog $netlist
link_design sf_slice_top

source $arrival
source constraints/top.sdc

# worst setup and hold of each port through the model
# A port that the model has no arc for is listed as such, and one whose arcs
# reach no clock of the top as untimed.
source scripts/port_table.tcl
set channel [write_port_table $table $corner u_slice]

# exceptions of the slice's constraints that the top leaves out
foreach exception [dict get $slice exceptions] {
    puts $channel "exception\t[lindex $exception 0]"
}
close $channel
puts "top: $corner timing of $liberty into $table"
