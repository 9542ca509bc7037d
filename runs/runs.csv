run,commit,reached,timing,clk_core_wns_ps,clk_core_tns_ps,clk_div2_wns_ps,clk_div4_wns_ps,hold_wns_ps,overflow_edges,over_reserve_edges,drc_markers,cell_area_um2,cells,record
place_24,c6d29b5,placed,estimate SS,21.6,0.0,133.4,309.4,,,,,8781.9,60043,
first_tree,c6d29b5,clock tree,estimate SS,47.4,0.0,150.7,209.6,13.0,,,,8962.5,61890,clock_tree.rst
reserve_quarter,014d055,global route,estimate SS,,,,,,0,79,,,,global_route.rst
signoff_1,014d055,sign-off,sign-off SS and FF,-79.3,-403.4,172.8,204.9,7.4,0,13,0,9985.6,72720,signoff_1.rst
signoff_2,014d055,sign-off,sign-off SS and FF,46.8,0.0,146.6,209.8,3.4,0,3,0,9909.7,72189,signoff_2.rst
signoff_3,b93c465,sign-off,sign-off SS and FF,42.8,0.0,290.5,214.8,5.4,0,6,0,9297.7,63518,signoff_3.rst
eco_1,b93c465,ECO on sign-off parasitics,layout tool extraction SS and FF,34.1,0.0,294.1,216.5,13.1,0,,0,,,eco_1.rst
signoff_4,b93c465,sign-off,sign-off SS and FF,48.3,0.0,281.2,225.2,7.6,0,4,0,9300.7,63583,signoff_4.rst
ir_grid,4a474f0,sign-off layout and timing checks,sign-off SS and FF,60.9,0.0,261.9,192.3,10.1,,,0,9184.6,63441,ir_grid.rst
signoff_5,09549b1,sign-off from a clean clone,sign-off SS and FF,57.8,0.0,,,8.0,0,,0,9302.9,65256,signoff_5.rst
signoff_6,9ed6a53,sign-off from a clean clone,sign-off SS and FF,48.0,0.0,294.0,218.8,10.4,0,,0,9442.8,66955,signoff_6.rst
eco_2,9ed6a53,ECO trial on the released layout,sign-off SS and FF,48.0,0.0,,,10.4,,,0,,66955,eco_2.rst
signoff_6_release,9ed6a53,release sign-off on the build of run 6,sign-off SS and FF,48.0,0.0,294.0,218.8,10.4,0,,0,9442.8,66955,signoff_6.rst
signoff_7,8e6466c,sign-off from a clean clone,sign-off SS and FF,65.2,0.0,288.9,210.5,7.5,0,,0,9026.5,60255,signoff_7.rst
signoff_8,0cafae7,sign-off from a clean clone,sign-off SS and FF,31.4,0.0,279.0,241.1,6.2,0,,0,9090.7,60587,signoff_8.rst
signoff_8_release,0cafae7,release sign-off on the build of run 8,sign-off SS and FF,31.4,0.0,279.0,241.1,6.2,0,,0,9090.7,60587,signoff_8.rst
signoff_9,5cb17be,sign-off from a clean clone,sign-off SS and FF,51.4,0.0,284.0,204.1,9.4,0,89,0,9020.2,60774,signoff_9.rst
signoff_10,dc6373c,sign-off from a clean clone,sign-off SS and FF,41.6,0.0,275.6,194.2,11.5,0,90,0,9020.4,60749,signoff_10.rst
signoff_11,d63bd60,sign-off from a clean clone,sign-off SS and FF,58.7,0.0,273.5,182.8,12.5,0,14,0,8936.1,59446,signoff_11.rst
signoff_10_release,dc6373c,release sign-off on the build of run 10,sign-off SS and FF,41.6,0.0,275.6,194.2,11.5,0,90,0,9020.4,60749,signoff_10.rst
uncorrected_mask_1,6c79738,change order routed; sign-off logic and timing,sign-off SS and FF,-92.1,-222.1,,,11.5,,,,9020.4,60749,eco_3.rst
uncorrected_mask_2,08a91fe,change order routed; sign-off logic and timing,sign-off SS and FF,42.1,0.0,,,11.5,,,,9020.4,60749,eco_3.rst
signoff_12,69dc8d8,sign-off from a clean clone (release 2.0 base),sign-off SS and FF,41.6,0.0,275.6,194.2,11.5,0,90,0,9020.4,60749,eco_3.rst
signoff_12_order,69dc8d8,sign-off from a clean clone (release 2.1 order),sign-off SS and FF,42.1,0.0,276.0,194.6,11.5,0,,0,9020.4,60749,eco_3.rst
signoff_12_release,69dc8d8,release sign-off on the build of run 12 (base),sign-off SS and FF,41.6,0.0,275.6,194.2,11.5,0,90,0,9020.4,60749,eco_3.rst
signoff_12_order_release,69dc8d8,release sign-off on the build of run 12 (release 2.1 order),sign-off SS and FF,42.1,0.0,276.0,194.6,11.5,0,,0,9020.4,60749,eco_3.rst
signoff_13_order,810ac60,sign-off of the grid order on the working build (release 2.2 order),sign-off SS and FF,41.6,0.0,,,11.5,0,,0,9020.4,60749,eco_4.rst
signoff_14,c231c59,sign-off from a clean clone (release 2.0 base),sign-off SS and FF,41.6,0.0,275.6,194.2,11.5,0,90,0,9020.4,60749,eco_4.rst
signoff_14_order,c231c59,sign-off from a clean clone (release 2.1 order),sign-off SS and FF,42.1,0.0,276.0,194.6,11.5,0,,0,9020.4,60749,eco_4.rst
signoff_14_grid,c231c59,sign-off from a clean clone (release 2.2 order),sign-off SS and FF,41.6,0.0,,,11.5,0,,0,9020.4,60749,eco_4.rst
signoff_14_release,c231c59,release sign-off on the build of run 14 (base),sign-off SS and FF,41.6,0.0,275.6,194.2,11.5,0,90,0,9020.4,60749,eco_4.rst
signoff_15,1ef8056,sign-off from a clean clone (release 2.0 base),sign-off SS and FF,41.6,0.0,275.6,194.2,11.5,0,90,0,9020.4,60749,eco_4.rst
signoff_15_order,1ef8056,sign-off from a clean clone (release 2.1 order),sign-off SS and FF,42.1,0.0,276.0,194.6,11.5,0,,0,9020.4,60749,eco_4.rst
signoff_15_grid,1ef8056,sign-off from a clean clone (release 2.2 order),sign-off SS and FF,41.6,0.0,,,11.5,0,,0,9020.4,60749,eco_4.rst
signoff_15_release,1ef8056,release sign-off on the build of run 15 (base),sign-off SS and FF,41.6,0.0,275.6,194.2,11.5,0,90,0,9020.4,60749,eco_4.rst
signoff_15_order_release,1ef8056,release sign-off on the build of run 15 (release 2.1 order),sign-off SS and FF,42.1,0.0,276.0,194.6,11.5,0,,0,9020.4,60749,eco_4.rst
signoff_15_grid_release,1ef8056,release sign-off on the build of run 15 (release 2.2 order),sign-off SS and FF,41.6,0.0,,,11.5,0,,0,9020.4,60749,eco_4.rst
signoff_16,396b36a,sign-off from a clean clone (release 2.0 base),sign-off SS and FF,41.6,0.0,275.6,194.2,11.5,0,90,0,9020.4,60749,eco_5.rst
signoff_16_order,396b36a,sign-off from a clean clone (release 2.1 order),sign-off SS and FF,42.1,0.0,,,11.5,0,,0,9020.4,60749,eco_5.rst
signoff_16_grid,396b36a,sign-off from a clean clone (release 2.2 order),sign-off SS and FF,41.6,0.0,,,11.5,0,,0,9020.4,60749,eco_5.rst
signoff_16_handshake,396b36a,sign-off from a clean clone (release 2.3 order; gatesim failed in the test patch),sign-off SS and FF,43.1,0.0,,,11.5,0,,0,9020.4,60749,eco_5.rst
signoff_17_handshake,1e84c6c,order sign-off in the clone of run 16 (release 2.3 order),sign-off SS and FF,43.1,0.0,,,11.5,0,,0,9020.4,60749,eco_5.rst
signoff_17_handshake_release,1e84c6c,release sign-off on the build of run 17 (release 2.3 order),sign-off SS and FF,43.1,0.0,,,11.5,0,,0,9020.4,60749,eco_5.rst
signoff_18,6a9073b,sign-off from a clean clone (release 2.0 base),sign-off SS and FF,41.6,0.0,275.6,194.2,11.5,0,90,0,9020.4,60749,eco_5.rst
signoff_18_order,6a9073b,sign-off from a clean clone (release 2.1 order),sign-off SS and FF,42.1,0.0,,,11.5,0,,0,9020.4,60749,eco_5.rst
signoff_18_grid,6a9073b,sign-off from a clean clone (release 2.2 order),sign-off SS and FF,41.6,0.0,,,11.5,0,,0,9020.4,60749,eco_5.rst
signoff_18_handshake,6a9073b,sign-off from a clean clone (release 2.3 order),sign-off SS and FF,43.1,0.0,,,11.5,0,,0,9020.4,60749,eco_5.rst
signoff_18_handshake_release,6a9073b,release sign-off on the build of run 18 (release 2.3 order),sign-off SS and FF,43.1,0.0,,,11.5,0,,0,9020.4,60749,eco_5.rst
place_900,4b414c0,placed (speed grade 900),estimate SS,-55.3,-315.7,192.0,232.2,,,,,,57021,speed_900.rst
signoff_900_working,9fbc133,sign-off of the working build with --record (release 3.0),sign-off SS and FF,39.2,0.0,170.6,116.2,13.8,0,2,0,9033.0,60803,speed_900.rst
signoff_19,e1bf78b,sign-off from a clean clone (release 3.0),sign-off SS and FF,39.2,0.0,170.6,116.2,13.8,0,2,0,9033.0,60803,speed_900.rst
place_48_trial,8599fbd,placed (48 entries on a trial core),estimate SS,52.6,0.0,324.6,335.0,,,,,,,derivative_48.rst
place_48,7282766,placed (sf_slice_48 outline),estimate SS,60.7,0.0,383.3,338.1,,,,,,,derivative_48.rst
signoff_20,f6a3e52,sign-off from a clean clone (release 4.0 first pass),sign-off SS and FF,78.2,0.0,280.9,229.6,11.7,0,,0,13633.7,91679,derivative_48.rst
signoff_21,6dc90c7,sign-off from a clean clone with --record (release 4.0 first pass),sign-off SS and FF,78.2,0.0,280.9,229.6,11.7,0,,0,13633.7,91679,derivative_48.rst
signoff_22,1dfa32a,sign-off of the working build (release 4.0 with the credit limit and record order repairs),sign-off SS and FF,45.2,0.0,161.8,213.6,12.0,0,,0,13556.7,90920,repair_48.rst
signoff_23,9055364,sign-off from a clean clone with --record (release 4.0 with the credit limit and record order repairs),sign-off SS and FF,45.2,0.0,161.8,213.6,12.0,0,,0,13556.7,90920,repair_48.rst
signoff_24,b116ad5,sign-off from a clean clone with --record (release 4.0 with the grant bound); failed on one clock slew at TT,sign-off SS and FF,48.4,0.0,267.1,236.9,12.1,0,,0,13699.1,92256,grant_48.rst
signoff_25,6ba86e9,sign-off of the working build with --record (release 4.0 with the grant bound); own checks beside it,sign-off SS and FF,54.5,0.0,258.0,236.1,11.1,0,,0,13701.1,92269,grant_48.rst
signoff_26,26fc85e,sign-off from a clean clone without --record (release 4.0 with the checks of two one-line faults); own checks all but check_clocks,sign-off SS and FF,54.5,0.0,258.0,236.1,11.1,0,,0,13701.1,92269,pin_faults_48.rst
