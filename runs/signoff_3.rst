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
