source flow/settings.tcl
source flow/common.tcl
source flow/session.tcl
source flow/clocks.tcl

load_session placed slow func placement

# channel keep-outs
# Global placement has left the pin channels at their density. The legalizer
# takes even a soft blockage for a full one once cells move, and would empty
# the channels, so the blockages go before anything is placed here.
foreach blockage [[top_block] getBlockages] {
    if {[$blockage getInstance] eq "NULL"} {
        odb::dbBlockage_destroy $blockage
    }
}

# clock cells of the clock and reset unit
# Global placement resized some of them, so each gets the LVT cell that its
# wrapper names again and stays untouched from here on.
set clock_cells {
    u_clock_reset.u_root_mux.u_cell AO22x2_ASAP7_75t_L
    u_clock_reset.u_root_mux.u_select_inverter INVx2_ASAP7_75t_L
    u_clock_reset.u_div2_flop.u_cell DFFHQNx1_ASAP7_75t_L
    u_clock_reset.u_div4_flop0.u_cell DFFHQNx1_ASAP7_75t_L
    u_clock_reset.u_div4_flop1.u_cell DFFHQNx1_ASAP7_75t_L
    u_clock_reset.u_div2_mux.u_cell AO22x2_ASAP7_75t_L
    u_clock_reset.u_div2_mux.u_select_inverter INVx2_ASAP7_75t_L
    u_clock_reset.u_div4_mux.u_cell AO22x2_ASAP7_75t_L
    u_clock_reset.u_div4_mux.u_select_inverter INVx2_ASAP7_75t_L
    u_clock_reset.u_div2_buffer.u_cell BUFx4_ASAP7_75t_L
    u_clock_reset.u_div4_buffer.u_cell BUFx4_ASAP7_75t_L
}

# the end of the trunk: the free point nearest the core centre
set core [[top_block] getCoreArea]
set centre [free_point [microns [expr {([$core xMin] + [$core xMax]) / 2}]] [microns [expr {([$core yMin] + [$core yMax]) / 2}]]]
lassign $centre trunk_x trunk_y
puts "trunk end at [format %.2f $trunk_x] [format %.2f $trunk_y]"

dict for {name master} $clock_cells {
    set inst [[top_block] findInst $name]
    if {$inst eq "NULL"} {
        error "clock cell $name is missing"
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
    set_dont_touch [get_cells [$inst getName]]
    place_inst -name $name -location $centre -status PLACED
    set_dont_touch [get_cells $name]
}

# the gates of the divider loops stand beside the divider flops, because a
# divider flop drives its output net in series with the divided tree
foreach name {u_clock_reset.u_div2_flop.u_cell u_clock_reset.u_div4_flop0.u_cell u_clock_reset.u_div4_flop1.u_cell} {
    foreach pin {D QN} {
        set net [[[[top_block] findInst $name] findITerm $pin] getNet]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![dict exists $clock_cells [$inst getName]] && ![[$inst getMaster] isSequential]} {
                place_inst -name [$inst getName] -location $centre -status PLACED
            }
        }
    }
}

# trunk from the south pin
# one buffer at the pin drives the trunk wire to the root multiplexer
set trunk_cell BUFx12f_ASAP7_75t_L
set root_mux [[top_block] findInst u_clock_reset.u_root_mux.u_cell]
set pin_box [[[top_block] findBTerm clk_core] getBBox]
set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set trunk_buffer [insert_buffer -buffer_cell $trunk_cell -net clk_core \
    -location [list $pin_x [expr {[microns [$core yMin]] + 1.0}]] -buffer_name clock_trunk -net_name clock_trunk]
set_dont_touch $trunk_buffer

# divided trees apart from the clk_core tree
# The root multiplexer drives the divider flops and the bypass multiplexers
# alone, and one buffer beside it starts the clk_core tree, so the dividers
# stay out of that tree's balance.
set root_net [[$root_mux findITerm Y] getNet]
set macro_clocks {}
set core_sinks {}
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [dict exists $clock_cells [$inst getName]]} {
        continue
    }
    if {[[$inst getMaster] isBlock]} {
        lappend macro_clocks $iterm
    } else {
        lappend core_sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
}

# SRAM clock pins leave the net before the tree and join it afterwards, or
# the tree builder gives them a tree of their own
foreach iterm $macro_clocks {
    $iterm disconnect
}

