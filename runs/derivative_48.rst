Deep tracker derivative: release 4.0, first pass
================================================

Release 4.0 is sf_slice_48, release 3.0's function with 48 tracker entries,
the payload in the 64x64 macro and the age-ordered completion pick, at the
requirements' clocks (specification, *Deep tracker derivative (release
4.0)*). This record covers its trial synthesis, its outline, placement by
path class, the first full pass through the tree, routing and sign-off, and
what failed.

Testbench and RTL
-----------------

The testbench follows the tracker size from the define SF_TRACKER_ENTRIES,
with both orders' test patches and the scan-entry reads of release 3.0's
extra bench folded in. Its workload has a long-trip phase at S = 56 and G up
to 6. At 48 entries sign-off's bench passes 16 of 16 items, and at 24
entries (sf_slice_24) 16 of 16 as well::

    sf_slice_48: bench_update_long_trip_per_kcycle=500 bench_long_trip_peak_requests_in_flight=38
    sf_slice_24: bench_update_long_trip_per_kcycle=309 bench_long_trip_peak_requests_in_flight=25

The 24-entry figure is recorded below the goal of 500, as the specification
expects. It lies above the plan's 280 because the bench draws G from 4 to 6.

The completion pick now follows the entries' age through a matrix of one
register for each pair of entries. The order check at the completion port
passes in every run at both sizes, and fails on release 3.0's RTL::

    $ make -f checks.mk completion_order_release
    caught on commit e1bf78b: BENCH FAIL cycle 329: completion of entry 10 (tag 31, accepted at cycle 319, no snoops) left after 1 completions of later requests, the first of entry 0 (tag 32) at cycle 328
    PASS completion_order_release: the order check fails on release 3.0's completion pick and passes on the head's

Trial synthesis
---------------

``make synth`` at 48 entries and 1.25 ns, with release 1.1's clock gates and
every register kept:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Plan estimate
     - Release 3.0's function (0917e9b)
     - Age-ordered pick (49dc477)
   * - synthesized cells
     - about 76,500 (before gating)
     - 69,512
     - 75,844
   * - registers
     - 13,907
     - 14,067
     - 15,195
   * - cells at the floorplan
     - about 11,300 um2
     - 11,357.1 um2
     - 12,194.8 um2
   * - placed cells after routing, spares included
     - about 85,000
     - not laid out to the end
     - 91,679

Release 3.0's function met the plan's area within 0.5%. The age matrix adds
1,128 registers and 837.7 um2 (7.4%) at the floorplan, so the specification's
planned size is now about 12,200 um2 of cells and 91,700 placed cells. Nothing
was padded or cut.

Outline
-------

From the second synthesis, by the specification's rule (54%, 1.4:1, whole
rows and sites, 2.16 um margin): 18,046.8 um2 of cells and macros, a core of
572 rows by 4,004 sites (216.216 by 154.440 um), a die of 220.536 by 158.760
um, 54.04% starting utilization. The trial before it ran on a core of 210.924
by 150.660 um sized from the first synthesis (54.15%). The derivation is in
the specification's section *Deep tracker derivative (release 4.0)*.

Timing by path class
--------------------

Setup slack by class at SS with estimated wires and ideal clocks, from ``make
path_classes`` (worst slack in ps; a dash is no end within 150 ps; failing
ends and TNS where any fail). The first three columns are release 3.0's
function on the trial core at commit 0917e9b's RTL and 8599fbd's flow, the
last two the age-ordered pick on the derived outline (commit 7282766).

.. list-table::
   :header-rows: 1
   :widths: 28 15 15 15 14 13

   * - Class
     - Trial, global
     - Trial, placed
     - Trial, placed and sized
     - Global
     - Placed
   * - crossings
     - 99.9
     - 65.1
     - 106.4
     - 149.6
     - \-
   * - home agent inputs
     - 41.9
     - 33.7
     - 52.6
     - 109.9
     - 115.9
   * - SRAM addresses and enables
     - 117.2
     - 79.2
     - 82.4
     - \-
     - \-
   * - I1 conflict check and allocation
     - 71.5
     - 48.0
     - 84.6
     - 147.8
     - \-
   * - D2 correction and tag compare
     - 45.4
     - 33.5
     - 75.2
     - 97.4
     - 116.5
   * - D3 merge and victim choice
     - 137.4
     - 93.7
     - 86.6
     - 40.5
     - 60.7
   * - snoop pick
     - 74.9
     - 50.0
     - 89.9
     - 120.8
     - 124.3
   * - completion
     - \-
     - \-
     - \-
     - 138.9
     - \-
   * - tracker
     - -54.5 (3, -86.5)
     - -75.2 (3, -117.1)
     - 95.2
     - 142.6
     - 127.4
   * - other
     - 31.9
     - 35.9
     - 74.2
     - 109.0
     - 136.1

The trial's one failing class was the tracker's occupancy count, from
entry_state through the population count of 48 valid bits into occupancy
(21 stages, 4 ps on wires). Its delay is in the logic, not the wires, so
placement was not the lever. Sizing and threshold swap on the failing paths
alone, now a step of the detailed placement stage, resized 10 cells (3 up, 7
threshold swaps) and took it to +95.2 ps. The other classes read better after
that step too, by more than 10 cells explain; the cause was not traced. With
the age-ordered pick on the derived outline no class fails at either stage, so
no RTL was restructured. The placement stage's own sizing step reported one
end at -36.6 ps (u_core.u_dir.result_way[2]) that it could not repair, while
the placed report, read in a fresh session of the same database, gives +60.7
ps at the same corner; the difference between the two estimates was not
traced either.

The tracker class holds the I1 conflict check's compare against 48 address
registers; no class of it fails, so the skid buffer's head, the tracker's
address and state registers and the accept logic were left to the placer's
timing-driven placement and given no region.

