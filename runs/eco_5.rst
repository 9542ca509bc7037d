Change order inject_handshake: release 2.3
==========================================

Release 2.3 mends the ERR_INJECT arm, which every release up to 2.2 can lose
when a write meets the use of the previous injection. The fix is a pending
flag in the register block, built from eight spare cells on release 2.2's
routed layout as a metal-only change order of function (eco/inject_handshake,
and the specification's *Injection handshake (release 2.3)*). ``make eco
ECO=inject_handshake`` rebuilds release 2.0's database, applies
uncorrected_mask and payload_grid, synthesizes the sources with both orders'
RTL patches, and runs the order's script in one session at the fast corner
in about a minute. The order changed no cell and rerouted its 18 planned
nets.

Cause and fix
-------------

The core takes an armed injection at the D3 of a lookup's own directory
write and reports the use on inject_used, which loads only at the clk_core
edges between clk_div2 edges. The register block sees a take at a clk_div2
edge two clk_core cycles later and one between edges three cycles later, and
it holds a new ERR_INJECT write back only if it saw the use one clk_div2 edge
before the write is taken. A take 1 to 4 clk_core cycles ahead of the write's
edge therefore shows at the write's edge or the next one, and the use, which
wins over a write, clears the new arm. The write was answered OKAY and its
fields were taken, but no second injection is made.

The flag is set by every ERR_INJECT write with bit 0 set, held while the
block sees inject_used, and cleared at the first edge without it, where it
raises the arm again. The core has seen the arm fall in between, so it takes
a fresh injection with the written fields. A use that first shows two or
more clk_div2 edges after the write is of the new arm, and the flag is clear
by then, so nothing is injected twice. Reads of ERR_INJECT bit 0 and STATUS
bit 14 take the arm ORed with the flag, since the arm is low for up to one
clk_div2 cycle in between.

Sign-off
--------

Sign-off run 16 was ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6``
in a fresh clone of commit 396b36a with an empty build folder. It built
release 2.0's database from the sources and signed it off, then built
uncorrected_mask, payload_grid and inject_handshake in turn, each signed off
with its own configuration and the own checks on its layout, in 169
minutes. Release 2.0, uncorrected_mask and payload_grid gave SIGNOFF PASS
with every own check passing, and their final DEFs are byte-identical to
those of run 15. inject_handshake failed one item of gatesim, and every own
check and the order's own tests passed on it::

    SIGNOFF PASS sf_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS sf_slice-uncorrected_mask: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS sf_slice-payload_grid: 30 passed; not applicable: antenna, levels, faults, record
    FAIL  gatesim      23 of 24 items passed, 1452 s
        fail synth/test=errors: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 108225: completion 000a04c8 names tag 200 with no open request
    SIGNOFF FAIL sf_slice-inject_handshake (not signed off): 29 passed; failed: gatesim; not applicable: antenna, levels, faults, record
    PASS order_checks: every own check passes on build/eco/inject_handshake
    PASS inject_sweep_before: release 2.2 breaks exactly the colliding rounds -2/0/single -2/1/single -1/0/double -1/1/double
    PASS inject_handshake_faults: every planted fault is caught

The failure was in the testbench, at the sweep's scan step. On the
synthesized netlist the step found the second write's edge one clk_core
cycle later than in the RTL run, so scan_mode rose two edges after it (three
in the RTL), while the using request's completion was still valid. The slice then runs from
scan_clk, the completion stays valid over several clk_core cycles, and the
home agent took it four times. The order's test patch now stops the home
agent from taking completions once the step raises scan_mode (commit
1e84c6c). With it, gatesim on the working build passed 24 of 24, with the
scan step two edges after the write on the synthesized netlist and three on
the final one, and the order's bench, the sweep, inject_sweep_before and the
planted faults passed as before.

Sign-off run 17 was ``make eco_signoff_inject_handshake
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` in the clone of run 16, updated to
commit 1e84c6c. Only the order was built again, since only its test patch
and the base testbench had changed.

The order's final DEF came out byte-identical to run 16's, and it gave
SIGNOFF PASS, with gatesim 24 of 24, frozen 12 of 12 and goals 15 of 15
(cells added, removed, moved and resized 0, 18 nets rerouted, drop 0.86%,
13.009 mW outside the macros, 9,020.4 um2, hold 11.5 ps). Every own check,
order_paths and the order's tests passed again::

    PASS  gatesim      24 of 24 items passed, 1493 s
    PASS  goals        15 of 15 items passed, 0 s
    SIGNOFF PASS sf_slice-inject_handshake: 30 passed; not applicable: antenna, levels, faults, record
    PASS order_checks: every own check passes on build/eco/inject_handshake
    PASS inject_sweep_before: release 2.2 breaks exactly the colliding rounds -2/0/single -2/1/single -1/0/double -1/1/double
    PASS inject_handshake_faults: every planted fault is caught

The target itself ended with an error, because the failure list that run 16
had written (build/flow/signoff.failed) still named the order. Run 17 added
no line to it. It took 46 minutes.

The base testbench had gained two checks between 396b36a and 1e84c6c
(dd82d0f), and release 2.0, uncorrected_mask and payload_grid were not signed
off again with it in run 16 or 17.

Sign-off run 18 was ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` in
a fresh clone of commit 6a9073b with an empty build folder. Against
release 2.3's commit 1e84c6c, 6a9073b changes the testbench (two checks of
test=hotset, see *Mutant draws*), the documents and records, and one line of
the Makefile that clears an order's stale failure lines. The RTL, the
orders' patches and scripts, the flow and the constraints are those of
1e84c6c. The run built and signed off all four configurations with every own
check and the order's tests in 164 minutes, and each gave SIGNOFF PASS::

    SIGNOFF PASS sf_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS sf_slice-uncorrected_mask: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS sf_slice-payload_grid: 30 passed; not applicable: antenna, levels, faults, record
    PASS  gatesim      24 of 24 items passed, 1430 s
    PASS  frozen       12 of 12 items passed, 216 s
    PASS  goals        15 of 15 items passed, 0 s
    SIGNOFF PASS sf_slice-inject_handshake: 30 passed; not applicable: antenna, levels, faults, record
    PASS order_checks: every own check passes on build/eco/inject_handshake
    PASS inject_sweep_before: release 2.2 breaks exactly the colliding rounds -2/0/single -2/1/single -1/0/double -1/1/double
    PASS inject_handshake_faults: every planted fault is caught