set core_root_cell BUFx12f_ASAP7_75t_L
set core_root [insert_buffer -buffer_cell $core_root_cell -load_pins $core_sinks \
    -location [list [expr {$trunk_x + 1.0}] $trunk_y] -buffer_name clock_core_root -net_name clock_core_root]
set_dont_touch $core_root
set core_root_net [[[[top_block] findInst [get_full_name $core_root]] findITerm Y] getNet]

detailed_placement
check_placement

# clock gates copied by location
# The larger banks lie spread over the logic that reads them, up to the width
# of the core, and one gate would need a tree of its own far behind the free
# registers. Each gate's registers are split in halves across the longer side
# until a group spans at most 25 um and holds at most 16, and each group gets a copy of the gate,
# with the same enable, at its centre, so that every gate drives one local
# group as a leaf buffer does.
set gate_group_span 25.0
set gate_group_least 2
set gate_group_most 16

proc sink_groups {sinks} {
    if {[llength $sinks] <= $::gate_group_least} {
        return [list $sinks]
    }
    set xs [lsort -real [lmap sink $sinks { lindex $sink 1 }]]
    set ys [lsort -real [lmap sink $sinks { lindex $sink 2 }]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {max($width, $height) <= $::gate_group_span && [llength $sinks] <= $::gate_group_most} {
        return [list $sinks]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]]] [sink_groups [lrange $sorted $half end]]]
}

set gate_copies 0
foreach inst [[top_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set gated_net [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $iterm [microns $x] [microns $y]]
        }
    }
    set groups [sink_groups $sinks]
    $gated_net setSigType CLOCK
    set copy 0
    foreach group $groups {
        set x [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / [llength $group]}]
        if {$copy == 0} {
            set gate $inst
        } else {
            set gate [odb::dbInst_create [top_block] [$inst getMaster] "[$inst getName]_copy$copy"]
            foreach pin {CLK ENA SE} {
                [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set net [odb::dbNet_create [top_block] "[$gated_net getName]_copy$copy"]
            $net setSigType CLOCK
            [$gate findITerm GCLK] connect $net
            foreach sink $group {
                [lindex $sink 0] connect $net
            }
            incr gate_copies
        }
        $gate setLocation [expr {round($x * [[top_block] getDbUnitsPerMicron])}] [expr {round($y * [[top_block] getDbUnitsPerMicron])}]
        $gate setPlacementStatus PLACED
        incr copy
    }
}
puts "clock gates: $gate_copies copies by location"
detailed_placement

# clock gates sized for their registers, so that a gate drives its bank
# directly within the slew aim, and its delay is part of the branch that the
# tree builder balances
set gate_sizes {6 ICGx1_ASAP7_75t_L 12 ICGx2_ASAP7_75t_L 16 ICGx3_ASAP7_75t_L}
set gate_largest ICGx4_ASAP7_75t_L
set gate_count {}

foreach inst [[top_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set sinks [llength [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} { set iterm } else { continue }
    }]]
    set master $gate_largest
    foreach {most cell} $gate_sizes {
        if {$sinks <= $most} {
            set master $cell
            break
        }
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
    set_dont_touch [get_cells [$inst getName]]
    dict incr gate_count $master
}
puts "clock gates: $gate_count"
detailed_placement

# trees
# skew is bounded, or the tree builder spends it on timing; the slew aim
# leaves room under the 60 ps limit at the typical corner
set clock_tree_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_cell BUFx12f_ASAP7_75t_L
set clock_max_skew 40
set clock_max_slew 50
set tree_nets [list [$core_root_net getName]]
foreach name {u_clock_reset.u_div2_buffer.u_cell u_clock_reset.u_div4_buffer.u_cell} {
    lappend tree_nets [[[[[top_block] findInst $name] findITerm Y] getNet] getName]
}
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_tree_cells -root_buf $clock_root_cell \
    -max_skew $clock_max_skew -max_slew $clock_max_slew -apply_ndr root_only
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# a gate whose registers see a slow clock edge takes the next size
# The sizes by register count leave some spread groups slow, and sign-off
# holds every register clock pin to 60 ps at TT. The aim is at SS, on the
# estimated wires, with the edges that the first tree gives the gates.
set gate_slew_aim 55
set gate_ladder {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
for {set pass 0} {$pass < 4} {incr pass} {
    set resized 0
    set still_slow 0
    foreach inst [[top_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match ICG* $master]} {
            continue
        }
        set slew 0
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                set slew [expr {max($slew, [get_property $pin slew_max])}]
            }
        }
        if {$slew <= $gate_slew_aim} {
            continue
        }
        set step [lsearch -exact $gate_ladder $master]
        if {$step < 0 || $step == [llength $gate_ladder] - 1} {
            incr still_slow
            continue
        }
        unset_dont_touch [get_cells [$inst getName]]
        $inst swapMaster [[ord::get_db] findMaster [lindex $gate_ladder [expr {$step + 1}]]]
        set_dont_touch [get_cells [$inst getName]]
        incr resized
    }
    puts "clock gates: $resized resized for slew, $still_slow at the largest size still over [format %.0f $gate_slew_aim] ps"
    if {!$resized} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
}

