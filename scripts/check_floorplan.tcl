source flow/settings.tcl
source flow/common.tcl

if {[info exists ::env(START_DEF)]} {
    set start_def $::env(START_DEF)
} else {
    set start_def $build/scan.def
}
if {[info exists ::env(PLACED_DEF)]} {
    set placed_def $::env(PLACED_DEF)
} else {
    set placed_def $build/placed.def
}

# The pin channel blockages go before the clock tree, so a routed layout is
# held to those of the placement that it comes from.
if {[info exists ::env(CHANNEL_DEF)]} {
    set channel_def $::env(CHANNEL_DEF)
} else {
    set channel_def ""
}

set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "FAIL $text"
}

# a miss whose key stands in tb/pending is open, not failed, as the sign-off
# command treats its own listed rows
proc listed {key} {
    if {![file exists tb/pending]} {
        return 0
    }
    set channel [open tb/pending]
    set rows [split [read $channel] \n]
    close $channel
    foreach row $rows {
        if {[lindex $row 0] eq $key} {
            return 1
        }
    }
    return 0
}

proc open_item {key text} {
    if {[listed $key]} {
        lappend ::open_items $text
        puts "OPEN $text (listed in tb/pending as $key)"
    } else {
        fault $text
    }
}
set open_items {}

proc near {a b tolerance} {
    return [expr {abs($a - $b) <= $tolerance}]
}

read_kit_lefs
read_def $placed_def
set die [[top_block] getDieArea]
set core [[top_block] getCoreArea]
set frozen_width $core_width
set frozen_height $core_height
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]

# starting utilization, from the components of the design as the floorplan sized it
set area 0.0
set channel [open $start_def]
set in_components 0
while {[gets $channel line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        break
    } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> name]} {
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} {
            fault "component master $name is in no LEF"
        } elseif {[$master getType] ne "CORE_WELLTAP"} {
            set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
    }
}
close $channel
set utilization [expr {$area / ($core_width * $core_height)}]
puts "starting utilization [format %.2f [expr {100 * $utilization}]]%"
if {![near $utilization $starting_utilization 0.005]} {
    open_item starting_utilization "starting utilization [format %.4f $utilization], not $starting_utilization"
}

# outline
if {![near $core_width [expr {$aspect_ratio * $core_height}] [expr {0.01 * $core_width}]]} {
    fault "core $core_width x $core_height um is not $aspect_ratio:1 with the north edge long"
}
puts "core [format %.3f $core_width] x [format %.3f $core_height] um"
if {![near $core_width $frozen_width 0.0005] || ![near $core_height $frozen_height 0.0005]} {
    fault "core $core_width x $core_height um is not the frozen $frozen_width x $frozen_height um"
}
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
if {![near $die_width [expr {$frozen_width + 2 * $core_margin}] 0.0005] ||
    ![near $die_height [expr {$frozen_height + 2 * $core_margin}] 0.0005]} {
    fault "die $die_width x $die_height um is not the frozen outline"
}

# directory macros: two rows of four, pin edges facing across shared channels
set sram_boxes {}
set payload ""
foreach inst [macros] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x64"} {
        set box [$inst getBBox]
        lappend sram_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] [$inst getOrient] [$inst getName]]
    } elseif {[string match fakeregfile_* $master]} {
        set payload $inst
    }
}
set rows [lsort -real -unique [lmap box $sram_boxes { lindex $box 1 }]]
if {[llength $sram_boxes] != 8 || [llength $rows] != 2} {
    fault "directory macros are not two rows of four"
} else {
    foreach row $rows {
        set columns [lsort -real -index 0 [lsearch -all -inline -real -index 1 $sram_boxes $row]]
        set orients [lmap box $columns { lindex $box 4 }]
        if {$orients ne {MY R0 MY R0}} {
            fault "macro row at $row um is oriented $orients, not MY R0 MY R0"
            continue
        }
        foreach pair {0 2} {
            set west [lindex $columns $pair]
            set east [lindex $columns [expr {$pair + 1}]]
            set channel [expr {[lindex $east 0] - [lindex $west 2]}]
            if {![near $channel $pin_channel 0.1]} {
                fault "pin channel between [lindex $west 5] and [lindex $east 5] is $channel um"
            }
        }
    }
    set cluster_x0 [tcl::mathfunc::min {*}[lmap box $sram_boxes { lindex $box 0 }]]
    set cluster_x1 [tcl::mathfunc::max {*}[lmap box $sram_boxes { lindex $box 2 }]]
    set cluster_y1 [tcl::mathfunc::max {*}[lmap box $sram_boxes { lindex $box 3 }]]
    if {($cluster_x0 + $cluster_x1) / 2 >= [microns [$core xMin]] + $core_width / 2} {
        fault "the directory cluster is not west of the centre"
    }
    if {$cluster_y1 > [microns [$core yMax]] - $port_band} {
        fault "the directory cluster reaches into the port band"
    }
    if {$payload eq "" || [microns [[$payload getBBox] xMin]] < $cluster_x1} {
        fault "the payload macro is not east of the directory cluster"
    }
}

