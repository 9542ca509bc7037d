source flow/settings.tcl
source flow/common.tcl

read_kit_lefs
read_libraries
read_verilog $build/synth.v
link_design $design
read_constraints

# starting utilization in the frozen outline, scan flops counted at their twins' size
set cell_area 0.0
set macro_area 0.0
foreach inst [[top_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area [$master getName]]}]
        continue
    }
    set twin [scan_twin $inst]
    if {$twin eq ""} {
        set twin [$master getName]
    }
    set cell_area [expr {$cell_area + [master_area $twin]}]
}

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set summary [open $reports/floorplan.rpt w]
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "macro_area_um2 [format %.1f $macro_area]"
puts $summary "core_um [format %.3f $core_width] [format %.3f $core_height]"
puts $summary "die_um [format %.3f $die_width] [format %.3f $die_height]"
puts $summary "starting_utilization [format %.4f $utilization]"
close $summary
puts "core $core_width x $core_height um, starting utilization [format %.1f [expr {100 * $utilization}]]%"

# directory macros
# two rows of four below the port band, west of the centre, where each pair
# of columns faces one channel. The kit puts the pins on the west edge, so the
# west macro of a pair is mirrored to turn them towards its partner.
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]

set ways {}
set payload ""
foreach inst [macros] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x64" && [regexp {u_way([0-7])} [$inst getName] -> way]} {
        dict set ways $way $inst
    } elseif {[string match fakeregfile_* $master]} {
        set payload $inst
    } else {
        error "macro [$inst getName] of $master has no place in the floorplan"
    }
}
if {[dict size $ways] != 8 || $payload eq ""} {
    error "expected eight directory macros and one payload macro"
}

set sram [[dict get $ways 0] getMaster]
set sram_width [microns [$sram getWidth]]
set sram_height [microns [$sram getHeight]]
set cluster_x0 [expr {$core_x0 + $west_band_share * $core_width}]
set column_x [list [expr {$cluster_x0 + $macro_halo}]]
lappend column_x [expr {[lindex $column_x 0] + $sram_width + $pin_channel}]
lappend column_x [expr {[lindex $column_x 1] + $sram_width + 2 * $macro_halo}]
lappend column_x [expr {[lindex $column_x 2] + $sram_width + $pin_channel}]
set column_orient {MY R0 MY R0}

# M8 straps of the core grid, as the grid stage draws them: VSS centred at
# the offset above the core's lower edge, VDD half a pitch above, each net
# at the pitch
lassign $m8_strap strap_width strap_pitch strap_offset
proc whole_straps {bottom height} {
    global core_y0 strap_width strap_pitch strap_offset
    set counts {}
    foreach {net shift} [list VSS 0.0 VDD [expr {$strap_pitch / 2}]] {
        set count 0
        set first [expr {$core_y0 + $strap_offset + $shift - $strap_width / 2}]
        for {set low $first} {$low < $bottom + $height} {set low [expr {$low + $strap_pitch}]} {
            if {$low >= $bottom - 1e-6 && $low + $strap_width <= $bottom + $height + 1e-6} {
                incr count
            }
        }
        lappend counts $count
    }
    return [tcl::mathfunc::min {*}$counts]
}

# directory macro rows below the port band, each lowered by whole rows until
# both rows lie under two whole straps of each net
set row_top [expr {$core_y1 - $port_band - $macro_halo - $sram_height}]
set row_y {}
for {set step 0} {$step < 80} {incr step} {
    set upper [expr {$core_y0 + $row_height * floor(($row_top - $core_y0) / $row_height + 1e-6) - $step * $row_height}]
    set lower [expr {$upper - 2 * $macro_halo - $sram_height}]
    if {[whole_straps $upper $sram_height] >= 2 && [whole_straps $lower $sram_height] >= 2} {
        set row_y [list $upper $lower]
        break
    }
}
if {![llength $row_y]} {
    error "no directory macro rows under two whole M8 straps of each net"
}

dict for {way inst} $ways {
    set column [expr {$way % 4}]
    set row [expr {$way / 4}]
    place_macro -macro_name [$inst getName] \
        -location [list [lindex $column_x $column] [lindex $row_y $row]] \
        -orientation [lindex $column_orient $column]
}