The failure list stayed empty. The four final DEFs are byte-identical to
those of runs 16 and 17, the order's views to those in views/, and every
sign-off figure of the four configurations equals run 16's (run 17's for
the order) except the simulation time. order_paths read the same slacks as
in run 17. ``signoff run signoff/sf_slice_inject_handshake.toml --release``
then ran on run 18's build, with its own output folder (*Release run*
below).

Before and after
----------------

Release 2.2's figures are those of sign-off run 15 on payload_grid, and
release 2.3's those of run 16 on inject_handshake, whose layout runs 17 and
18 rebuilt byte for byte with the same figures.

=================================  ===============================  ===============================
Figure                             Release 2.2 (run 15)             Release 2.3 (run 16)
=================================  ===============================  ===============================
setup, func SS / TT / FF           41.6 / 249.1 / 326.6 ps          43.1 / 248.4 / 327.2 ps
hold, func SS / TT / FF            38.8 / 23.2 / 11.5 ps            38.8 / 23.0 / 11.5 ps
setup, shift SS / TT / FF          4,090.4 / 4,281.9 / 4,382.6 ps   4,089.2 / 4,281.8 / 4,383.3 ps
hold, shift SS / TT / FF           38.8 / 24.6 / 13.2 ps            38.8 / 24.6 / 13.2 ps
new paths, setup at SS             none                             +554.6 ps through the spares,
                                                                    +878.0 ps from inject_used
