Third whole sign-off
====================

The third run read the layout of commit b93c465, which holds the port
constraints that scale the neighbours' clock arrival with this block's own at
each corner, the testbench and the reference model. The hold repair at the
fast corner then added 956 buffers after the tree and 1,172 at global routing,
against 10,154 and 1,557 before, and the layout came to 63,518 cells. The run
took 34 min 21 s at ``-j 4`` beside other simulations, with at most 9.5 GB in
one process.

::

    SIGNOFF FAIL sf_slice (not signed off): 24 passed; failed: mutants, gatesim, ir, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Failing checks
--------------

==========  ================================================  ==========================================
Check       Item and figure                                   Cause
==========  ================================================  ==========================================
electrical  ``slew/func/SS`` and ``slew/shift/SS``: 28 pins   a 16-load net of the scan_en tree behind
            over 320 ps, worst 409.2 ps at the SE pin of      ``rebuffer200`` (INVx2), which repair left
            ``u_core.u_snoop.g_port[3].u_port.offer_data``    alone because the net is constant in both
                                                              modes
ir          ``drop/VDD`` 3.45% (24.1 mV), ``drop/VSS`` 3.55%  the tracker SRAM's supply node at (160.5,
            (24.9 mV), limit 3%                               73.0) um; the worst cell reads 1.07%
gatesim     ``final/test=hotset`` from every start: the       not found; the synthesized netlist passes,
            model could not name the victim of the            and rtl and equiv prove the final netlist
            pseudo-LRU case of nodes 3 to 6                   equal to the RTL and to synthesis
mutants     22 of 30 caught (73.3%, at least 85%)             testbench; the first survivor is
                                                              ``ack_retire_set == set`` stuck at 0 in
                                                              ``rtl/sf_tracker.sv:390``
record      no row in runs/signoff.csv                        written once the run passes
==========  ================================================  ==========================================

The slew miss came from ``repair_design -case_ports``, which buffers the
port's own net under case analysis but not the nets behind it. At global
routing the same pin read 404 ps on the estimate once the case analysis was
lifted, so the estimate would have caught it::

    route_shift global_routing slew 404.312653 331.175201
    net net200 fanout 17 driver rebuffer200 INVx2_ASAP7_75t_R

The IR drop is at the single node where the analysis puts the supply
current of the tracker SRAM (fakeregfile_32x46, 6.08 um wide, with eleven
M4 supply strips). The directory SRAMs read 0.7% at theirs. The grid
crosses the tracker SRAM with the same M5 straps at a 5.4 um pitch as the
rest of the core, so its 1 mW reaches the grid through about one strap.

Passed
------

lock, placement, size, structure, grid, design, crossings, lvs, equiv, rtl,
parasitics, slack, corners, macros, bench, power, coverage, routing,
exceptions, constrained, clocks, sdc, drc and goals.

=========================  ======================================================
Figure                     Run 3
=========================  ======================================================
clk_core mean arrival, SS  319.9 ps
clk_div2 mean arrival, SS  327.6 ps
clk_div4 mean arrival, SS  297.6 ps
port skew                  80.7 ps
setup slack, func SS       42.8 ps (clk_core), 290.5 (clk_div2), 214.8 (clk_div4)
hold slack, func FF        8.5 ps (clk_core), 11.8 (clk_div2), 14.6 (clk_div4)
hold slack, shift FF       5.4 ps
power, workload            56.3 mW, of it 39.7 mW in the macros
IR drop                    3.55% (24.9 mV)
placed cells               63,518
cell area                  9,297.7 um2
utilization                58.0%
wire length                634,175 um
=========================  ======================================================

Fixes for the next run
----------------------

Every repair of slew and load now lifts the case analysis of scan_en and
scan_mode while it runs, and keeps a tenth of each limit in hand. The ECO
round of ``runs/eco_1.rst`` showed the fix on this layout before the flow
took it. The IR drop, the gate-level hotset failure and the mutants stay
open.

Worst paths
-----------

The worst setup path of each clock at SS and the worst hold path of each clock
at FF, in both modes, from the sign-off's timing reports of this run
(``scripts/path_summary.py``). Delays are in ps, clock arrivals are at the
launching and capturing pins, and the stages are the data path's cells.

::

    setup func SS clk_core slack 42.8 ps
        from u_core.u_snoop.g_port[0].u_port.slot_mask[0]$_DFF_P_ to u_core.u_snoop.g_port[0].u_port.slot_mask[66]$_DFFE_PP_
        launch clock 343.5 ps, capture clock 290.1 ps
        22 stages, data 1129.2 ps, largest SDFHx1 119.4, OR3x2 88.2, OR3x4 80.5
    setup func SS clk_div2 slack 290.5 ps
        from scan_in[3] to u_axi.credit_limit_word[21]$_DFFE_PP_
        input delay 678.3 ps, capture clock 293.0 ps
        4 stages, data 129.2 ps, largest BUFx2 51.9, BUFx2 49.8, BUFx2 25.8
    setup func SS clk_div4 slack 214.8 ps
        from scan_in[7] to u_ras.queue[142]$_DFFE_PP_
        input delay 678.3 ps, capture clock 272.8 ps
        2 stages, data 85.3 ps, largest BUFx2 68.2, SDFHx1 15.4
    setup shift SS scan_clk slack 4113.2 ps
        from ha_cpl_ready to u_core.u_tracker.entry_state[6]$_SDFFE_PP0P_
        input delay 5000.0 ps, capture clock 350.9 ps
        15 stages, data 515.4 ps, largest AO21x1 56.5, AO331x1 55.3, AO32x1 54.5
    hold func FF clk_core slack 8.5 ps
        from u_core.u_tracker.entry_state[31]$_SDFFE_PP0P_ to u_core.u_tracker.entry_state[26]$_SDFFE_PP0P_
        launch clock 175.1 ps, capture clock 207.4 ps
        2 stages, data 30.9 ps, largest SDFHx1 30.8, SDFHx1 0.1
    hold func FF clk_div2 slack 11.8 ps
        from u_port0.snoop_data[40]$_DFFE_PP_ to u_port0.snoop_data[97]$_DFFE_PP_
        launch clock 179.1 ps, capture clock 210.2 ps
        1 stages, data 36.2 ps, largest SDFHx1 36.1
    hold func FF clk_div4 slack 14.6 ps
        from scan_in[7] to u_ras.queue[142]$_DFFE_PP_
        input delay 0.0 ps, capture clock 184.5 ps
        2 stages, data 35.9 ps, largest BUFx2 22.0, SDFHx1 13.2
    hold shift FF scan_clk slack 5.4 ps
        from scan_in[4] to u_core.u_dir.plru_state[1572]$_SDFFE_PP0P_
        input delay 0.0 ps, capture clock 227.4 ps
        3 stages, data 63.9 ps, largest BUFx4 31.1, BUFx2 20.0, BUFx2 12.2

The worst setup path of run 3 is inside the snoop issue unit: the slot mask of
port 0 feeds the OR reduction that picks the next slot, 22 stages and 1,129 ps
of data. Its launching flop is clocked at 343.5 ps and its capturing flop at
290.1 ps, so 53 ps of skew between two leaves of the clk_core tree costs the
path more than its remaining slack. A tree that puts the slot registers on
one leaf group, or useful skew on the capture, would be tried next.
