# the ERR_INJECT pending flag of release 2.3, built from the spare cells
# Every tap is found from named registers and pins, and the script stops
# where one differs from the plan. The change is made in the fast session,
# because the clock leaf of the new flop is chosen by its sinks' hold slack
# at FF.

set order inject_handshake

# spares within this distance of a tap count as in reach, and a clock leaf
# within the shorter one, so that the new branch adds little skew
set reach [dbu 30.0]
set clock_reach [dbu 10.0]

proc order_fault {message} {
    error "$::order: $message"
}

# names as written, without the escapes of bus brackets
proc plain {name} {
    return [string map {\\ {}} $name]
}

proc find_registers {pattern} {
    set found {}
    foreach inst [[top_block] getInsts] {
        if {[string match $pattern [plain [$inst getName]]] && [[$inst getMaster] isSequential]} {
            lappend found $inst
        }
    }
    return $found
}

proc find_register {pattern} {
    set found [find_registers $pattern]
    if {[llength $found] != 1} {
        order_fault "[llength $found] registers match $pattern, not one"
    }
    return [lindex $found 0]
}

proc net {name} {
    set net [[top_block] findNet $name]
    if {$net eq "NULL"} {
        order_fault "no net $name"
    }
    return $net
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        order_fault "[$inst getName]/$pin is not connected"
    }
    return [[$iterm getNet] getName]
}

