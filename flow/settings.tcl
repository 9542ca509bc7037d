set design sf_slice

# kit
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform_dir $::env(PLATFORM_DIR)
} else {
    set platform_dir /opt/orfs/flow/platforms/asap7
}
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_names {fakeram_256x64 fakeregfile_32x46 fakeregfile_64x64}
set macro_lefs [lmap name $macro_names { file join $lef_dir $name.lef }]

# slow corner in every threshold flavour, macros last because the first file sets the units
set slow_libs {}
foreach flavour {RVT LVT SLVT} {
    lappend slow_libs \
        $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
set macro_libs [lmap name $macro_names { file join $lib_dir $name.lib }]

# cells kept out of the netlist
# DFFHQx4 has no scan twin, and the scan twins come in by the swap
set dont_use_cells {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

set site asap7sc7p5t
set site_width 0.054
set row_height 0.27
set tap_cell TAPCELL_ASAP7_75t_R
set tie_low TIELOx1_ASAP7_75t_R

# floorplan
set starting_utilization 0.54
set aspect_ratio 1.4
# the core of sf_slice_48, sized for its first synthesis at 54%
set core_width 216.216
set core_height 154.440
set core_margin 2.16
set macro_halo 2.0
set pin_channel 12.0
set port_band 20.0
set west_band_share 0.14
set channel_density 50
set tap_distance 25

# pins
set west_pin_layers {M4 M6}
set north_pin_layers {M5 M7}
set south_pin_layers {M5 M7}

# scan
set scan_chains 8
set scan_twin {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
set plain_flops {u_clock_reset.u_div2_flop.* u_clock_reset.u_div4_flop0.* u_clock_reset.u_div4_flop1.*}
set chain_end_excluded {u_clock_reset.*}

# spare cells
# 100 clusters of nine, release 2.0's 1.2% of the placed cells, each with a
# tie cell of its own that holds every input low
set spare_prefix spare_
set spare_clusters 100
set spare_cells {
    flop DFFHQNx1_ASAP7_75t_R
    nand0 NAND2x1_ASAP7_75t_R
    nor0 NOR2x1_ASAP7_75t_R
    inv0 INVx1_ASAP7_75t_R
    buf0 BUFx2_ASAP7_75t_R
    tie TIELOx1_ASAP7_75t_R
    buf1 BUFx2_ASAP7_75t_R
    inv1 INVx1_ASAP7_75t_R
    nor1 NOR2x1_ASAP7_75t_R
    nand1 NAND2x1_ASAP7_75t_R
}
set spare_free_share 0.5

# power grid
set rail_width 0.018
set m5_strap {0.12 5.4 0.300}
set m6_strap {0.288 5.4 0.513}
set m7_strap {0.544 10.8 1.0}
set m8_strap {1.6 21.6 2.0}
set m9_strap {1.6 21.6 2.0}
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
set supply_pin_layers {M8 M9}

# routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7

# placement
set place_density 0.62