# every macro lies under two whole M8 straps of each supply net, the core's
# or those added over the payload macro
foreach inst [macros] {
    set box [$inst getBBox]
    foreach net {VDD VSS} {
        set whole 0
        foreach wire [[[top_block] findNet $net] getSWires] {
            foreach strap [$wire getWires] {
                if {[$strap isVia] || [[$strap getTechLayer] getName] ne "M8"} {
                    continue
                }
                if {[$strap xMin] <= [$box xMin] && [$strap xMax] >= [$box xMax] &&
                    [$strap yMin] >= [$box yMin] && [$strap yMax] <= [$box yMax]} {
                    incr whole
                }
            }
        }
        puts "[$inst getName]: $whole whole M8 straps of $net"
        if {$whole < 2} {
            fault "macro [$inst getName] lies under $whole whole M8 straps of $net, not two"
        }
    }
}

# keep-outs: no row and no cell within a macro's halo, blockages in the pin channels
set halo [dbu $macro_halo]
foreach inst [macros] {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo + 1}]
    set y0 [expr {[$box yMin] - $halo + 1}]
    set x1 [expr {[$box xMax] + $halo - 1}]
    set y1 [expr {[$box yMax] + $halo - 1}]
    foreach row [[top_block] getRows] {
        set rowbox [$row getBBox]
        if {[$rowbox xMin] < $x1 && [$rowbox xMax] > $x0 && [$rowbox yMin] < $y1 && [$rowbox yMax] > $y0} {
            fault "row [$row getName] lies within the halo of [$inst getName]"
            break
        }
    }
}
set channels {}
foreach row $rows {
    set columns [lsort -real -index 0 [lsearch -all -inline -real -index 1 $sram_boxes $row]]
    foreach pair {0 2} {
        lappend channels [list [lindex $columns $pair 2] [lindex $columns [expr {$pair + 1}] 0] $row [lindex $columns $pair 3]]
    }
}
set partial_blockages {}
if {$channel_def eq ""} {
    foreach blockage [[top_block] getBlockages] {
        set box [$blockage getBBox]
        if {[$blockage getInstance] ne "NULL" || !([$blockage isSoft] || [$blockage getMaxDensity] > 0)} {
            continue
        }
        lappend partial_blockages [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }]
    }
} else {
    set channel [open $channel_def]
    set units 0
    set in_blockages 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
            continue
        }
        if {[string match "BLOCKAGES *" $line]} {
            set in_blockages 1
        } elseif {[string match "END BLOCKAGES*" $line]} {
            break
        } elseif {$in_blockages && [regexp {^\s*- PLACEMENT \+ (SOFT|PARTIAL \S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> kind x0 y0 x1 y1]} {
            lappend partial_blockages [lmap value [list $x0 $y0 $x1 $y1] { expr {double($value) / $units} }]
        }
    }
    close $channel
    if {!$units} {
        fault "no distance units in $channel_def"
    }
}
foreach channel $channels {
    lassign $channel x0 x1 y0 y1
    set covered 0
    foreach box $partial_blockages {
        lassign $box box_x0 box_y0 box_x1 box_y1
        if {$box_x0 >= $x0 && $box_x1 <= $x1 && $box_y0 <= $y0 && $box_y1 >= $y1} {
            set covered 1
        }
    }
    if {!$covered} {
        fault "no placement blockage in the pin channel from $x0 to $x1 um at $y0 um"
    }
}
foreach inst [[top_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        fault "[$inst getName] is not placed"
    }
}