proc driver {name} {
    foreach iterm [[net $name] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc is_a {inst kind} {
    return [string match ${kind}x* [master_of $inst]]
}

proc input_loads {name} {
    set loads {}
    foreach iterm [[net $name] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# a net traced back through buffers
proc through_buffers {name} {
    while {1} {
        set inst [driver $name]
        if {$inst eq "NULL" || ![is_a $inst BUF]} {
            return $name
        }
        set name [pin_net $inst A]
    }
}

# the cell or port behind buffers and inverters, and whether it is inverted
proc source_of {name} {
    set inverted 0
    while {1} {
        set inst [driver $name]
        if {$inst eq "NULL"} {
            set bterms [[net $name] getBTerms]
            if {[llength $bterms] != 1} {
                order_fault "net $name has neither a driving cell nor one port"
            }
            return [list [[lindex $bterms 0] getName] $inverted]
        }
        if {[is_a $inst INV]} {
            set inverted [expr {!$inverted}]
        } elseif {![is_a $inst BUF]} {
            return [list [$inst getName] $inverted]
        }
        set name [pin_net $inst A]
    }
}

# the registers and ports in the fan-in of a net
proc fanin_sources {name} {
    set seen [dict create $name 1]
    set queue [list $name]
    set sources {}
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach bterm [[net $current] getBTerms] {
            lappend sources [$bterm getName]
        }
        set inst [driver $current]
        if {$inst eq "NULL"} {
            continue
        }
        if {[[$inst getMaster] isSequential]} {
            lappend sources [$inst getName]
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input [[$iterm getNet] getName]
                if {![dict exists $seen $input]} {
                    dict set seen $input 1
                    lappend queue $input
                }
            }
        }
    }
    return [lsort -unique $sources]
}

# the combinational cells in the fan-in of the data pins of some registers
proc fanin_cells {registers} {
    set cells [dict create]
    set queue {}
    foreach inst $registers {
        lappend queue [pin_net $inst D]
    }
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[dict exists $seen $current]} {
            continue
        }
        dict set seen $current 1
        set inst [driver $current]
        if {$inst eq "NULL" || [[$inst getMaster] isSequential]} {
            continue
        }
        dict set cells [$inst getName] 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend queue [[$iterm getNet] getName]
            }
        }
    }
    return $cells
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc mean_point {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [centre $inst] cx cy
        incr x $cx
        incr y $cy
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc um {dbu} {
    return [format %.1f [microns $dbu]]
}

proc point_um {point} {
    lassign $point x y
    return "([um $x], [um $y])"
}

set plan [open $reports/${order}_plan.rpt w]

# arm tap
# The arm loads through AND3(clear, used_n, M), where M is
# AO32(arm, W_n, W_n, D0, W) and W the ERR_INJECT write enable. The flag takes
# the place of the arm on the hold input A1 and on the two read terms, and
# the core keeps the arm itself.
set arm [find_register {u_axi.inject_arm*}]
set used_register [find_register {u_core.u_dir.inject_used*}]
set arm_gate [driver [through_buffers [pin_net $arm D]]]
if {$arm_gate eq "NULL" || [master_of $arm_gate] ne "AND3x1_ASAP7_75t_R"} {
    order_fault "the arm does not load through an AND3"
}
set used_n ""
set reset_clear ""
set arm_select ""
foreach pin {A B C} {
    set input [pin_net $arm_gate $pin]
    lassign [source_of $input] source inverted
    if {[string match {u_core.u_dir.inject_used*} [plain $source]] && !$inverted} {
        set used_n $input
    } elseif {[string match {u_clock_reset.div2_reset*} [plain $source]] && !$inverted} {
        # the reset register has only QN, so its output is already the clear
        set reset_clear $input
        set reset_register $source
    } elseif {[driver $input] ne "NULL" && [master_of [driver $input]] eq "AO32x1_ASAP7_75t_R"} {
        set arm_select [driver $input]
    }
}
if {$used_n eq "" || $reset_clear eq "" || $arm_select eq ""} {
    order_fault "the AND3 of the arm does not join the use, the clk_div2 reset clear and a select"
}
if {[pin_net $used_register QN] ne $used_n} {
    order_fault "the arm does not take QN of [$used_register getName]"
}

set arm_net [pin_net $arm_select A1]
lassign [source_of $arm_net] source inverted
if {$source ne [$arm getName] || !$inverted || [driver $arm_net] eq "NULL" || ![is_a [driver $arm_net] INV]} {
    order_fault "A1 of the select of the arm is not the arm through one inverter"
}
set arm_n [pin_net $arm QN]
set write_hold [pin_net $arm_select A2]
set write_enable [pin_net $arm_select B2]
if {[pin_net $arm_select A3] ne $write_hold} {
    order_fault "the select of the arm does not take the inverted write enable on A2 and A3"
}
set inverter [driver $write_hold]
if {$inverter eq "NULL" || ![is_a $inverter INV] || [pin_net $inverter A] ne $write_enable} {
    order_fault "A2 of the select of the arm is not the inverted write enable"
}
lassign [source_of [pin_net $arm_select B1]] source inverted
if {[plain $source] ne "axi_wdata\[0\]" || $inverted} {
    order_fault "B1 of the select of the arm is not axi_wdata\[0\]"
}
set enable_sources [lmap name [fanin_sources $write_enable] { plain $name }]
foreach expected {axi_awaddr[2] axi_awaddr[3] axi_awaddr[4] axi_awaddr[5] axi_wstrb[0] axi_awvalid axi_wvalid} {
    if {[lsearch -exact $enable_sources $expected] < 0} {
        order_fault "$expected is not in the fan-in of the write enable $write_enable"
    }
}
puts $plan "tap arm $arm_net: A1 of [$arm_select getName] ([master_of $arm_select]), the arm of [$arm getName] through [[driver $arm_net] getName]"
puts $plan "tap arm_n $arm_n: QN of [$arm getName]"
puts $plan "tap used_n $used_n: QN of [$used_register getName], on [$arm_gate getName] ([master_of $arm_gate])"
puts $plan "tap write_enable $write_enable: B2 of [$arm_select getName], [llength $enable_sources] registers and ports in its fan-in"

# the loads of the arm: the hold input, one read term of ERR_INJECT bit 0 and
# one of STATUS bit 14 move, and every other load must be in the core
set groups [dict create \
    hold [fanin_cells [list $arm]] \
    read_inject [fanin_cells [list [find_register {u_axi.axi_rdata\[0\]*}]]] \
    read_status [fanin_cells [list [find_register {u_axi.axi_rdata\[14\]*}]]] \
    core [fanin_cells [concat [find_registers {u_core.u_dir.inject_taken*}] [find_registers {u_core.u_dir.s1_inject\$*}] [list $used_register]]]]
set moved {}
set kept {}
foreach iterm [input_loads $arm_net] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set found {}
    dict for {group cells} $groups {
        if {[dict exists $cells [$inst getName]]} {
            lappend found $group
        }
    }
    if {$found eq "core"} {
        lappend kept [list $inst $pin]
    } elseif {[llength $found] == 1} {
        lappend moved [list $inst $pin $found]
    } else {
        order_fault "the load [$inst getName]/$pin of the arm is in [expr {[llength $found] ? [join $found {, }] : {no expected cone}}]"
    }
}
set moved_groups [lsort [lmap load $moved { lindex $load 2 }]]
if {$moved_groups ne {hold read_inject read_status}} {
    order_fault "the arm's loads to move are in $moved_groups, not once in each of hold, read_inject and read_status"
}
foreach load $moved {
    lassign $load inst pin group
    puts $plan "  arm load $group [$inst getName]/$pin ([master_of $inst]) moves to the armed term"
}
foreach load $kept {
    lassign $load inst pin
    puts $plan "  arm load core [$inst getName]/$pin ([master_of $inst]) stays"
}

