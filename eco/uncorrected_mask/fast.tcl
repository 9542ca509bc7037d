# CTRL bit 2, uncorrected_report_mask, built from the spare cells
# Every tap is found from named registers and pins, and the script stops
# where one differs from the plan. The change is made in the fast session,
# because the clock leaf of the new flop is chosen by its sinks' hold slack
# at FF.

set order uncorrected_mask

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

# write tap
# CTRL bit 0 loads through AO32(E, D0, D0, Q, E_n), where E is the CTRL write
# enable or the domain's reset, and D0 is write data bit 0 cleared by the
# reset. Bit 2 takes E, E_n and the reset clear from it.
set event_enable [find_register {u_axi.ctrl_event_enable*}]
set corrected_enable [find_register {u_axi.ctrl_corrected_report_enable*}]
set select [driver [through_buffers [pin_net $event_enable D]]]
if {$select eq "NULL" || [master_of $select] ne "AO32x1_ASAP7_75t_R"} {
    order_fault "CTRL bit 0 does not load through an AO32"
}
set write_enable [pin_net $select A1]
set event_data [pin_net $select A2]
if {[pin_net $select A3] ne $event_data} {
    order_fault "the AO32 of CTRL bit 0 does not take its data on A2 and A3"
}
lassign [source_of [pin_net $select B1]] source inverted
if {$source ne [$event_enable getName] || !$inverted} {
    order_fault "the AO32 of CTRL bit 0 does not hold its own value on B1"
}
set write_hold [pin_net $select B2]
set inverter [driver $write_hold]
if {$inverter eq "NULL" || ![is_a $inverter INV] || [pin_net $inverter A] ne $write_enable} {
    order_fault "B2 of the AO32 of CTRL bit 0 is not the inverted write enable"
}

set data_gate [driver $event_data]
if {$data_gate eq "NULL" || ![is_a $data_gate AND2]} {
    order_fault "the data of CTRL bit 0 does not come from an AND2"
}
set reset_clear ""
set data_seen 0
foreach pin {A B} {
    set input [pin_net $data_gate $pin]
    lassign [source_of $input] source inverted
    if {[plain $source] eq "axi_wdata\[0\]" && !$inverted} {
        set data_seen 1
    } elseif {[string match {u_clock_reset.div2_reset*} $source] && !$inverted} {
        # the reset register has only QN, so its output is already the clear
        set reset_clear $input
        set reset_register $source
    }
}
if {!$data_seen || $reset_clear eq ""} {
    order_fault "the data of CTRL bit 0 is not axi_wdata\[0\] cleared by the clk_div2 reset"
}
set enable_sources [fanin_sources $write_enable]
foreach expected [list $reset_register axi_awaddr\[2\] axi_awaddr\[3\] axi_wstrb\[0\] axi_awvalid axi_wvalid] {
    if {[lsearch -exact [lmap name $enable_sources { plain $name }] $expected] < 0} {
        order_fault "$expected is not in the fan-in of the write enable $write_enable"
    }
}

# write data bit 2 after the input and hold buffers, where ERR_INJECT bit 2
# takes it
set write_data axi_wdata\[2\]
while {1} {
    set loads [input_loads $write_data]
    if {[llength $loads] != 1 || ![is_a [[lindex $loads 0] getInst] BUF]} {
        break
    }
    set write_data [pin_net [[lindex $loads 0] getInst] Y]
}
set inject_bit [find_register {u_axi.inject_bit\[0\]*}]
set inject_cells [fanin_cells [list $inject_bit]]
set data_taken 0
foreach iterm [input_loads $write_data] {
    if {[dict exists $inject_cells [[$iterm getInst] getName]]} {
        set data_taken 1
    }
}
if {!$data_taken} {
    order_fault "ERR_INJECT bit 2 does not take write data bit 2 from $write_data"
}
puts $plan "tap write_enable $write_enable: A1 of [$select getName] ([master_of $select]), [llength $enable_sources] registers and ports in its fan-in"
puts $plan "tap write_enable_n $write_hold: B2 of [$select getName]"
puts $plan "tap reset_clear $reset_clear: from $reset_register"
puts $plan "tap write_data $write_data: axi_wdata\[2\] after its buffers, as ERR_INJECT bit 2 takes it"

