First whole sign-off
====================

The first whole run of the sign-off command read the routed layout of commit
014d055 (24 tracker entries), built from the sources by ``make final``. It
took 21 min 51 s at ``-j 4``. The largest single process held 7.1 GB, and the
machine as a whole never used more than 14.6 GB.

::

    SIGNOFF FAIL sf_slice (not signed off): 18 passed; failed: bench, coverage, mutants, gatesim, rtl, structure, power, ir, slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Failing checks
--------------

==========  ===============================================  =======================================
Check       Item and figure                                  Cause
==========  ===============================================  =======================================
bench       ``run/test=reset_div2``: LINK_ERROR completion   RTL or testbench after the clock-domain
            of tag 39 counts 0 snoops, 1 was seen            fix, not the layout
coverage    cannot run while ``test=reset_div2`` fails       as bench
mutants     Yosys cannot elaborate the RTL                   the design's file list lacks
                                                             ``rtl/sf_trk_first_one.sv``
rtl         read_slang: design elaboration failed            as mutants
gatesim     synthesized netlist: ``reset_div2`` and          as bench
            ``reset_all`` fail from every start
gatesim     final netlist: every run fails at cycle 1,       the testbench expects scan_out low in
            ``scan_out is 11101011 in functional mode``      functional mode, but after stitching
                                                             each bit is the last flop of a chain
power, ir   the workload fails on the final netlist          as the gatesim of the final netlist
structure   124 unread inputs not listed                     AXI byte offsets and protection, the
                                                             ignored response bits and the reserved
                                                             request bits, now under ``[[allow]]``
electrical  ``slew/func/SS`` and ``slew/shift/SS``: 44 pins  the scan_en tree, which repair after
            over 320 ps, worst 385.5 ps at                   the tree left alone because scan_en is
            ``load_slew22447/A``                             under case analysis
slack       ``output_setup/func/SS``: -79.3 ps at            hold chains on the scan outputs, see
            scan_out[7], 8 endpoints, 403 ps in all          below
record      runs/signoff.csv has no row                      written once the run passes
==========  ===============================================  =======================================

The failing setup paths all end at scan_out in functional mode, where the
constraints time the chain outputs on clk_core. Each carries 16 or 17 hold
buffers that the fast-corner repair added::

    1    4.3   30.2   41.9  983.9 v hold32163/Y (BUFx2_ASAP7_75t_R)
               30.2    0.6  984.6 v scan_out[7] (out)
    ...
                            -115.5   slack (VIOLATED)

The constraints take the neighbours' clock arrival as 350 ps on clk_core and
420 ps on the divided clocks at every corner. At the fast corner this
layout's own mean arrival is about 171 ps on clk_core and 189 ps on
clk_div2, so every output must hold 169 ps (clk_core) and 224 ps (clk_div2)
after that mean, where the neighbour's tree would itself be about 40% faster.
Before repair the fast corner missed hold by 181 ps at the CCIX outputs, and
the repair added 10,154 buffers (6.3% of cell area) at the placement and
1,557 more at global routing. The same chains make the clock-to-output of the
timing views 860 to 1,200 ps at the slow corner. The constraints were left as
they are, since the neighbours' latency at the fast corner is an integration
figure that the layout cannot choose.

Passed
------

lock, placement, size, grid, design, crossings, lvs, equiv, parasitics,
corners, macros, routing, exceptions, constrained, clocks, sdc, drc and goals
passed. drc found no marker beyond the kit's stock ones (40,539), and the
router's checker none.

=========================  ==============================
Figure                     Run 1
=========================  ==============================
clk_core mean arrival, SS  297.6 ps
clk_div2 mean arrival, SS  328.7 ps
clk_div4 mean arrival, SS  295.4 ps
longest clock latency      337.8 ps (scan_clk, shift, SS)
port skew                  60.9 ps
setup slack                -79.3 ps (func, SS)
hold slack                 7.4 ps (func, FF)
placed cells               72,720
cell area                  9,985.6 um2
utilization                61.1%
wire length                629,634 um
=========================  ==============================

