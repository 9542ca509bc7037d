Release 4.0: credit limit and record order repairs
==================================================

Two faults were reported in the RTL that the first pass of release 4.0
carried (commit 6dc90c7, runs/derivative_48.rst). Both are mended in the RTL,
each has a testbench check that fails on the old RTL, and the layout was
built again from the sources and signed off.

Faults and repairs
------------------

Credit limit. The port unit counted a returned credit only while the count
after the same edge's snoop was below the lane's CREDIT_LIMIT field. With the
limit lowered under the credits that a lane held, every credit returned for
a snoop was dropped as an overflow, and the lane stayed short of it until a
reset of the port side. Each lane now also counts its snoops in flight
(commit 04cc8bc). A returned credit pays back a snoop in flight whatever the
limit, only a credit with no snoop in flight is held to the limit, and the
limit bounds the snoops in flight. With the limit unchanged the lane behaves
as before.

Record order. The core's record picker took POISON_CLEARED and INIT_DONE
ahead of the lost-response and protocol sources. The sources now follow the
interface's order, with a credit overflow ahead of a stray acknowledgement
(commit 3110e07).

Testbench
---------

The link partners now return each credit once the snoop is taken, whatever
the limit, and mirror the lanes' held credits and snoops in flight.
test=credits ends with the limit taken from 8 to 2 and back, and to 0 for
600 cycles with 20 snoops waiting, each followed by a lane credit check.
test=reset_core sends a stray acknowledgement at R+254 to R+257, and
test=registers sweeps a stray response and a stray acknowledgement against a
finishing poison clear. On commit 6dc90c7's RTL, at 48 entries::

    BENCH FAIL cycle 29530: credit limit 8 to 2 to 8: port 2 lane 0 sent 2 snoops on its 8 credits
    BENCH FAIL cycle 2417: acknowledgement at R+256: RAS record 20300005 was dropped and 00000007, later in the order, left
    BENCH FAIL cycle 3710: poison clear with a stray response 4 cycles after the write: RAS record 0a300004 was dropped and 00000506, later in the order, left
    BENCH FAIL cycle 4428: poison clear with a stray acknowledgement 5 cycles after the write: RAS record 20300005 was dropped and 00000506, later in the order, left

``make -f checks.mk credit_limit_release record_order_release`` holds these
failures against the passing head. All twelve runs pass at 48 and at 24
entries. The twelve runs took 29.8 s together on an idle machine and 36.7 s
on a loaded one.

Layout
------

The 32 in-flight count registers join clk_div2, which now has 929 sinks for
897. The first build from the repaired RTL put the clk_div2 and clk_div4
means 22 ps later than constraints/clock_means.tcl, and check_budget
failed::

    clk_div2        312.8      335.2       22.4         450.1      194.1         260.6
    clk_div4        277.7      299.9       22.2         453.5      172.6         261.0
    FAIL check_budget: the built tree's slow-corner mean differs from constraints/clock_means.tcl by more than 5 ps: clk_div2 +22.4 ps, clk_div4 +22.2 ps

The means were regenerated (commit 1dfa32a) and the stages from the tree on
were run again, after which check_budget passed within 0.4 ps. Synthesis,
floorplan and placement did not depend on the means. Cells at the floorplan
are 12,195.1 um2 (54.05% of the frozen core), so the outline stands, and
check_floorplan passes.

The whole flow takes about 7 minutes at 8 threads on this machine.

Sign-off run 22
---------------

``signoff run`` on the working build of commit 1dfa32a, without --record,
80 minutes. Every group passed except the record, which held the first
pass's setup slack::

    FAIL  record       26 of 27 items passed, 0 s
            fail setup_slack_ns: 0.045161, recorded as 0.078166 (within 0.025)