# read tap
# axi_rdata[2] loads through AO332(F, V, V, F, S, S2, F_n, Q): the read value
# V is taken while the fetch F is high. CTRL reads 0 on bit 2 in release 2.0,
# so V gains the CTRL select ANDed with the bit.
set read_register [find_register {u_axi.axi_rdata\[2\]*}]
set read_select [driver [through_buffers [pin_net $read_register D]]]
if {$read_select eq "NULL" || [master_of $read_select] ne "AO332x1_ASAP7_75t_R"} {
    order_fault "axi_rdata\[2\] does not load through an AO332"
}
lassign [source_of [pin_net $read_select A1]] source inverted
if {![string match {u_axi.read_fetch*} $source] || !$inverted} {
    order_fault "A1 of the AO332 of axi_rdata\[2\] is not the read fetch"
}
set read_other [pin_net $read_select A2]
if {[pin_net $read_select A3] ne $read_other} {
    order_fault "the AO332 of axi_rdata\[2\] does not take its read value on A2 and A3"
}
if {[llength [input_loads $read_other]] != 2} {
    order_fault "the read value $read_other of axi_rdata\[2\] has other loads"
}

# the CTRL select, from the read logic of CTRL bit 1: AO332 C1 and C2 take the
# select and the bit's own value
set read_one [find_register {u_axi.axi_rdata\[1\]*}]
set read_one_cells [fanin_cells [list $read_one]]
set ctrl_select ""
foreach iterm [input_loads [pin_net $corrected_enable QN]] {
    set inst [$iterm getInst]
    if {![is_a $inst INV]} {
        continue
    }
    foreach load [input_loads [pin_net $inst Y]] {
        set gate [$load getInst]
        if {[dict exists $read_one_cells [$gate getName]] && [master_of $gate] eq "AO332x1_ASAP7_75t_R" &&
            [[$load getMTerm] getName] eq "C2"} {
            set ctrl_select [pin_net $gate C1]
            set ctrl_gate $gate
        }
    }
}
if {$ctrl_select eq ""} {
    order_fault "no CTRL select beside CTRL bit 1 in the read logic of axi_rdata\[1\]"
}
set select_sources [fanin_sources $ctrl_select]
set address_bits [lsort [lmap inst [find_registers {u_axi.csr_read_address*}] { $inst getName }]]
if {$select_sources ne $address_bits || [llength $address_bits] != 10} {
    order_fault "the CTRL select $ctrl_select is not a decode of the ten read address bits"
}
puts $plan "tap read_value $read_other: A2 and A3 of [$read_select getName] ([master_of $read_select])"
puts $plan "tap ctrl_select $ctrl_select: C1 of [$ctrl_gate getName], a decode of csr_read_address\[11:2\]"

# record tap
# event_uncorrected drives the UNCORRECTED counter and the record logic. Only
# the record-side loads move: every load that is not in the fan-in of the
# counter's registers, found through buffers and inverters with its polarity.
set event_register [find_register {u_core.u_dir.event_uncorrected*}]
set counter_cells [fanin_cells [find_registers {u_core.u_csr.count_uncorrected*}]]
set record_loads {}
set counter_loads 0
set event_nets {}
set queue [list [pin_net $event_register QN] 1]
while {[llength $queue]} {
    set queue [lassign $queue name inverted]
    lappend event_nets $name $inverted
    foreach iterm [input_loads $name] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[[$inst getMaster] isSequential]} {
            if {$pin ni {SI}} {
                order_fault "event_uncorrected reaches the register [$inst getName] directly"
            }
            continue
        }
        if {[is_a $inst INV] || [is_a $inst BUF]} {
            lappend queue [pin_net $inst Y] [expr {$inverted ^ [is_a $inst INV]}]
            continue
        }
        if {[dict exists $counter_cells [$inst getName]]} {
            incr counter_loads
            continue
        }
        lappend record_loads [list $inst $pin $name $inverted]
    }
}
set record_cells [lsort -unique [lmap load $record_loads { [lindex $load 0] getName }]]
if {![llength $record_loads]} {
    order_fault "event_uncorrected has no record-side load"
}

# the same count in the resynthesized patched netlist: the loads of the gates
# that join event_uncorrected and the mask
proc read_netlist {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set drivers [dict create]
    set loads [dict create]
    set outputs [dict create]
    foreach statement [split $text ";"] {
        if {![regexp {^\s*(\w+)\s+(\S+)\s*\((.*)\)\s*$} $statement -> master name body]} {
            continue
        }
        foreach {-> pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $body] {
            if {$pin in {Y QN Q CON SN GCLK}} {
                dict set drivers $net $name
                dict lappend outputs $name $net
            } else {
                dict lappend loads $net [list $name $master $pin]
            }
        }
    }
    return [list $drivers $loads $outputs]
}
lassign [read_netlist $eco_netlist] synth_drivers synth_loads synth_outputs

proc synth_loads_of {net} {
    if {[dict exists $::synth_loads $net]} {
        return [dict get $::synth_loads $net]
    }
    return {}
}

proc synth_register_outputs {pattern} {
    set nets {}
    dict for {cell cell_nets} $::synth_outputs {
        if {[string match $pattern $cell]} {
            lappend nets {*}$cell_nets
        }
    }
    return $nets
}