# tracker payload, centre-east, pins towards the cluster
set cluster_x1 [expr {[lindex $column_x 3] + $sram_width + $macro_halo}]
set payload_master [$payload getMaster]
set payload_x [expr {($cluster_x1 + $core_x1) / 2 - [microns [$payload_master getWidth]] / 2}]
set payload_height [microns [$payload_master getHeight]]
set payload_y [expr {[lindex $row_y 0] - $macro_halo - $payload_height / 2}]

# centred in a VDD strap's window, so that two whole VDD straps of the core
# cross it and the grid stage adds the VSS strap that it lacks
set vdd_low [expr {$core_y0 + $strap_offset + $strap_pitch / 2 - $strap_width / 2}]
set window [expr {$payload_height - $strap_pitch - $strap_width}]
set pitches [expr {round(($payload_y + $window / 2 - $vdd_low) / $strap_pitch)}]
set payload_y [expr {$vdd_low + $pitches * $strap_pitch - $window / 2}]
set payload_y [expr {$core_y0 + $row_height * round(($payload_y - $core_y0) / $row_height)}]
place_macro -macro_name [$payload getName] -location [list $payload_x $payload_y] -orientation R0

foreach inst [macros] {
    $inst setPlacementStatus FIRM
}
check_macros

# rows, halos and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# pin channels keep room for the hold buffers of the macro inputs
# the blockage stops short of the end and tap cells at each side, which are
# fixed and may not lie under it
set edge_cells [expr {2 * [microns [[[ord::get_db] findMaster $tap_cell] getWidth]]}]
foreach pair {0 2} {
    set west [[dict get $ways $pair] getBBox]
    set east [[dict get $ways [expr {$pair + 5}]] getBBox]
    set x0 [expr {[microns [$west xMax]] + $macro_halo + $edge_cells}]
    set x1 [expr {[microns [$east xMin]] - $macro_halo - $edge_cells}]
    set y0 [microns [$east yMin]]
    set y1 [microns [$west yMax]]
    create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $channel_density
}

# pins
proc ports {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [[top_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend matched [$bterm getName]
            }
        }
        if {![llength $matched]} {
            error "no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}

# spread the pins evenly along one edge between two points, alternating layers
proc place_edge {edge names from to layers} {
    set count [llength $names]
    set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
    set index 0
    foreach name $names {
        set along [expr {$from + $index * $step}]
        switch $edge {
            west { set location [list 0 $along] }
            north { set location [list $along $::die_height] }
            south { set location [list $along 0] }
        }
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# west: home agent, requests above completions
set west_names [ports {ha_req_valid ha_req_ready ha_req_data* ha_ack_valid ha_ack_entry* ha_cpl_valid ha_cpl_ready ha_cpl_data*}]
place_edge west [lreverse $west_names] [expr {$core_y0 + 0.1 * $core_height}] [expr {$core_y1 - 0.1 * $core_height}] $west_pin_layers

# north: the four CCIX ports in order, one quarter each
set quarter [expr {$core_width / 4}]
for {set port 0} {$port < 4} {incr port} {
    set names [ports [list ccix${port}_snp0* ccix${port}_rsp0* ccix${port}_snp1* ccix${port}_rsp1*]]
    set from [expr {$core_x0 + $port * $quarter + 0.05 * $quarter}]
    set to [expr {$core_x0 + ($port + 1) * $quarter - 0.05 * $quarter}]
    place_edge north $names $from $to $north_pin_layers
}

# south: scan and resets west of the clock, which takes the middle, then AXI4-Lite and RAS at the east end
set middle [expr {$core_x0 + $core_width / 2}]
set south_west [ports {scan_in* scan_out* scan_en scan_mode rst_core_n rst_div2_n rst_div4_n div2_phase div4_phase scan_clk}]
place_edge south $south_west [expr {$core_x0 + 0.30 * $core_width}] [expr {$middle - 0.02 * $core_width}] $south_pin_layers
place_edge south {clk_core} $middle $middle M7
set axi [ports {axi_aw* axi_w* axi_b* axi_ar* axi_r*}]
place_edge south $axi [expr {$middle + 0.02 * $core_width}] [expr {$core_x0 + 0.80 * $core_width}] $south_pin_layers
set ras [ports {ras_valid ras_ready ras_data*}]
place_edge south $ras [expr {$core_x0 + 0.83 * $core_width}] [expr {$core_x0 + 0.97 * $core_width}] $south_pin_layers

set placed 0
foreach bterm [[top_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no pin"
    }
    incr placed
}
puts "pins: $placed placed"

save_stage floorplan
