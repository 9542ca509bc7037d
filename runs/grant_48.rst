Release 4.0: grants held to the highest credit limit
====================================================

The credit limit repair of runs/repair_48.rst was incomplete. A lowered
CREDIT_LIMIT still dropped credits that a link partner had given, in two
cases: initial grants counted while the limit was lowered, and a snoop's
payback that came as a grant because an initial grant had been taken as the
payback of that snoop. The first case can leave requests that never complete.
The RTL was mended, the testbench gained a check of each case, and the layout
was built again from the sources.

Fault and repair
----------------

The port unit told a grant from a payback only by whether a snoop was counted
in flight, and held a grant to the present limit. Each lane now keeps the
highest limit in force since the port side left reset, at least the reset
value of 8, and holds a grant to it (commit a9f02ae). A partner that gives no
more credits than that loses none, and one that gives more is still reported.
The 32 new registers are on clk_div2, which now has 961 sinks.

Testbench
---------

test=reset_all ends with three phases on port 3: initial grants at R+60 to
R+74 under limit 0, the same write with grants from R+8, and an initial grant
taken as a payback. On commit 6b7c736's RTL, at 48 entries::

    BENCH FAIL cycle 5066: initial grants at R+60 under CREDIT_LIMIT 0: 0 of 12 requests that snoop port 3 completed in 800 cycles
    BENCH FAIL cycle 5538: initial grant at R+8 under CREDIT_LIMIT 0: port 3 lane 0 sent 1 snoops on its 8 credits
    BENCH FAIL cycle 6418: initial grant taken as a payback: port 3 lane 0 sent 7 snoops on its 8 credits

``make -f checks.mk credit_grant_release`` holds these failures against the
passing head, and the same target pointed at the head reports each case as
missed and fails. All twelve runs pass at 48 and 24 entries, in 24.9 s and
12.2 s of simulation.

Layout
------

Clock means. The first build put the clk_div2 and clk_div4 means 8.4 and
22.2 ps earlier than constraints/clock_means.tcl, and check_budget failed. The
means were regenerated.

Clock skew. The next build met the budgets, but check_clocks found
clk_core's skew at SS at 46.3 ps against the release aim of 40 ps::

    clk_core  ss        14036    285.3    306.4    331.6    46.3    350  met
    FAIL check_clocks: 1 miss(es), see build/checks/crossing_skew.rpt

The tree builder balances on wires estimated from placement. Measured sink by
sink, the extracted arrivals were 25 ps under that estimate in the west half
of the core, over the directory macros, and 8 ps under it in the east, so
the branches below the root split into a western pair about 17 ps early and
an eastern pair. The global routes show the same tilt, and their error
against extraction has a spread of 3.9 ps where the placement estimate has
7.5 ps. The route stage now measures each branch below the root buffer on
the global routes and pads the early ones with a BUFx12f at their input,
about 19 ps each (commit 888f89a). Both western branches took one pad, and
the skew fell to 36.2 ps once the means were regenerated again for the later
clk_core mean.

Sign-off run 24
---------------