# a net with its copies behind buffers and inverters
proc synth_family {nets} {
    set family $nets
    set queue $nets
    while {[llength $queue]} {
        set queue [lassign $queue name]
        foreach load [synth_loads_of $name] {
            lassign $load cell master
            if {[string match {INVx*} $master] || [string match {BUFx*} $master]} {
                foreach net [dict get $::synth_outputs $cell] {
                    lappend family $net
                    lappend queue $net
                }
            }
        }
    }
    return $family
}

set synth_event [synth_family [synth_register_outputs {\\u_core.u_dir.event_uncorrected*}]]
set synth_mask_register [synth_register_outputs {\\u_axi.uncorrected_report_mask*}]
if {[llength $synth_event] == 0 || [llength $synth_mask_register] != 1} {
    order_fault "the patched netlist $eco_netlist has no event_uncorrected or no uncorrected_report_mask"
}

# the mask after its scan forcing gate, and the gates that join it with
# event_uncorrected
set synth_mask {}
foreach load [synth_loads_of [lindex $synth_mask_register 0]] {
    lappend synth_mask {*}[dict get $synth_outputs [lindex $load 0]]
}
set synth_mask [synth_family $synth_mask]
set mask_cells {}
foreach mask $synth_mask {
    foreach load [synth_loads_of $mask] {
        lappend mask_cells [lindex $load 0]
    }
}
set joins {}
foreach net $synth_event {
    foreach load [synth_loads_of $net] {
        if {[lindex $load 0] in $mask_cells} {
            lappend joins [lindex $load 0]
        }
    }
}
set joins [lsort -unique $joins]
set synth_record_cells {}
foreach cell $joins {
    foreach net [dict get $synth_outputs $cell] {
        foreach load [synth_loads_of $net] {
            lappend synth_record_cells [lindex $load 0]
        }
    }
}
set synth_record_cells [lsort -unique $synth_record_cells]
puts $plan "tap record: [llength $record_loads] pins on [llength $record_cells] cells, $counter_loads counter loads left on event_uncorrected"
foreach load $record_loads {
    lassign $load inst pin name inverted
    puts $plan "  record load [$inst getName]/$pin ([master_of $inst]) on $name[expr {$inverted ? { (inverted)} : {}}]"
}
puts $plan "patched synthesis: [llength $joins] gate joins event_uncorrected and the mask, with [llength $synth_record_cells] loads"
if {[llength $record_cells] != [llength $synth_record_cells] || [llength $joins] != 1} {
    close $plan
    order_fault "[llength $record_cells] record-side loads of event_uncorrected, against [llength $synth_record_cells] in the patched synthesis"
}

# record count
# The records raised in a cycle are counted by a tree of full adders, and
# event_uncorrected, a clk_core register, enters it at the first level. The
# mask comes from clk_div2 and reaches the record logic some 170 ps later, so
# the raise term takes the second level's input of the link-failure record,
# whose inverted term moves to the first level. The count is a sum of one-bit
# terms, which a full adder takes in any order, so it is unchanged.
set first_adders [lmap load $record_loads {
    if {[is_a [lindex $load 0] FA]} { set load } else { continue }
}]
if {[llength $first_adders] != 1} {
    order_fault "event_uncorrected enters [llength $first_adders] full adders of the record count, not one"
}
lassign [lindex $first_adders 0] first_adder first_pin first_net first_inverted
if {!$first_inverted} {
    order_fault "event_uncorrected enters the record count at its own polarity"
}
set second_adders {}
foreach iterm [input_loads [pin_net $first_adder SN]] {
    if {[is_a [$iterm getInst] FA]} {
        lappend second_adders [$iterm getInst]
    }
}
if {[llength $second_adders] != 1} {
    order_fault "the first adder [$first_adder getName] feeds [llength $second_adders] adders, not one"
}
set second_adder [lindex $second_adders 0]
set link_pin ""
foreach pin {A B CI} {
    set name [pin_net $second_adder $pin]
    set inst [driver $name]
    if {$inst eq "NULL" || ![is_a $inst INV]} {
        continue
    }
    set sources [lmap source [fanin_sources $name] { plain $source }]
    if {[llength $sources] == 2 && [lsearch -glob $sources {u_clock_reset.link_reset_start*}] >= 0} {
        set link_pin $pin
        set link_term $name
        set link_term_n [pin_net $inst A]
        set link_sources $sources
    }
}
if {$link_pin eq ""} {
    order_fault "the second adder [$second_adder getName] takes no link-failure record term"
}
puts $plan "tap count: event_uncorrected enters [$first_adder getName]/$first_pin, the link-failure term $link_term enters [$second_adder getName]/$link_pin ([join $link_sources {, }]), its inverse is $link_term_n"