new paths, hold at FF              none                             +51.3 ps through the spares,
                                                                    +53.3 ps from inject_used
release 2.1's mask crossing, SS    +74.4 ps                         +69.8 ps
power, workload at TT              52.735 mW                        52.736 mW
power outside the macros           13.008 mW                        13.009 mW
cell area                          9,020.4 um2                      9,020.4 um2
placed cells                       60,749                           60,749
spares used                        13                               21 (13 and 8)
nets rerouted                      2 (VDD, VSS)                     18
signal wire length                 602,396 um                       602,625 um
signal vias                        746,685                          746,800
wire capacitance, SS               104.145 pF                       104.190 pF
router violations                  0                                0
sign-off drc                       0 judged, 41,253 stock markers   0 judged, 41,252 stock markers
                                   in 56 of 280 windows             in 56 of 280 windows
IR drop, VDD                       0.86% (6.0 mV)                   0.86% (6.0 mV)
clk_div2 sinks, skew at SS         896, 20.0 ps                     897, 20.0 ps
crossing skew clk_core/clk_div2    50.1 ps at SS, 30.8 ps at FF     50.2 ps at SS, 30.9 ps at FF
=================================  ===============================  ===============================

The new paths are all clk_div2 paths but the crossing from inject_used,
and they keep over 0.5 ns of setup at SS. The worst setup path of the block
moved by 1.5 ps and hold by 0.2 ps at most.

Collision sweep
---------------

The order's testbench runs the collision sweep in its errors run: 32 offsets
of the using request around a second ERR_INJECT write, the request's D3 in
both clk_core cycles of a clk_div2 period at each, single and double flips
by the offset's parity, and a third round whose second write disarms, 96
rounds in all. ``make -f checks.mk inject_sweep`` runs it alone.

===============================  =====================  =====================
Rounds (offset/phase/flips)      release 2.2's RTL      release 2.3's RTL
===============================  =====================  =====================
-16 to -3, every phase           kept                   kept
-2/0/single, -2/1/single         broken                 kept
-1/0/double, -1/1/double         broken                 kept
0 to 15, every phase             kept                   kept
disarming rounds, every offset   kept                   kept
===============================  =====================  =====================

On release 2.2's RTL (``inject_sweep_before``) the four broken rounds are
those whose request's D3 ends 0 to 3 clk_core cycles before the second
write's edge, and each reads ERR_INJECT as::

    INJECT offset -2 phase 0: single, request at +0, D3 ends at +6 (phase 1), second write at +9 answered at +10, ERR_INJECT then 00000050, ... BROKEN: ERR_INJECT read 00000050 after the second write's response, second arm not used by then

On release 2.3's RTL every round keeps the rule::

    INJECT summary: no round of 32 offsets broken, each with a single or double flip in both phases and a disarming write
    PASS inject_sweep: all 96 rounds kept the injection rule on release 2.3

The listed miss of the earlier releases, ``make -f checks.mk
inject_collision`` on their own testbench, still fails at offsets -4 to -1
of its 32.

Planted faults
--------------

``make -f checks.mk inject_handshake_faults`` applies each fault to the
patched sources and runs the sweep. Each is caught:

::

    caught hold: BENCH FAIL cycle 21883: completion of tag 202 (READ_ONCE agent 14 line 3e4f550c0b7c) is 001c00ca, model expects 001c01ca (status 1 grant 0 snoops 0)
    caught raise: BENCH FAIL cycle 21883: completion of tag 202 (READ_ONCE agent 14 line 3e4f550c0b7c) is 001c00ca, model expects 001c01ca (status 1 grant 0 snoops 0)
    caught read_inject: BENCH FAIL cycle 22168: inject_collision offset -1 phase 0 double: ERR_INJECT read 00000052 with the second write's response, second arm not used by then
    caught read_status: BENCH FAIL cycle 22638: inject_collision offset -1 phase 1 double: STATUS read 00000101 with the second write's response, second arm not used by then
    caught scan: BENCH FAIL cycle 45408: ERR_INJECT read 00000051 with response 0 while scan_mode is high, expected 00000050
    caught set: BENCH FAIL cycle 20992: inject collision: RAS record 00435501 (kind 1) never arrived
    PASS inject_handshake_faults: every planted fault is caught