# write tap
# ERR_INJECT bit 2 loads through AO32(E, D2, clear, Q, E_n), where E is the
# write enable or the domain's reset. The flag takes E and E_n from it, and
# write data bit 0 cleared by the reset from the AND2 beside the arm.
set bit_register [find_register {u_axi.inject_bit\[0\]*}]
set bit_select [driver [through_buffers [pin_net $bit_register D]]]
if {$bit_select eq "NULL" || [master_of $bit_select] ne "AO32x1_ASAP7_75t_R"} {
    order_fault "ERR_INJECT bit 2 does not load through an AO32"
}
set enable [pin_net $bit_select A1]
set enable_n [pin_net $bit_select B2]
foreach {name kind} [list $enable OR2 $enable_n NOR2] {
    set gate [driver $name]
    if {$gate eq "NULL" || ![is_a $gate $kind]} {
        order_fault "$name of ERR_INJECT bit 2 is not driven by an $kind"
    }
    set inputs [lsort [lmap pin {A B} { pin_net $gate $pin }]]
    set other [lsearch -all -inline -not -exact $inputs $write_enable]
    if {[llength $other] != 1} {
        order_fault "the $kind of $name does not take the write enable $write_enable"
    }
    lassign [source_of [lindex $other 0]] source inverted
    if {$source ne $reset_register || !$inverted} {
        order_fault "the $kind of $name does not take the clk_div2 reset"
    }
}
set data_clear ""
foreach iterm [input_loads $reset_clear] {
    set gate [$iterm getInst]
    if {![is_a $gate AND2]} {
        continue
    }
    foreach pin {A B} {
        set input [pin_net $gate $pin]
        if {$input eq $reset_clear} {
            continue
        }
        lassign [source_of $input] source inverted
        if {[plain $source] eq "axi_wdata\[0\]" && !$inverted} {
            lappend data_clear [pin_net $gate Y]
        }
    }
}
if {[llength $data_clear] != 1} {
    order_fault "[llength $data_clear] AND2 gates take axi_wdata\[0\] and the reset clear $reset_clear, not one"
}
set data_clear [lindex $data_clear 0]
puts $plan "tap enable $enable: A1 of [$bit_select getName], the write enable or the clk_div2 reset"
puts $plan "tap enable_n $enable_n: B2 of [$bit_select getName]"
puts $plan "tap data_clear $data_clear: axi_wdata\[0\] and the reset clear $reset_clear, from [[driver $data_clear] getName]"

# scan_mode at its own polarity, nearest to the arm
set arm_point [centre $arm]
set scan_nets {}
set queue [list [[[top_block] findBTerm scan_mode] getNet] 0]
while {[llength $queue]} {
    set queue [lassign $queue net inverted]
    set nearest Inf
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal]} {
            set nearest [expr {min($nearest, [distance [centre $inst] $arm_point])}]
            if {[is_a $inst INV] || [is_a $inst BUF]} {
                lappend queue [[$inst findITerm Y] getNet] [expr {$inverted ^ [is_a $inst INV]}]
            }
        }
    }
    if {!$inverted} {
        lappend scan_nets [list [$net getName] $nearest]
    }
}
set scan_net [lindex [lsort -integer -index 1 $scan_nets] 0 0]
puts $plan "tap scan_mode $scan_net: [llength $scan_nets] nets carry scan_mode at its own polarity, this one nearest"