# scan_mode at its own polarity, nearest to the CTRL registers
set ctrl_point [mean_point [list $event_enable $corrected_enable]]
set scan_nets {}
set queue [list [[[top_block] findBTerm scan_mode] getNet] 0]
while {[llength $queue]} {
    set queue [lassign $queue net inverted]
    set nearest Inf
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal]} {
            set nearest [expr {min($nearest, [distance [centre $inst] $ctrl_point])}]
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
set read_point [centre $read_select]
set record_point [mean_point [lmap load $record_loads { lindex $load 0 }]]
foreach {tap point} [list write $ctrl_point read $read_point record $record_point] {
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

# the flop, nearest to the CTRL registers
set flop [take_spare DFFHQNx1_ASAP7_75t_R $ctrl_point]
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

# event_uncorrected at its own polarity, nearest to the record logic
set event ""
set nearest Inf
foreach {name inverted} $event_nets {
    set inst [driver $name]
    if {!$inverted && [distance [centre $inst] $record_point] < $nearest} {
        set event $name
        set nearest [distance [centre $inst] $record_point]
    }
}
if {$event eq ""} {
    order_fault "event_uncorrected has no net at its own polarity"
}
puts $plan "tap event $event: event_uncorrected at its own polarity, [um $nearest] um from the record loads"

# the gates, each placed from the nearest free spare to its tap
# name, master, tap, inputs, output
# The crossing into the record logic has the least slack, so its gates take
# the nearest spares first: the scan forcing NOR beside the flop, an inverter
# that drives the wire to the record logic, and one NAND there, which gives
# the inverted raise term that most record loads take.
# The gate that holds the bit also loads the flop, so it goes beside it.
set gates {
    mask NOR2x1_ASAP7_75t_R write {A mask_n B scan_mode} mask
    mask_drive INVx1_ASAP7_75t_R write {A mask} mask_far_n
    raise_n NAND2x1_ASAP7_75t_R record {A event B mask_far_n} raise_n
    raise INVx1_ASAP7_75t_R record {A raise_n} raise
    keep NOR2x1_ASAP7_75t_R write {A write_enable B mask_n} keep
    read_term_n NAND2x1_ASAP7_75t_R read {A ctrl_select B mask} read_term_n
    read_other_n INVx1_ASAP7_75t_R read {A read_other} read_other_n
    read_value NAND2x1_ASAP7_75t_R read {A read_other_n B read_term_n} read_value
    write_data_n NAND2x1_ASAP7_75t_R write {A write_data B reset_clear} write_data_n
    write_set NOR2x1_ASAP7_75t_R write {A write_data_n B write_hold} write_set
    next_n NOR2x1_ASAP7_75t_R write {A write_set B keep} next_n
    next INVx1_ASAP7_75t_R write {A next_n} next
}
set points [dict create write $flop_point read $read_point record $record_point]
set taps [dict create write_data $write_data reset_clear $reset_clear write_hold $write_hold \
    write_enable $write_enable scan_mode $scan_net ctrl_select $ctrl_select read_other $read_other \
    event $event]

set used [list [list $flop mask_flop]]
foreach {name master tap inputs output} $gates {
    lappend used [list [take_spare $master [dict get $points $tap]] $name $inputs $output]
}

# the new nets
set new_nets {}
foreach name {mask_n next write_data_n write_set keep next_n mask read_term_n read_other_n read_value mask_far_n raise raise_n} {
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
    if {$name eq "mask_flop"} {
        rewire [$inst findITerm D] [dict get $taps next]
        rewire [$inst findITerm CLK] $leaf
        rewire [$inst findITerm QN] [dict get $taps mask_n]
        continue
    }
    foreach {pin source} $inputs {
        rewire [$inst findITerm $pin] [dict get $taps $source]
    }
    rewire [$inst findITerm Y] [dict get $taps $output]
}
rewire [$read_select findITerm A2] [dict get $taps read_value]
rewire [$read_select findITerm A3] [dict get $taps read_value]
foreach load $record_loads {
    lassign $load inst pin name inverted
    if {$inst eq $first_adder} {
        continue
    }
    rewire [$inst findITerm $pin] [dict get $taps [expr {$inverted ? "raise_n" : "raise"}]]
}
rewire [$first_adder findITerm $first_pin] $link_term_n
rewire [$second_adder findITerm $link_pin] [dict get $taps raise]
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
set mask_route [distance [centre [lindex [lsearch -inline -index 1 $used mask_drive] 0]] [centre [lindex [lsearch -inline -index 1 $used raise_n] 0]]]
puts $plan "mask route to the record logic [um $mask_route] um"
puts $plan "nets planned: [dict size $touched] ([llength $new_nets] new, [expr {[dict size $touched] - [llength $new_nets]}] existing)"
foreach name [lsort [dict keys $touched]] {
    puts $plan "  net $name"
}
close $plan
puts [exec cat $reports/${order}_plan.rpt]