``make signoff SIGNOFF_JOBS=6 THREADS=8 SIGNOFF_FLAGS=--record`` in a clean
clone of commit b116ad5. Its final DEF is byte-identical to the working
build's. Every group passed except the clock slew::

    FAIL  clocks       14 of 16 items passed, 6315 s
            fail slew/func/TT: 60.213 ps (at most 60), u_core.u_snoop.g_port[1].u_port.head_held[52]$_DFF_P_/CLK; 1 of 15259 pins over
    SIGNOFF FAIL sf_slice_48 (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The register is one of a pair 86 um apart that a copy of port 1's head gate
drives from midway. The copies by location stop splitting at two registers
whatever their span. The worst register clock slews at TT on that layout
were all on such pairs: 60.3 and 57.9 ps on this one, 54.0 and 53.6 ps on
port 0's pair 82 um apart, and at most 49.4 ps on pairs up to 65 um apart.
Its figures stand as a record of the failed run only (setup +48.4 ps, hold
+12.1 ps, 57.77 mW).

Splitting every pair wider than 25 um ahead of the tree (78 of 252 pairs)
gave a different tree with 46.9 ps of skew and 349.0 ps of insertion, and was
withdrawn. The pairs over 70 um apart are now split after the tree: each
register gets its own copy of the gate beside it, on the leaf net nearest to
it. A first try left the new copy on the gate's own leaf, which made that
leaf late and pulled 30 gates onto its net (368.2 ps of insertion), and a
second kept the first register on the original gate, which the late-gate rule
then moved up to 286.4 ps (49.7 ps of skew).

Sign-off run 25
---------------

``signoff run signoff/sf_slice_48.toml -j 6 --record`` on the working build
of commit 6ba86e9, with the own checks of ``make signoff`` run beside it by
``make -k -f checks.mk``, and check_floorplan, path_summary and gating_paths
after it. Time did not allow ``make signoff`` as one command in a clean clone
(run 24's took 159 minutes). A clean clone of 6ba86e9 rebuilt the final DEF
byte for byte with ``make final``. The sign-off command gave::

    SIGNOFF PASS sf_slice_48: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks all passed but check_clocks, which holds clk_core's skew at SS
to the project's aim of 40 ps, half the requirements' limit::

    clk_core  ss        14036    295.0    315.1    336.9    41.9    350  met
    FAIL check_clocks: 1 miss(es), see build/checks/crossing_skew.rpt

The split of the two wide pairs moved detailed placement and routing, and
with them the tails of the tree. The latest registers are now those of one
western leaf over the directory macros (leaf 213), which the branch pad made
later than every eastern leaf, and the earliest those of a completion row
gate in the south-east. No further fix was tried in the time left.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30 30

   * - Figure
     - Limit or goal
     - Run 23
     - Run 25
   * - clk_core setup at SS
     - 1.25 ns with 40 ps uncertainty
     - +45.2 ps
     - +54.5 ps
   * - hold at FF, TT, SS (func); shift at FF
     - at least 10 ps
     - +12.0, +23.1, +32.6 ps; +12.8 ps
     - +11.1, +23.7, +35.5 ps; +11.1 ps
   * - clk_core insertion and skew at SS (check_clocks)
     - at most 350 ps; aim 40 ps
     - 294.0 to 326.4 ps, 32.4 ps
     - 295.0 to 336.9 ps, 41.9 ps
   * - register clock slew at TT (sign-off)
     - at most 60 ps
     - 39.9 ps
     - 47.5 ps
   * - static drop, VDD and VSS
     - 1.5% (design target), 3% (limit)
     - 0.87%, 0.75%
     - 1.29%, 0.80%
   * - placed cells, cell area
     - at most 170,000
     - 90,920, 13,556.7 um2
     - 92,269, 13,701.1 um2
   * - SLVT share
     - at most 35%
     - 4.58%
     - 2.87%
   * - power, whole and outside the macros (workload, TT)
     - none set
     - 57.63 mW, 17.87 mW
     - 57.77 mW, 18.03 mW
   * - mutants, default draw
     - 26 of 30, 14 of 20
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - coverage, lines and branches
     - 90%
     - 99.65%, 99.54%
     - 99.65%, 99.32%

The worst setup path at SS runs from the tracker's entry state to its
occupancy count (19 stages), with its capture register 58.6 ps earlier on the
tree than its launch register. Branch coverage fell because no run writes a
limit above 8, so the port unit's choice of a raised present limit is never
taken (tb/pending). The twelve bench runs took 38.2 s. The mutant
draw renumbers the control mutant on entry_holds_way from 95 to 96, and its
survivors are otherwise those of run 23.

Not checked
-----------

Sign-off's DRC deck ran on 74 of the die's 368 windows. ``make signoff`` did not run as one
command for run 25. The rise of the static drop from 0.87% to 1.29%, at a
cell beside the clock root buffers, was not traced. The worst setup path was
not compared with earlier placements. The weaknesses of the new checks are
listed in tb/pending.

CI
--

``.ci/run`` with an empty HOME in a clean clone of ef462a4 passed 9 of 9,
in about 23 minutes.
