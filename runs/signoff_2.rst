Second whole sign-off
=====================

The second run read a layout of the same RTL (014d055) with the three fixes
that the first run called for: ``repair_design -case_ports`` after the tree
and at global routing, the unread inputs listed with their reasons, and the
clk_core pad floor raised to 315 ps. It took 27 min 44 s at ``-j 4`` while
other simulations ran, with at most 7.0 GB in one process.

::

    SIGNOFF FAIL sf_slice (not signed off): 20 passed; failed: bench, coverage, mutants, gatesim, rtl, power, ir, goals, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every layout, timing and deck check passed: placement, structure, grid,
crossings, lvs, equiv, parasitics, electrical, slack, corners, macros,
routing, drc, clocks, constrained, sdc and exceptions. The scan_out paths
met setup because the tree's new floor moved the mean clock arrival, and
with it the hold that the constraints ask of the outputs at the fast corner,
so their hold chains came out shorter.

The rest failed on inputs outside the layout. The testbench was being
rewritten during the run and stopped in every run at
``tb/sf_tb_axi_master.sv:95: Null pointer dereferenced``, so bench, coverage,
gatesim, power, ir and goals had no passing run to read. mutants and rtl still
found the first-one picker missing from the design's file list, which a later
commit adds.

=============================  ===========  ===========
Figure                         Run 1        Run 2
=============================  ===========  ===========
clk_core mean arrival, SS      297.6 ps     312.7 ps
clk_div2 mean arrival, SS      328.7 ps     321.7 ps
clk_div4 mean arrival, SS      295.4 ps     293.1 ps
port skew                      60.9 ps      75.6 ps
setup slack, func SS           -79.3 ps     46.8 ps
hold slack, func FF            7.4 ps       3.4 ps
hold slack, shift FF           8.3 ps       10.8 ps
slew over the limit            44 pins      none
unread inputs not listed       124          none
placed cells                   72,720       72,189
cell area                      9,985.6 um2  9,909.7 um2
wire length                    629,634 um   586,951 um
=============================  ===========  ===========

The hold slack at the fast corner is thin (3.4 ps), since the layout tool's
extraction read the same design 12.5 ps short of hold at the ports while the
global-route estimate had it met. No ECO round followed, because sign-off
found no miss.

Worst paths
-----------

The worst setup path of each clock at SS and the worst hold path of each clock
at FF, in both modes, from the sign-off's timing reports of this run
(``scripts/path_summary.py``). Delays are in ps, clock arrivals are at the
launching and capturing pins, and the stages are the data path's cells.

::

    setup func SS clk_core slack 46.8 ps
        from ha_cpl_ready to u_core.u_tracker.entry_state[15]$_SDFFE_PP0P_
        input delay 552.1 ps, capture clock 289.5 ps
        14 stages, data 546.0 ps, largest OA211x2 55.1, AO32x1 54.9, AO21x1 53.6
    setup func SS clk_div2 slack 146.6 ps
        from u_axi.axi_rdata[9]$_DFFE_PP_ to axi_rdata[9]
        launch clock 346.1 ps, captured at the port's output delay
        25 stages, data 905.2 ps, largest SDFHx1 92.4, BUFx2 42.3, BUFx4 40.7
    setup func SS clk_div4 slack 209.8 ps
        from scan_in[7] to u_ras.queue[110]$_DFFE_PP_
        input delay 677.1 ps, capture clock 268.9 ps
        2 stages, data 93.8 ps, largest BUFx2 72.0, SDFHx1 17.7
    setup shift SS scan_clk slack 3560.2 ps
        from u_ras.head[0]$_DFFE_PP_ to ras_data[20]
        launch clock 294.7 ps, captured at the port's output delay
        30 stages, data 1220.8 ps, largest SDFHx1 125.8, OA332x1 86.7, BUFx3 72.6
    hold func FF clk_core slack 3.4 ps
        from u_core.u_completion.queue_word[18]$_DFFE_PP_ to ha_cpl_data[18]
        launch clock 169.7 ps, captured at the port's output delay
        10 stages, data 179.5 ps, largest SDFHx1 39.3, BUFx4 19.0, BUFx2 16.3
    hold func FF clk_div2 slack 4.5 ps
        from u_port1.snoop_data[58]$_DFFE_PP_ to ccix1_snp0_data[58]
        launch clock 168.2 ps, captured at the port's output delay
        14 stages, data 252.1 ps, largest SDFHx1 38.5, BUFx2 21.6, INVx1 20.2
    hold func FF clk_div4 slack 5.6 ps
        from u_ras.queue[106]$_DFFE_PP_ to ras_data[10]
        launch clock 155.4 ps, captured at the port's output delay
        18 stages, data 267.3 ps, largest SDFHx1 38.8, OA332x1 17.7, BUFx2 15.9
    hold shift FF scan_clk slack 10.8 ps
        from scan_in[5] to u_core.u_dir.plru_state[1451]$_SDFFE_PP0P_
        input delay 0.0 ps, capture clock 208.2 ps
        3 stages, data 59.8 ps, largest BUFx4 37.2, BUFx2 21.5, SDFHx1 0.1

The worst setup path of run 2 starts at ha_cpl_ready, whose input delay of
552.1 ps is the 500 ps budget and the neighbour's 52 ps over this block's mean.
The completion-ready input fans out to the tracker's entry states through an
AND gate, four repair buffers and nine AO and OA stages, and the capturing flop
is clocked 289.5 ps, about 20 ps before the mean. The worst hold paths of this
run end at output ports (ha_cpl_data, ccix1_snp0_data, ras_data), with 3.4 to
5.6 ps of slack.