The worst setup path at SS is no longer run 20's snoop queue path. It runs
from the tracker's entry state to the intake's slot request, the occupancy
count class that failed at the trial placement of release 4.0::

    setup func SS clk_core slack 45.2 ps
        from u_core.u_tracker.entry_state[58]$_SDFFE_PP0P_ to u_core.u_intake.slot_request[0]$_DFFE_PP_
        launch clock 335.6 ps, capture clock 275.8 ps
        29 stages, data 1115.9 ps, largest SDFHx1 99.7, FAx1 79.4, FAx1 56.1

The new netlist was placed afresh, and this path's capture register now sits
60 ps earlier on the tree than its launch register. The path meets with 45 ps
to spare, so no fix was made. The path was not compared with its run 20
placement.

Sign-off run 23
---------------

``make signoff SIGNOFF_JOBS=6 THREADS=8 SIGNOFF_FLAGS=--record`` in a clean
clone of commit 9055364, with an empty build folder. Its final DEF is
byte-identical to run 22's. The sign-off command passed 28 groups, with the
record not applicable under --record, and wrote the rows now in
runs/signoff.csv::

    SIGNOFF PASS sf_slice_48: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed: check_clocks, check_slvt (4.58%), check_scan (15,224
scan flops through eight chains), check_xprop, check_budget,
check_top_timing, compare_top_timing, equiv, scan_step_periods, inject_sweep,
inject_handshake_faults, mutant_scan_entry, mutant_completion_pair,
completion_order_release, credit_limit_release, record_order_release and
check_floorplan, and ``make signoff`` exited 0. The run took 113 minutes, the
last 35 of them beside another sign-off run on the machine.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30 30

   * - Figure
     - Limit or goal
     - Run 20 (first pass)
     - Runs 22 and 23
   * - clk_core setup at SS
     - 1.25 ns with 40 ps uncertainty
     - +78.2 ps
     - +45.2 ps
   * - hold at FF, TT, SS (func); shift at FF
     - at least 10 ps
     - +13.5, +24.2, +34.7 ps; +11.7 ps
     - +12.0, +23.1, +32.6 ps; +12.8 ps
   * - clk_core insertion and skew at SS (check_clocks)
     - at most 350 ps, 40 ps
     - 296.6 to 332.8 ps, 36.2 ps
     - 294.0 to 326.4 ps, 32.4 ps
   * - divided insertion, crossing skew at SS
     - at most 420 ps, 80 ps
     - 326.1 and 290.3 ps; 30.5 and 25.6 ps
     - 349.2 and 309.5 ps; 50.1 and 7.8 ps
   * - static drop, worse net
     - 1.5% (design target), 3% (limit)
     - 0.80% on VDD, VSS 0.67%
     - 0.87% on VDD (6.11 mV), VSS 0.75%
   * - placed cells, cell area
     - at most 170,000
     - 91,679, 13,633.7 um2
     - 90,920, 13,556.7 um2
   * - SLVT share
     - at most 35%
     - 5.10%
     - 4.58%
   * - power, whole and outside the macros (workload, TT)
     - none set
     - 58.01 mW, 18.26 mW
     - 57.63 mW, 17.87 mW
   * - throughput, latency
     - 1000, 500, 500 long-trip; 8 and 6 cycles
     - 1000, 500, 500; 8 and 3
     - 1000, 500, 500; 8 and 3
   * - mutants, default draw
     - 26 of 30, 14 of 20
     - 26 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - coverage, lines and branches
     - 90%
     - 99.65%, 99.54%
     - 99.65%, 99.54%

The default mutant draw did not move with the repairs: the survivors are
still 5, 15 and 29 of all and 92 and 95 of the control mutants.

Not checked
-----------

Sign-off's DRC deck ran on 74 of the die's 368 windows. No run counts a
credit grant at exactly the first clk_div2 edge after a limit write, and the
other weaknesses of the new checks are listed in tb/pending.

Re-check and CI
---------------

A second ``signoff run`` on run 23's build, without --record, with the rows
of run 23 committed and in its own output folder, gave SIGNOFF PASS in 79
minutes::

    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS sf_slice_48: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``.ci/run`` with an empty HOME in a clean clone of 547adbe passed 9 of 9 in
1,228 s, with the re-check sharing the machine.