Clock tree, routing and grid
----------------------------

The tree was built after the port budgets' clock means were taken from the
layout of 7282766 (constraints/clock_means.tcl, generated) and the flow run
again. check_clocks on the final layout at SS: clk_core 296.6 to 332.8 ps,
skew 36.2 ps; clk_div2 316.8 to 326.1 ps, skew 9.3; clk_div4 288.5 to 290.3
ps, skew 1.8; crossing skew 30.5 ps (clk_div2) and 25.6 ps (clk_div4). The
tree stays LVT. After global routing clk_core setup read +25.7 ps and
detailed routing left no violation. check_floorplan finds two whole M8 straps
of each net over every macro, and the six clk_core chains hold 2,337 or
2,338 flops, with clk_div2 on 897 and clk_div4 on 269.

Sign-off run 20
---------------

``make signoff SIGNOFF_JOBS=6 THREADS=8`` in a clean clone of commit f6a3e52
with an empty build folder, 60 minutes. The final DEF is byte-identical to
the working build's. The sign-off command passed 28 groups and failed one::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for sf_slice_48: run once with --record, and commit it
    SIGNOFF FAIL sf_slice_48 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed: check_clocks, check_slvt (5.10%), check_scan (15,192
scan flops through eight chains), check_xprop, check_budget,
check_top_timing, compare_top_timing, equiv, scan_step_periods, inject_sweep,
inject_handshake_faults, mutant_scan_entry, completion_order_release and
check_floorplan.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Limit or goal
     - Run 20
   * - clk_core setup at SS
     - 1.25 ns with 40 ps uncertainty
     - +78.2 ps (snoop port 0's slot queue to its offer, 22 stages)
   * - hold at FF, TT, SS (func); shift at FF
     - at least 10 ps
     - +13.5, +24.2, +34.7 ps; +11.7 ps
   * - clk_core insertion and skew at SS (check_clocks)
     - at most 350 ps, 40 ps
     - 296.6 to 332.8 ps, 36.2 ps
   * - divided insertion, crossing skew at SS
     - at most 420 ps, 80 ps
     - 326.1 and 290.3 ps; 30.5 and 25.6 ps
   * - static drop, worse net
     - 1.5% (design target), 3% (limit)
     - 0.80% on VDD (5.62 mV), VSS 0.67%
   * - placed cells, cell area
     - at most 170,000
     - 91,679 (1,000 spares), 13,633.7 um2
   * - SLVT share
     - at most 35%
     - 5.10%
   * - power, whole and outside the macros (workload, TT)
     - none set
     - 58.01 mW, 18.26 mW
   * - throughput, latency
     - 1000, 500, 500 long-trip; 8 and 6 cycles
     - 1000, 500, 500; 8 and 3
   * - mutants, default draw
     - 26 of 30, 14 of 20
     - 26 of 30, 18 of 20
   * - coverage, lines and branches
     - 90%
     - 99.65%, 99.54%
   * - routing
     - no violation
     - 0 after detailed routing; sign-off's deck on 74 of 368 windows

Failures by class, with the next fix:

- Record. runs/signoff.csv held no row for the new configuration, which
  only a run with --record writes. Fix: sign-off run 21 runs ``make signoff``
  with --record in a clean clone, and its rows are committed.
- Mutants. The draw's four survivors in the whole design were 5, 15, 26 and
  29, at the bar of 26. Mutant 26 (a bit of the age matrix held at 0) now
  has the completion pair rounds of test=credits, and mutant 29 (a victim's
  data flag not written for entry 5) is seen at no pin, as the
  specification's *Mutants* section shows. Both are in tb/pending.

Lock check of the older commits, each in a clone of its own beside the present
lock::

    e1bf78b: fail files: 1 of 3 locked files are missing or changed: signoff/sf_slice_48.limits.toml
    6a9073b: fail files: 2 of 3 locked files are missing or changed: signoff/sf_slice_48.limits.toml, signoff/sf_slice_900.limits.toml

Sign-off run 21
---------------

``make signoff SIGNOFF_JOBS=6 THREADS=8 SIGNOFF_FLAGS=--record`` in a clean
clone of commit 6dc90c7 with an empty build folder, 62 minutes. 6dc90c7 adds
to f6a3e52 the completion pair rounds of test=credits, the target
mutant_completion_pair and documents; the RTL, the flow and the constraints
are unchanged, and the final DEF is byte-identical to run 20's::

    SIGNOFF PASS sf_slice_48: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

--record wrote sf_slice_48's rows of runs/signoff.csv, committed in 71ea510.
A second ``signoff run`` on run 21's build without --record, with those rows
in place and its own output folder, took 59 minutes::

    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS sf_slice_48: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed, the same list as run 20's with mutant_completion_pair
added, and ``make signoff`` exited 0. Its figures are run 20's, apart from
the mutant draw, which now catches 27 of 30 and 18 of 20; the survivors are
5, 15 and 29 of all and 92 and 95 of the control mutants, each in tb/pending.

CI (``.ci/run`` in a fresh clone with an empty environment) passed 9 of 9 on
c9b66ef in 559 s and on d2b6883 in 675 s, the second beside a sign-off run,
with the function checks beside the other steps.

Not run or not judged
---------------------

- Sign-off's DRC ran on 74 of the die's 368 windows, its own sampling rule.
- The payload macro's added strap was not checked by the flow's own DRC
  deck; sign-off's deck judged the windows that it drew.
- Hand-off views of release 4.0 are built by ``make views`` but not
  committed; views/ holds release 3.0's.
- The figures through the SRAMs use their typical-only views, so paths,
  power and drop there are estimates.