# the tree again, on the gates' final sizes
# The tree builder balances each gate's branch with the gate's own delay. On
# the derived outline the first tree had placed the gates that sizing for slew
# then made faster a level too high, and their registers came 25 to 35 ps
# before the mean.
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_tree_cells -root_buf $clock_root_cell \
    -max_skew $clock_max_skew -max_slew $clock_max_slew -apply_ndr root_only
set_propagated_clock [all_clocks]

# wide gate pairs split after the tree
# A gate copy midway between a pair of registers far apart drives both over
# long wires. On the layout of the grant bound the two pairs over 80 um apart
# read 54.0 and 60.2 ps of clock slew at TT, against the limit of 60 ps,
# while pairs up to 65 um apart read under 50 ps. Such a pair gets a second
# copy of the gate, each copy stands at its own register, and each takes its
# clock from the leaf net nearest to it. Splitting the pairs ahead of the tree
# instead built another tree with 46.9 ps of skew, so the tree is left as it
# is. A copy left on the gate's own leaf, 60 um away, made that leaf late, and
# the gates below it then moved up onto it.
set gate_pair_span 70.0
set gate_pairs 0
foreach inst [[top_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set gated_net [[$inst findITerm GCLK] getNet]
    set sinks [lmap iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} { set iterm } else { continue }
    }]
    if {[llength $sinks] != 2} {
        continue
    }
    lassign [[[lindex $sinks 0] getInst] getLocation] x0 y0
    lassign [[[lindex $sinks 1] getInst] getLocation] x1 y1
    if {max(abs($x1 - $x0), abs($y1 - $y0)) <= [dbu $gate_pair_span]} {
        continue
    }
    unset_dont_touch [get_cells [$inst getName]]
    set copy [odb::dbInst_create [top_block] [$inst getMaster] "[$inst getName]_pair"]
    foreach pin {ENA SE} {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create [top_block] "[$gated_net getName]_pair"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    [lindex $sinks 1] connect $net
    $inst setLocation $x0 $y0
    $copy setLocation $x1 $y1
    $copy setPlacementStatus PLACED
    foreach gate [list $inst $copy] {
        [$gate findITerm CLK] connect [nearest_leaf $core_root_net [$gate findITerm CLK]]
    }
    set_dont_touch [get_cells [list [$inst getName] [$copy getName]]]
    puts "[$inst getName]: registers [format %.1f [microns [expr {max(abs($x1 - $x0), abs($y1 - $y0))}]]] um apart, split"
    incr gate_pairs
}
puts "clock gate pairs split: $gate_pairs"
detailed_placement

# SRAM clock pins join the leaf net nearest to them, each through a buffer of
# its own, so that they arrive a buffer after the registers of that leaf and
# add one small load to it. A buffer that still arrives late is moved one
# level up, below.
set sram_clock_cell BUFx12f_ASAP7_75t_L
set sram_clock 0
set sram_leaves {}
foreach iterm $macro_clocks {
    set parent [nearest_leaf $core_root_net $iterm]
    lappend sram_leaves $parent
    $iterm connect $parent
    lassign [$iterm getAvgXY] found x y
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    insert_buffer -buffer_cell $sram_clock_cell -load_pins $pin \
        -location [list [microns $x] [microns $y]] -buffer_name clock_sram_$sram_clock -net_name clock_sram_$sram_clock
    puts "[get_full_name $pin] below [$parent getName]"
    incr sram_clock
}

detailed_placement
estimate_parasitics -placement