# spares
proc cluster_of {name} {
    regexp "^${::spare_prefix}(\\d+)_" $name -> cluster
    return $cluster
}
set free {}
for {set cluster 0} {$cluster < $spare_clusters} {incr cluster} {
    set tie ${spare_prefix}${cluster}_low
    foreach {role master} $spare_cells {
        if {$role eq "tie"} {
            continue
        }
        set inst [[top_block] findInst ${spare_prefix}${cluster}_$role]
        if {$inst eq "NULL"} {
            order_fault "spare ${spare_prefix}${cluster}_$role is missing"
        }
        set tied 1
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne $tie)} {
                set tied 0
            }
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                set tied 0
            }
        }
        if {$tied} {
            lappend free $inst
        }
    }
}

# the spares of one master within reach of a point, nearest first
proc spares_near {master point} {
    set found {}
    foreach inst $::free {
        if {[master_of $inst] eq $master} {
            lappend found [list $inst [distance [centre $inst] $point]]
        }
    }
    return [lsort -integer -index 1 $found]
}

proc take_spare {master point} {
    set near [spares_near $master $point]
    if {![llength $near]} {
        order_fault "no free $master left"
    }
    lassign [lindex $near 0] inst gap
    if {$gap > $::reach} {
        order_fault "the nearest free $master is [um $gap] um away, beyond reach"
    }
    set ::free [lsearch -all -inline -not -exact $::free $inst]
    return $inst
}

# clusters within reach of each tap
set read_point [mean_point [lmap load $moved { lindex $load 0 }]]
foreach {tap point} [list arm $arm_point read $read_point] {
    set clusters {}
    foreach inst $free {
        set gap [distance [centre $inst] $point]
        if {$gap <= $reach} {
            set cluster [cluster_of [$inst getName]]
            if {![dict exists $clusters $cluster] || $gap < [dict get $clusters $cluster]} {
                dict set clusters $cluster $gap
            }
        }
    }
    set line "reach $tap at [point_um $point]:"
    foreach {cluster gap} [lsort -stride 2 -index 1 -integer $clusters] {
        append line " cluster $cluster [um $gap] um"
    }
    puts $plan $line
}

# the flop, nearest to the arm
set flop [take_spare DFFHQNx1_ASAP7_75t_R $arm_point]
set flop_point [centre $flop]

# the clock leaf: of the clk_div2 leaves within reach of the flop, the one
# whose sinks capture with the most hold slack at FF
set leaves [dict create]
foreach register [all_registers -clock clk_div2 -edge_triggered -cells] {
    set inst [[top_block] findInst [get_full_name $register]]
    if {$inst eq "NULL"} {
        continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} {
        continue
    }
    dict lappend leaves [$clock getName] $inst
}
set candidates {}
dict for {leaf sinks} $leaves {
    set gap Inf
    set worst Inf
    foreach inst $sinks {
        set gap [expr {min($gap, [distance [centre $inst] $flop_point])}]
        set pin [get_pins -quiet [$inst getName]/D]
        if {[llength $pin]} {
            set slack [get_property $pin slack_min]
            if {[string is double -strict $slack]} {
                set worst [expr {min($worst, $slack)}]
            }
        }
    }
    if {$gap <= $clock_reach} {
        lappend candidates [list $leaf $worst $gap [llength $sinks]]
    }
}
if {![llength $candidates]} {
    order_fault "no clk_div2 leaf within reach of [$flop getName]"
}
set candidates [lsort -real -decreasing -index 1 $candidates]
foreach candidate $candidates {
    lassign $candidate leaf worst gap sinks
    puts $plan "leaf $leaf: $sinks sinks, least hold slack [format %.1f $worst] ps at FF, nearest sink [um $gap] um"
}
set leaf [lindex $candidates 0 0]
puts $plan "leaf chosen $leaf"