Fixes for the next run
----------------------

* ``repair_design -case_ports`` at the tree and at global routing, so the
  scan_en tree is kept within its slew limit.
* ``[[allow]]`` entries with reasons for the 124 unread inputs.
* The clk_core pad floor at 315 ps on the tree's estimate, since sign-off read
  the mean 12 ps below the estimate and under the 300 ps floor of the plan.

The design's file list, the testbench's check of scan_out and the fast-corner
latency of the neighbours are outside the layout, and stay open.

Worst paths
-----------

The worst setup path of each clock at SS and the worst hold path of each clock
at FF, in both modes, from the sign-off's timing reports of this run
(``scripts/path_summary.py``). Delays are in ps, clock arrivals are at the
launching and capturing pins, and the stages are the data path's cells.

::

    setup func SS clk_core slack -79.3 ps
        from u_ras.queue[187]$_DFFE_PP_ to scan_out[7]
        launch clock 319.4 ps, captured at the port's output delay
        18 stages, data 667.5 ps, largest SDFHx1 100.2, BUFx2 44.5, BUFx2 43.6
    setup func SS clk_div2 slack 172.8 ps
        from u_axi.axi_rdata[4]$_DFFE_PP_ to axi_rdata[4]
        launch clock 352.1 ps, captured at the port's output delay
        23 stages, data 881.2 ps, largest SDFHx1 90.0, BUFx2 42.9, BUFx4 41.1
    setup func SS clk_div4 slack 204.9 ps
        from scan_in[7] to u_ras.queue[110]$_DFFE_PP_
        input delay 677.4 ps, capture clock 271.4 ps
        3 stages, data 139.9 ps, largest BUFx2 68.4, BUFx2 67.3, SDFHx1 0.1
    setup shift SS scan_clk slack 3548.4 ps
        from u_ras.head[2]$_DFFE_PP_ to ras_data[21]
        launch clock 300.2 ps, captured at the port's output delay
        30 stages, data 1216.3 ps, largest SDFHx1 109.4, OA332x1 84.2, BUFx4 71.0
    hold func FF clk_core slack 10.5 ps
        from u_core.u_tracker.link_fatal$_SDFFE_PP0P_ to u_core.u_tracker.entry_data[7]$_DFFE_PP_
        launch clock 164.7 ps, capture clock 191.5 ps
        2 stages, data 28.7 ps, largest SDFHx1 28.7, SDFHx1 0.1
    hold func FF clk_div2 slack 12.0 ps
        from u_port0.snoop_data[6]$_DFFE_PP_ to ccix0_snp0_data[6]
        launch clock 176.6 ps, captured at the port's output delay
        15 stages, data 250.9 ps, largest SDFHx1 39.2, BUFx2 16.4, BUFx4 15.8
    hold func FF clk_div4 slack 7.4 ps
        from u_ras.queue[110]$_DFFE_PP_ to ras_data[14]
        launch clock 156.7 ps, captured at the port's output delay
        18 stages, data 267.8 ps, largest SDFHx1 39.4, BUFx4 18.0, OA332x1 17.6
    hold shift FF scan_clk slack 8.3 ps
        from scan_in[4] to u_core.u_dir.plru_state[1373]$_SDFFE_PP0P_
        input delay 0.0 ps, capture clock 201.6 ps
        4 stages, data 55.4 ps, largest BUFx4 24.8, BUFx2 17.0, BUFx2 12.8

The worst setup path of run 1 ends at a scan output, which the flow then timed
on clk_core as a functional port: the last flop of a RAS chain drives
scan_out[7] through 18 stages of port and repair buffers, and the output delay
leaves the path 79.3 ps short. Constraining the scan ports as their own group
and buffering the chain ends at the pins followed (run 2).
