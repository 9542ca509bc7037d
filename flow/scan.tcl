source flow/settings.tcl
source flow/common.tcl

load_stage floorplan

# shift enable from its port, which already drives the clock gates' test pins
set scan_enable [[[top_block] findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create [top_block] scan_en]
    [[top_block] findBTerm scan_en] connect $scan_enable
}

# swap every functional flop for its scan twin
# the twin keeps D, CLK and QN, and stores the inverse of SI as it stores the
# inverse of D, so every chain inverts at each stage. The twin has more pins,
# so the flop is made anew under its own name.
set flops {}
foreach inst [[top_block] getInsts] {
    if {[regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

# every clock gate opens on the shift enable, so that shift clocks every flop
set gates 0
foreach inst [[top_block] getInsts] {
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
        # synthesis may have buffered the enable on its way to the gates
        set net [[$inst findITerm SE] getNet]
        for {set level 0} {$level < 4 && $net ne "NULL" && $net ne $scan_enable} {incr level} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                break
            }
            set net [[[$driver getInst] findITerm A] getNet]
        }
        if {$net ne $scan_enable} {
            error "clock gate [$inst getName] has its test pin off the shift enable"
        }
        incr gates
    }
}
puts "scan: $gates clock gates on the shift enable"

set swapped {}
set plain {}
foreach inst $flops {
    set master [[$inst getMaster] getName]
    set twin [scan_twin $inst]
    if {$twin eq ""} {
        lappend plain "[$inst getName] $master"
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create [top_block] [[ord::get_db] findMaster $twin] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    [$inst findITerm SE] connect $scan_enable
    dict incr swapped $twin
}

set summary [open $reports/scan_swap.rpt w]
dict for {twin count} $swapped {
    puts $summary "$twin $count"
}
foreach line $plain {
    puts $summary "plain $line"
}
close $summary

# only the divider flops stay plain
if {[llength $plain] != [llength $plain_flops]} {
    error "[llength $plain] flops stay plain, expected the [llength $plain_flops] divider flops: $plain"
}
puts "scan: [tcl::mathop::+ {*}[dict values $swapped]] flops swapped, [llength $plain] divider flops plain"

save_stage scan
write_def $build/scan.def