# an SRAM whose leaf runs late takes its clock one level higher
set sram_late 20
set core_mean [mean_arrival clk_core]
foreach iterm $macro_clocks leaf $sram_leaves {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set arrival [clock_arrival $pin clk_core]
    if {$arrival ne "" && $arrival > $core_mean + $sram_late} {
        set buffer [[[$iterm getNet] getFirstOutput] getInst]
        set leaf_buffer [[$leaf getFirstOutput] getInst]
        set higher [[lindex [lmap input [$leaf_buffer getITerms] { if {[$input isInputSignal]} { set input } else { continue } }] 0] getNet]
        [$buffer findITerm A] connect $higher
        puts "[get_full_name $pin] at [format %.1f $arrival] ps moves up to [$higher getName]"
    }
}
detailed_placement
estimate_parasitics -placement

# a clock gate whose registers run late takes its clock one level higher
# The tree builder balances a gate's clock pin with the registers, so a gate
# under a late leaf adds its own delay on top of that leaf's. At 1.111 ns the
# two registers behind copy 9 of entry 9's allocation gate came 27 ps after
# the mean at SS with extracted wires, and put clk_core's skew at 41.3 ps.
# Such a gate leaves its leaf for the net that drives the leaf's buffer.
set gate_late 15
set arrivals [sink_arrivals clk_core]
lassign [statistics [dict values $arrivals]] low core_mean high
set gates_moved 0
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
    set latest ""
    foreach output [get_pins -of_objects $gate -filter "direction == output"] {
        foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
            set key [get_full_name $load]
            if {[dict exists $arrivals $key] && ($latest eq "" || [dict get $arrivals $key] > $latest)} {
                set latest [dict get $arrivals $key]
            }
        }
    }
    if {$latest eq "" || $latest <= $core_mean + $gate_late} {
        continue
    }
    set inst [[top_block] findInst [get_full_name $gate]]
    set clock_input [$inst findITerm CLK]
    set leaf_buffer [[[$clock_input getNet] getFirstOutput] getInst]
    if {![string match clkbuf_* [$leaf_buffer getName]]} {
        puts "[get_full_name $gate]: registers at [format %.1f $latest] ps, but its clock comes from [$leaf_buffer getName], no leaf buffer"
        continue
    }
    set higher [[lindex [lmap input [$leaf_buffer getITerms] { if {[$input isInputSignal]} { set input } else { continue } }] 0] getNet]
    unset_dont_touch $gate
    $clock_input disconnect
    $clock_input connect $higher
    set_dont_touch $gate
    puts "[get_full_name $gate]: registers at [format %.1f $latest] ps against a mean of [format %.1f $core_mean], moves up to [$higher getName]"
    incr gates_moved
}
puts "clock gates moved up: $gates_moved"
estimate_parasitics -placement

# insertion of clk_core
# The divided trees start a divider flop, a bypass multiplexer and a buffer
# later, so clk_core is padded at its root, one buffer at a time, until its
# registers reach the low end of their window. A BUFx2 pad added 30 ps to the
# tree with the gates, a BUFx6f about 15 ps. The floor on this estimate put
# the extracted mean of the port budgets at 300.2 ps in sign-off run 8.
set clock_core_floor 305
set clock_pad_cell BUFx6f_ASAP7_75t_L
set pads 0
set pad_net $core_root_net
while {[set core_mean [mean_arrival clk_core]] < $clock_core_floor} {
    if {$pads >= 4} {
        error "clk_core is still at $core_mean ps after $pads pad buffers"
    }
    set loads [lmap iterm [$pad_net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }]
    set pad [insert_buffer -buffer_cell $clock_pad_cell -load_pins $loads \
        -location [list [expr {$trunk_x + 2.0}] $trunk_y] -buffer_name clock_core_pad -net_name clock_core_pad]
    set_dont_touch $pad
    set pad_net [[[[top_block] findInst [get_full_name $pad]] findITerm Y] getNet]
    detailed_placement
    estimate_parasitics -placement
    incr pads
}
puts "clk_core mean insertion [format %.1f $core_mean] ps with $pads pad buffers"
clock_report $reports/cts_clocks_tree.rpt

# port budgets now follow the tree
set clock_tree_built 1
read_mode_constraints func
estimate_parasitics -placement

repair_electrical func
# the port buffers must stay, so repair removes no buffer
repair_timing -setup -hold -hold_margin $hold_margin {*}[hold_options] {*}[setup_options] -skip_buffer_removal
detailed_placement
check_placement

global_connect
check_supplies
estimate_parasitics -placement
clock_report $reports/cts_clocks.rpt
timing_summary $reports/cts_slow_func.rpt
cell_summary $reports/cts_cells.rpt

save_stage cts