# the gates, each placed from the nearest free spare to its tap
# name, master, tap, inputs, output
# The flag's next state is E D0 + E_n P used, with D0 cleared by the reset and
# P forced low in scan mode. The armed term replaces the arm where the arm is
# held and read.
set gates {
    live NOR2x1_ASAP7_75t_R flag {A pending_n B scan_mode} live
    seen NOR2x1_ASAP7_75t_R flag {A used_n B enable} seen
    hold_n NAND2x1_ASAP7_75t_R flag {A live B seen} hold_n
    set_n NAND2x1_ASAP7_75t_R flag {A enable B data_clear} set_n
    next NAND2x1_ASAP7_75t_R flag {A set_n B hold_n} next
    live_n INVx1_ASAP7_75t_R read {A live} live_n
    armed NAND2x1_ASAP7_75t_R read {A arm_n B live_n} armed
}
set points [dict create flag [mean_point [list $flop $arm]] read [mean_point [list $arm $arm_select {*}[lmap load $moved { lindex $load 0 }]]]]
set taps [dict create arm_n $arm_n used_n $used_n enable $enable data_clear $data_clear scan_mode $scan_net]

set used [list [list $flop pending_flop]]
foreach {name master tap inputs output} $gates {
    lappend used [list [take_spare $master [dict get $points $tap]] $name $inputs $output]
}

# the new nets
set new_nets {}
foreach name {pending_n live seen hold_n set_n next live_n armed} {
    set net [odb::dbNet_create [top_block] ${order}_$name]
    if {$net eq "NULL"} {
        order_fault "net ${order}_$name exists already"
    }
    dict set taps $name [$net getName]
    lappend new_nets [$net getName]
}

# the connections
# Spares and their tie nets are under dont_touch, which a connection must
# lift first.
set touched [dict create]
proc rewire {iterm name} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        dict set ::touched [$old getName] 1
        $iterm disconnect
    }
    set net [net $name]
    $net setDoNotTouch 0
    $iterm connect $net
    dict set ::touched $name 1
}

set ties {}
foreach entry $used {
    lassign $entry inst name inputs output
    $inst setDoNotTouch 0
    lappend ties ${spare_prefix}[cluster_of [$inst getName]]_low
    if {$name eq "pending_flop"} {
        rewire [$inst findITerm D] [dict get $taps next]
        rewire [$inst findITerm CLK] $leaf
        rewire [$inst findITerm QN] [dict get $taps pending_n]
        continue
    }
    foreach {pin source} $inputs {
        rewire [$inst findITerm $pin] [dict get $taps $source]
    }
    rewire [$inst findITerm Y] [dict get $taps $output]
}
foreach load $moved {
    lassign $load inst pin
    rewire [$inst findITerm $pin] [dict get $taps armed]
}
dict set touched $arm_net 1
foreach tie [lsort -unique $ties] {
    [net $tie] setDoNotTouch 1
}

# the list of spares used, which the floorplan check holds the layout to
set listing [open $reports/spares_used.rpt w]
foreach entry $used {
    set inst [lindex $entry 0]
    set line "[$inst getName] [master_of $inst] [lindex $entry 1]"
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        append line " [[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
    }
    puts $listing $line
}
close $listing

set clusters [lsort -unique -integer [lmap entry $used { cluster_of [[lindex $entry 0] getName] }]]
puts $plan "spares used: [llength $used] from clusters [join $clusters {, }]"
foreach entry $used {
    lassign $entry inst name
    puts $plan "  $name [$inst getName] [master_of $inst] at [point_um [centre $inst]]"
}

# route lengths of the new nets, as the half perimeter of their pins
foreach name $new_nets {
    set xs {}
    set ys {}
    foreach iterm [[net $name] getITerms] {
        lassign [centre [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    puts $plan "length $name [um $span] um over [llength $xs] pins"
}
# slack through each new gate and at the flop, at FF with the new wires
# estimated; sign-off gives the slow corner
foreach entry $used {
    lassign $entry inst name
    set pin [expr {$name eq "pending_flop" ? "D" : "Y"}]
    set slacks {}
    foreach property {slack_max slack_min} {
        set slack [get_property [get_pins [$inst getName]/$pin] $property]
        if {![string is double -strict $slack]} {
            order_fault "no $property at [$inst getName]/$pin"
        }
        lappend slacks [format %.1f $slack]
    }
    puts $plan "slack $name [$inst getName]/$pin: setup [lindex $slacks 0] ps, hold [lindex $slacks 1] ps at FF"
}
puts $plan "nets planned: [dict size $touched] ([llength $new_nets] new, [expr {[dict size $touched] - [llength $new_nets]}] existing)"
foreach name [lsort [dict keys $touched]] {
    puts $plan "  net $name"
}
close $plan
puts [exec cat $reports/${order}_plan.rpt]
