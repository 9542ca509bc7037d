Fourth whole sign-off
=====================

The fourth run read the layout of commit b93c465 built by the flow with the
slew repair of the scan_en and scan_mode trees (case analysis lifted, a tenth
of each limit in hand), with no ECO. It took 30 min 29 s at ``-j 4``, with at
most 7.0 GB in one process.

::

    SIGNOFF FAIL sf_slice (not signed off): 26 passed; failed: gatesim, ir, record; not applicable: frozen, antenna, rebuilt, levels, faults

electrical passed: the slew repair at global routing found 14 misses on the
estimate and mended 23 nets, and no pin reached the limit at sign-off. mutants
passed on the new testbench.

Failing checks
--------------

=======  ================================================  =========================================
Check    Item and figure                                   Cause
=======  ================================================  =========================================
ir       ``drop/VDD`` 3.45% (24.1 mV), ``drop/VSS`` 3.55%  the tracker SRAM's supply node at (160.5,
         (24.9 mV), limit 3%                               73.0) um, as in the third run
gatesim  ``final/test=credits`` from every start: only     not found; see below
         10 requests waited for snoops on port 0
record   no row in runs/signoff.csv                        written once the run passes
=======  ================================================  =========================================

The gate-level failure moves with the layout. On the third layout
``test=hotset`` failed and ``test=credits`` passed, and here the reverse. The
synthesized netlist passes every run, and rtl and equiv prove the final
netlist equal to the RTL and to synthesis. In the simulation without delays
the clk_core registers sit behind the root multiplexer, three pad buffers and
four levels of tree, and the divided registers behind a divider flop, a
multiplexer, a buffer and three levels. Whether a register of one domain
then samples a register of the other before or after its update at a shared
edge depends on that order, not on the layout's timing, so the failure is
taken for an artefact of the simulation until a run with cell delays
settles it.

=========================  ======================================================
Figure                     Run 4
=========================  ======================================================
clk_core mean arrival, SS  320.6 ps
clk_div2 mean arrival, SS  328.5 ps
clk_div4 mean arrival, SS  298.7 ps
longest clock latency      363.1 ps (scan_clk, shift, SS)
port skew                  81.4 ps
clock slew, TT             38.4 ps
setup slack, func SS       48.3 ps (clk_core), 281.2 (clk_div2), 225.2 (clk_div4)
hold slack, func FF        9.2 ps (clk_core), 11.8 (clk_div2), 9.9 (clk_div4)
hold slack, shift FF       7.6 ps
power, workload            57.4 mW, of it 39.8 mW in the macros
IR drop                    3.55% (24.9 mV)
placed cells               63,583
cell area                  9,300.7 um2
utilization                58.0%
wire length                628,182 um
drc markers beyond stock   0 (38,323 stock)
=========================  ======================================================

The project's own checks passed on the same layout: check_clocks (clk_core
321.3 to 345.1 ps at SS, crossing skew 23.8 ps to clk_div2 and 22.5 ps to
clk_div4), check_slvt (3.08%), check_scan (all eight chains), check_xprop and
check_floorplan. The latest clk_core register is 5 ps under the 350 ps cap,
because the third pad buffer took the mean about 20 ps past the floor.

Gate-level failure, found afterwards
------------------------------------

The gate-level failure was not the layout's. The run built the two
testbenches one after the other from the working tree while tb/ was being
changed: the final netlist's bench (built 06:24 to 06:29) kept the old
deep-queue step of ``test=credits`` with 22 requests, the synthesized
netlist's bench (finished 06:35) the new one with 44. With the old step both
netlists fail the same way ("only 10 requests waited"), and with the committed
bench both pass ``credits`` and ``hotset`` from seeds 1 to 6 and from all ones.
The third run's ``hotset`` failure has the same cause: only its final bench
held the pseudo-LRU node cases. The clock nets of the two flattened netlists
were also compared and found alike (9,367, 895 and 269 registers on the three
clocks, every macro on the clk_core net), so no clock branch of the final
netlist can race. Sign-off is since run from a clean clone of a commit.

Worst paths
-----------

The worst setup path of each clock at SS and the worst hold path of each clock
at FF, in both modes, from the sign-off's timing reports of this run
(``scripts/path_summary.py``). Delays are in ps, clock arrivals are at the
launching and capturing pins, and the stages are the data path's cells.

::

    setup func SS clk_core slack 48.3 ps
        from u_core.u_snoop.g_port[3].u_port.slot_mask[0]$_DFF_P_ to u_core.u_snoop.g_port[3].u_port.slot_entry[83]$_DFFE_PP_
        launch clock 343.1 ps, capture clock 291.0 ps
        25 stages, data 1124.5 ps, largest SDFHx1 121.0, OR4x2 106.3, AND2x2 77.8
    setup func SS clk_div2 slack 281.2 ps
        from scan_in[3] to u_axi.credit_limit_word[21]$_DFFE_PP_
        input delay 678.4 ps, capture clock 296.5 ps
        4 stages, data 141.2 ps, largest BUFx2 58.0, BUFx2 55.3, BUFx2 26.2
    setup func SS clk_div4 slack 225.2 ps
        from scan_in[7] to u_ras.queue[142]$_DFFE_PP_
        input delay 678.4 ps, capture clock 273.8 ps
        2 stages, data 77.3 ps, largest BUFx2 62.4, SDFHx1 13.3
    setup shift SS scan_clk slack 4149.8 ps
        from u_ras.head[0]$_DFFE_PP_ to ras_data[28]
        launch clock 305.4 ps, captured at the port's output delay
        13 stages, data 637.2 ps, largest SDFHx1 96.4, OA332x1 93.7, BUFx4 71.8
    hold func FF clk_core slack 9.2 ps
        from u_core.u_tracker.entry_state[31]$_SDFFE_PP0P_ to u_core.u_tracker.entry_state[26]$_SDFFE_PP0P_
        launch clock 174.2 ps, capture clock 206.3 ps
        2 stages, data 31.0 ps, largest SDFHx1 30.9, SDFHx1 0.1
    hold func FF clk_div2 slack 11.8 ps
        from u_port1.snoop_data[147]$_DFFE_PP_ to u_port1.snoop_data[2]$_DFFE_PP_
        launch clock 175.2 ps, capture clock 207.4 ps
        2 stages, data 37.5 ps, largest SDFHx1 37.4, SDFHx1 0.1
    hold func FF clk_div4 slack 9.9 ps
        from scan_in[7] to u_ras.queue[142]$_DFFE_PP_
        input delay 0.0 ps, capture clock 185.2 ps
        2 stages, data 32.9 ps, largest BUFx2 20.9, SDFHx1 11.3
    hold shift FF scan_clk slack 7.6 ps
        from scan_in[4] to u_core.u_dir.plru_state[1572]$_SDFFE_PP0P_
        input delay 0.0 ps, capture clock 223.9 ps
        3 stages, data 66.0 ps, largest BUFx4 33.4, BUFx2 19.8, BUFx2 12.3

Run 4 has the same kind of worst setup path as run 3, from the slot mask of
port 3 to its slot entry, with 52 ps of skew between launch (343.1 ps) and
capture (291.0 ps) and 25 stages of OR and AND reduction. The worst hold paths
are scan shift paths between neighbouring flops, inside the 10 ps margin.
