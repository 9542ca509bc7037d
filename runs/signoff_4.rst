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