# pins by interface and edge
set edges {}
foreach bterm [[top_block] getBTerms] {
    set name [$bterm getName]
    set pin [lindex [$bterm getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set layer [[$box getTechLayer] getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ni $supply_pin_layers} {
            fault "supply pin $name on $layer"
        }
        continue
    }
    if {$x <= [microns [$die xMin]] + 0.5} {
        set edge west
    } elseif {$x >= [microns [$die xMax]] - 0.5} {
        set edge east
    } elseif {$y >= [microns [$die yMax]] - 0.5} {
        set edge north
    } elseif {$y <= [microns [$die yMin]] + 0.5} {
        set edge south
    } else {
        set edge inside
    }
    dict set edges $name [list $edge $x $layer]
}
proc expect_edge {pattern edge layers} {
    set found 0
    dict for {name place} $::edges {
        if {![string match $pattern $name]} {
            continue
        }
        incr found
        lassign $place side x layer
        if {$side ne $edge || $layer ni $layers} {
            fault "pin $name on the $side edge on $layer, expected the $edge edge on $layers"
        }
    }
    if {!$found} {
        fault "no pin matches $pattern"
    }
}
proc span {pattern} {
    set xs [lmap {name place} $::edges { if {[string match $pattern $name]} { lindex $place 1 } else { continue } }]
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}
expect_edge ha_* west $west_pin_layers
expect_edge ccix* north $north_pin_layers
foreach pattern {axi_* ras_* rst_* div*_phase scan_* clk_core} {
    expect_edge $pattern south $south_pin_layers
}
for {set port 0} {$port < 3} {incr port} {
    if {[lindex [span ccix${port}_*] 1] >= [lindex [span ccix[expr {$port + 1}]_*] 0]} {
        fault "CCIX port $port is not west of port [expr {$port + 1}]"
    }
}
set clock_x [lindex [dict get $edges clk_core] 1]
if {![near $clock_x [expr {[microns [$core xMin]] + $core_width / 2}] [expr {0.01 * $core_width}]]} {
    fault "clk_core is not at the middle of the south edge"
}
if {[lindex [span axi_*] 0] <= $clock_x || [lindex [span ras_*] 0] <= [lindex [span axi_*] 1]} {
    fault "AXI4-Lite and RAS are not east of the clock in that order"
}
foreach pattern {scan_* rst_* div*_phase} {
    if {[lindex [span $pattern] 1] >= $clock_x} {
        fault "$pattern pins are not west of the clock"
    }
}

# routing layers
set top_level [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
lassign [split $signal_layers -] low high
if {[[[ord::get_db_tech] findLayer $high] getRoutingLevel] > $top_level || $top_signal_layer ne "M7"} {
    fault "signal routing reaches $high, above M7"
}
dict for {name place} $edges {
    if {[[[ord::get_db_tech] findLayer [lindex $place 2]] getRoutingLevel] > $top_level} {
        fault "pin $name on [lindex $place 2], above $top_signal_layer"
    }
}
foreach net [[top_block] getNets] {
    if {![$net isSpecial]} {
        continue
    }
    if {[$net getSigType] ni {POWER GROUND}} {
        fault "special net [$net getName] is no supply"
    }
}

# M8 and M9 carry the supplies alone: no signal wire of the DEF's nets there
set routed [open $placed_def]
set in_nets 0
set high_wires 0
while {[gets $routed line] >= 0} {
    if {!$in_nets} {
        set in_nets [regexp {^NETS } $line]
        continue
    }
    if {[string match "END NETS*" $line]} {
        break
    }
    if {[regexp {(ROUTED|NEW) M[89] } $line]} {
        incr high_wires
    }
}
close $routed
if {$high_wires} {
    fault "$high_wires signal wire segments on M8 or M9"
}
foreach layer $supply_pin_layers {
    set straps 0
    foreach net [[top_block] getNets] {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer} {
                    incr straps
                }
            }
        }
    }
    if {!$straps} {
        fault "no supply strap on $layer"
    }
}

# scan chains, traced back from each scan output through buffers and
# inverters, the kit's clock inverters among them, which repair also puts on
# the scan enable tree, and clocks through clock gates too
proc driver_of {iterm_or_bterm {stop {}}} {
    set net [$iterm_or_bterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] || [string match $stop [$inst getName]]} {
            return [list inst $inst]
        }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}
proc clock_source {inst} {
    lassign [driver_of [$inst findITerm CLK] u_clock_reset.*] kind source
    if {$kind ne "inst"} {
        return unknown
    }
    return [$source getName]
}

set scan_flops {}
set plain {}
foreach inst [[top_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ${spare_prefix}* [$inst getName]]} {
        continue
    }
    if {[string match SDF* $master]} {
        dict set scan_flops [$inst getName] 0
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
        lappend plain [$inst getName]
    }
}
foreach name $plain {
    set expected 0
    foreach pattern $plain_flops {
        if {[string match $pattern $name]} {
            set expected 1
        }
    }
    if {!$expected} {
        fault "flop $name has no scan twin"
    }
}