Own checks
----------

``make eco_signoff_inject_handshake`` ran the own checks on the order's
layout after sign-off, with the union of release 2.1's thirteen spares and
the order's eight, and every one passed::

    PASS check_floorplan: build/eco/inject_handshake/final.def
    PASS check_clocks: insertion, skew and crossing skew within limits
    PASS check_slvt: SLVT share 2.07%, limit 35%
    PASS check_scan: 10530 scan flops of build/eco/inject_handshake/final.odb shifted through all eight chains
    PASS x-propagation: 24 control outputs known from R to R+400 and at their reset values from their clearing
    PASS check_budget: the built tree's slow-corner means are within 5 ps of constraints/clock_means.tcl
    PASS top_timing: every port group is timed on its own clock and met at ss and ff
    PASS order_checks: every own check passes on build/eco/inject_handshake

order_paths lists the slack through every spare of the chain on sign-off's
parasitics, and the crossing from u_core.u_dir.inject_used into the flag:

==============================  ===================  ===================
Path                            setup at SS          hold at FF
==============================  ===================  ===================
inject_used to the flag         +878.0 ps            +53.3 ps
through the order's spares      +554.6 ps (least)    +51.3 ps (least)
release 2.1's mask crossing     +69.8 ps             +53.5 ps
==============================  ===================  ===================

Release 2.1's crossing from the mask flop into the record logic read +74.4
ps at SS on release 2.2's layout and reads +69.8 ps here. It is met, and
the order does not change its cells or nets. The mask flop (spare_7_flop)
hangs on clk_div2 leaf 16, the same leaf as the order's new flop. A scratch
timing session on each layout's sign-off database and SS parasitics, from
runs 16 and 17, read the pin figures below. The added clock pin and its
wire slow the leaf's edge, so the mask flop is clocked later and its output
leaves later. That accounts for 2.3 ps of the 4.5 ps. The rest lies further
along the path or on its capture side, and was not traced, because
report_checks through the flop did not finish in that session.

===========================  ================  ================
spare_7_flop, SS             release 2.2       release 2.3
===========================  ================  ================
clock arrival at CLK         346.5 ps          347.9 ps
clock slew at CLK            40.4 ps           44.0 ps
arrival at QN                448.5 ps          450.9 ps
setup slack through QN       +74.4 ps          +69.8 ps
===========================  ================  ================

The order's faults (``make -f checks.mk order_faults ECO=inject_handshake``,
run on the working build) passed: check_floorplan rejects an unused spare off
its tie and a used one off its listed nets, and fails on the order's layout
with either order's list alone; check_clocks rejects the list held against
the order's start, where spare_6_flop is still tied; check_scan rejects a
release with one scan flop fewer; and the four-state run rejects the flag
reset to 1 (``u_axi.inject_armed not 0 at 393 edges from R+8 to R+400``).

Mutant draws
------------

The draws with seeds 1 to 4 ran twice each on one build of release 2.0's
configuration (``signoff run signoff/sf_slice.toml --only mutants --seed N
-j 3``), one run at a time, and once each on the order's configuration.

=============  ==============  ==============  ==============  ==========================
Draw           release 2.0,    release 2.0,    release 2.3     survivors on release 2.0
               run 1           run 2           (order)
=============  ==============  ==============  ==============  ==========================
default        28/30, 19/20    (run 15)        28/30, 19/20    5, 15; control 92
seed 1         25/30, 16/20    25/30, 16/20    25/30, 16/20    3, 7, 13, 26, 29; control
                                                               99, 101, 104, 105