set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set output [[top_block] findBTerm "scan_out\[$chain\]"]
    lassign [driver_of $output] kind inst
    if {$kind ne "inst" || ![string match SDF* [[$inst getMaster] getName]]} {
        fault "scan_out\[$chain\] is not driven by a scan flop"
        continue
    }
    foreach pattern $chain_end_excluded {
        if {[string match $pattern [$inst getName]]} {
            fault "chain $chain ends on [$inst getName]"
        }
    }
    set domain [clock_source $inst]
    set length 0
    while {1} {
        set name [$inst getName]
        if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
            fault "chain $chain reaches $name twice or off the scan flops"
            break
        }
        dict set scan_flops $name 1
        incr length
        if {[clock_source $inst] ne $domain} {
            fault "chain $chain mixes $domain with [clock_source $inst] at $name"
        }
        lassign [driver_of [$inst findITerm SE]] kind source
        if {$kind ne "port" || $source ne "scan_en"} {
            fault "scan enable of $name does not come from scan_en"
        }
        lassign [driver_of [$inst findITerm SI]] kind source
        if {$kind eq "port"} {
            if {$source ne "scan_in\[$chain\]"} {
                fault "chain $chain starts at $source"
            }
            break
        }
        if {$kind ne "inst"} {
            fault "chain $chain is open at $name"
            break
        }
        set inst $source
    }
    incr chained $length
    puts "chain $chain: $length flops clocked from $domain"
}
if {$chained != [dict size $scan_flops]} {
    fault "[expr {[dict size $scan_flops] - $chained}] scan flops are in no chain"
}

# spares that a change order used, one line each: name, master, role and
# pin=net for every pin that the order connected
set used_spares {}
if {[info exists ::env(SPARES_USED)]} {
    set spares_used $::env(SPARES_USED)
    if {![file exists $spares_used]} {
        fault "no list of used spares $spares_used"
    } else {
        set channel [open $spares_used]
        set lines [split [read $channel] \n]
        close $channel
        foreach line $lines {
            set words [regexp -all -inline {\S+} $line]
            if {![llength $words]} {
                continue
            }
            set pins {}
            foreach word [lrange $words 3 end] {
                if {[regexp {^([^=]+)=(\S+)$} $word -> pin net]} {
                    dict set pins $pin $net
                }
            }
            if {[llength $words] < 4 || [dict size $pins] != [llength $words] - 3} {
                fault "unparsed line of $spares_used: $line"
                continue
            }
            dict set used_spares [lindex $words 0] [list [lindex $words 1] $pins]
        }
        if {![dict size $used_spares]} {
            fault "$spares_used lists no spare"
        }
    }
}

# spare cells: the stated set, the used ones on their listed nets and every
# other input on its cluster's tie cell
set spares 0
set used 0
for {set cluster 0} {$cluster < $spare_clusters} {incr cluster} {
    foreach {role master} $spare_cells {
        set name ${spare_prefix}${cluster}_$role
        set inst [[top_block] findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
            fault "spare cell $name of $master is missing"
            continue
        }
        incr spares
        set listed_pins {}
        if {[dict exists $used_spares $name]} {
            lassign [dict get $used_spares $name] listed_master listed_pins
            dict unset used_spares $name
            incr used
            if {$listed_master ne $master} {
                fault "used spare $name is listed as $listed_master, not $master"
            }
            dict for {pin listed_net} $listed_pins {
                set iterm [$inst findITerm $pin]
                if {$iterm eq "NULL"} {
                    fault "used spare $name has no pin $pin"
                    continue
                }
                set net [expr {[$iterm getNet] eq "NULL" ? "no net" : [[$iterm getNet] getName]}]
                if {$net ne $listed_net} {
                    fault "used spare pin $name/$pin is on $net, listed on $listed_net"
                }
            }
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [dict exists $listed_pins [[$iterm getMTerm] getName]]} {
                continue
            }
            set net [$iterm getNet]
            set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
            if {$driver eq "NULL" || [[$driver getInst] getName] ne "${spare_prefix}${cluster}_tie"} {
                fault "spare input $name/[[$iterm getMTerm] getName] is not tied by its cluster"
            }
        }
    }
}
foreach name [dict keys $used_spares] {
    fault "used spare $name is no spare cell of the floorplan"
}
puts "spare cells: $spares in $spare_clusters clusters"
if {[info exists spares_used]} {
    puts "used spares: $used, as $spares_used lists them"
}

if {[llength $faults]} {
    puts "check_floorplan: [llength $faults] faults"
    exit 1
}
if {[llength $open_items]} {
    puts "check_floorplan: pass, [llength $open_items] open"
} else {
    puts "check_floorplan: pass"
}