seed 2         28/30, 18/20    28/30, 18/20    29/30, 18/20    8, 20; control 90, 105
seed 3         29/30, 18/20    29/30, 18/20    30/30, 17/20    2; control 93, 110
seed 4         28/30, 19/20    28/30, 19/20    28/30, 19/20    21, 23; control 96
=============  ==============  ==============  ==============  ==========================

Figures are all, then control. Each draw repeats exactly on one
configuration: the same mutants under the same numbers, the same counts and
the same survivors. Only the label of a few caught mutants changes, hung
against caught, with the machine's load. On the order's configuration seeds
2 and 3 catch the two clock multiplexer mutants (20 and 2), which only the
CTRL read in scan mode of release 2.1's test patch sees, and control mutant
95 of seed 3, which release 2.0's run proved equivalent, survives, because
its proof gave no answer within its CPU limit there. The earlier counts that
reruns did not repeat came from an older working copy of the testbench, as
the specification's *Mutants* section shows by running the nine mutants on
both kept benches.

After the sign-off run, two checks were added to the testbench (commit
dd82d0f): a response of the reserved kind for a pending bit, in
test=credits, and rst_div2_n held past the sweep, in test=reset_all. They
catch mutants 29 and 13 of seed 1, which then catches 27 of 30 and 16 of 20.
The default draw and seeds 2 to 4 keep their figures. Each was run once on
that commit.

Two more checks of test=hotset followed (commits c728c63 and 6a9073b). Every
request for a victim line that stalls must end its stall at the same cycle
over the offsets, with the back-invalidation answered 48 cycles after the
miss. That catches control mutant 93 of seed 3, which loses the stall cycle
in which S1 takes the victim. A new request that issues between a
retirement and the replay that it wakes must leave the replay waiting for
the victim reserve. That catches control mutant 99 of seed 1. Both checks
fail on their mutant's change and pass on the RTL, on the gate-level
netlists of release 2.0 (``--only gatesim``, 24 of 24) and in both orders'
benches. ``make -f checks.mk mutant_xprop`` shows control mutant 104 of
seed 1 failing the four-state run (ras_valid unknown from R+2 to R+5).
Run once each at 6a9073b with three jobs, the draws on release 2.0's
configuration give:

=============  ==============  ==========================================
Draw           6a9073b         survivors
=============  ==============  ==========================================
default        28/30, 19/20    5, 15; control 92 (run 18)
seed 1         27/30, 17/20    3, 7, 26; control 101, 104, 105
seed 2         28/30, 18/20    8, 20; control 90, 105
seed 3         29/30, 19/20    2; control 110
seed 4         28/30, 19/20    21, 23; control 96
=============  ==============  ==========================================

Not run
-------

- The draws with another job count, and the draws on the order's
  configuration a second time.
- The four-state run with the flag left without reset, which it cannot see
  (tb/pending).
- The region DRC of release 2.2's grid order was not run again, since the
  order changes no shape of M8 to M9 or V7 to V8.
- The sign-off command's DRC ran on 56 of the die's 280 windows, as in the
  earlier runs.

Release run
-----------

``signoff run signoff/sf_slice_inject_handshake.toml --release -j 6`` on run
18's build, with its own output folder, took 26 minutes and gave SIGNOFF
PASS::

    PASS  rebuilt      10 of 10 items passed, 4 s
    PASS  frozen       12 of 12 items passed, 228 s
    PASS  goals        15 of 15 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS sf_slice-inject_handshake: 31 passed; not applicable: antenna, levels, faults

The same run on run 17's build had given the same verdict, with 31 passed.

CI (``.ci/run`` in a fresh clone with an empty environment) passed 7 of 7
steps on commit 8110cdc in 12.7 minutes, with both new checks of test=hotset
in its bench steps. It had passed 7 of 7 on 1543295, dd82d0f and 396b36a
before.
