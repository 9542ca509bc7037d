Change order payload_grid: release 2.2
======================================

Release 2.2 adds three M8 straps of VDD and VSS over the payload macro to
release 2.1's routed layout, as a metal-only change order of the supply grid
(eco/payload_grid, and the specification's *Supply grid over the payload
macro (release 2.2)*). ``make eco ECO=payload_grid`` rebuilds release 2.0's
database, applies uncorrected_mask, whose final DEF is byte-identical to that
of sign-off run 12, and then applies payload_grid in 53 s. The order changed
no cell and rerouted no signal net.

Release 2.2 was signed off in sign-off run 15, ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` in a fresh clone of commit 1ef8056
with an empty build folder. It built release 2.0's database from the sources
and signed it off, then built uncorrected_mask (release 2.1) and payload_grid
(release 2.2) on it, and signed off each with its own configuration and the
own checks on its layout. All three gave SIGNOFF PASS and every own check
passed. ``signoff run --release`` then ran on the same build for each
configuration, each with its own output folder, and each gave SIGNOFF PASS.
The final DEFs of release 2.0 and of uncorrected_mask are byte-identical to
those of sign-off run 12, and payload_grid's to that of run 13.

::

    SIGNOFF PASS sf_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS sf_slice-uncorrected_mask: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS sf_slice-payload_grid: 30 passed; not applicable: antenna, levels, faults, record
    PASS  ir           2 of 2 items passed
        pass drop/VDD: 0.85686 % (at most 3), 6 mV at clock_sram_29729 (106.056, 68.31)
        pass drop/VSS: 0.61171 % (at most 3), 4.28 mV at u_core.u_dir.u_way0.u_macro (38.874, 93.408)
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=2

The ``--release`` runs::

    SIGNOFF PASS sf_slice: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS sf_slice-uncorrected_mask: 31 passed; not applicable: antenna, levels, faults
    PASS  frozen       23 of 23 items passed, 195 s
    PASS  goals        15 of 15 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS sf_slice-payload_grid: 31 passed; not applicable: antenna, levels, faults

=====================  ==========================  =========================  ========
Configuration          make signoff (--record)     --release                  Minutes
=====================  ==========================  =========================  ========
release 2.0            PASS, 29 passed             PASS, 30 passed            35
uncorrected_mask       PASS, 30 passed             PASS, 31 passed            36
payload_grid           PASS, 30 passed             PASS, 31 passed            37
=====================  ==========================  =========================  ========

The minutes are those of the ``--release`` runs. The whole ``make signoff``
took 124 minutes, sharing the machine with other runs. The ir lines above are
payload_grid's report in run 15. Coverage is 99.65% of lines and 99.54% of
branches, and mutants 28 of 30 and 19 of 20, on each configuration.

Sign-off run 14 had made the same ``make signoff`` in a fresh
clone of commit c231c59, before the testbench's later checks, and also gave
SIGNOFF PASS on all three configurations with every own check passing (132
minutes); only its release 2.0 configuration was also run with
``--release`` (PASS, 30 passed). Run 15 repeats it with the testbench of the
release.

Sign-off run 13 had been ``make eco_signoff_payload_grid SIGNOFF_JOBS=6`` on
the working build at commit 810ac60. Every check passed but record, which
failed because runs/signoff.csv had no row for the new configuration yet, and
a run with ``--record`` on that build wrote the rows.

Cause and fix
-------------

On release 2.0's outline, which release 2.1 keeps, the payload macro lies
under one whole M8 strap of VSS and only the top 0.1 um of one of VDD, so
VDD's current leaves the macro's grid through two arrays at its top edge and
runs along one strap to the M9 straps. The order adds two VDD straps and one
VSS strap over the macro, each from the nearest M9 strap of its net on one
side to the nearest on the other, with the grid's own V7 and V8 arrays
wherever they cross a whole strap of their net. Each net then meets at least
two whole M8 straps over the macro.

The static solver (``make -f checks.mk grid_drop``) first reproduced
sign-off's 1.89% on VDD and 0.82% on VSS on release 2.1's layout with the
power of sign-off run 12. Each candidate was then drawn on that layout by the
order's own procedure and solved:

======================================  ======  ======================  ======  ===========================
Straps added (y in um)                  VDD     worst VDD point         VSS     worst VSS point
======================================  ======  ======================  ======  ===========================
none (release 2.1)                      1.89%   payload macro           0.82%   payload macro
VDD 70.96                               0.96%   payload macro           0.82%   payload macro
VDD 64.00                               0.94%   payload macro           0.82%   payload macro
VDD 64.00 and 70.96                     0.86%   cell at (106.1, 68.3)   0.82%   payload macro
VDD 64.00 and 70.96, VSS 76.00          0.86%   cell at (106.1, 68.3)   0.61%   way 0 at (38.9, 93.4)
======================================  ======  ======================  ======  ===========================

The last was chosen: with it the payload macro reads 0.69% on VDD and 0.55%
on VSS, and both nets stay under 1.3%. The order's layout solved alone gives
the same figures, and sign-off's ir gives 0.86% and 0.61% at the same points.

Before and after
----------------

Release 2.1's figures are those of sign-off run 12 on its order; release
2.2's are those of run 13. Runs 14 and 15 give every figure of the table
again, unchanged.

=================================  ===============================  ===============================
Figure                             Release 2.1 (run 12)             Release 2.2 (run 13)
=================================  ===============================  ===============================
IR drop, VDD                       1.89% (13.2 mV), payload macro   0.86% (6.0 mV), cell at
                                                                    (106.1, 68.3)
IR drop, VSS                       0.82%, payload macro             0.61% (4.3 mV), directory way 0
setup, func SS / TT / FF           42.1 / 248.4 / 326.4 ps          41.6 / 249.1 / 326.6 ps
hold, func SS / TT / FF            38.8 / 23.2 / 11.5 ps            38.8 / 23.2 / 11.5 ps
setup, shift SS / TT / FF          4,089.4 / 4,281.9 / 4,382.4 ps   4,090.4 / 4,281.9 / 4,382.6 ps
hold, shift SS / TT / FF           38.8 / 24.6 / 13.2 ps            38.8 / 24.6 / 13.2 ps
wire capacitance, SS               104.134 pF                       104.145 pF
power, workload at TT              52.734 mW                        52.735 mW
power outside the macros           13.008 mW                        13.008 mW
cell area                          9,020.4 um2                      9,020.4 um2
placed cells                       60,749                           60,749
signal wire length                 602,396 um                       602,396 um
signal vias                        746,685                          746,685
router violations                  0                                0
sign-off drc                       0 judged, 40,959 stock markers   0 judged, 41,253 stock markers
                                   in 56 of 280 windows             in 56 of 280 windows
nets rerouted                      28                               2 (VDD, VSS)
=================================  ===============================  ===============================

The new M8 over M7 signal wires adds 0.011 pF of wire capacitance at SS and
costs the worst setup path 0.5 ps at SS, and no hold figure moves. Sign-off's
drc windows gained 294 stock markers, in rules that it does not judge.

Region DRC
----------

``make -f checks.mk grid_drc`` ran the flow's own deck over (141.7, 62.0) to
(179.8, 79.6) um of release 2.1's GDS and of the order's, flattened, in about
five minutes each. No M8 rule marks either layout, V7.W.1 (28) and V8.W.1
(56) mark the same places in both, and the other 64 rules with markers give
9,043 in each, at the same places. V7.M8.AUX.2 marks every cut of the grid's V7
arrays: 1,295 in release 2.1's region and 3,353 in the order's. The 2,058 new
markers are exactly the cuts of the order's 14 arrays, which use the grid's
own array for that crossing. ``make -f checks.mk grid_drc_probe`` shows
that the rule, as coded, passes a cut only where an M8 wire ends at it. The
kit's own VIA78 on a 40 nm wire, a cut inside a strap and a cut as tall as
the strap are all marked::

    kit_via78_on_wire      V7.M8.AUX.2
    wire_as_wide_as_cut    M8.L.1 M8.W.1 V7.M8.AUX.2
    cut_in_strap           V7.M8.AUX.2
    bar_cut_across_strap   V7.M8.AUX.2
    cut_as_tall_as_wire    V7.M8.AUX.2
    wire_ends_at_cut       M8.W.3

No strap joined to the M7 straps that it crosses can therefore meet it.
The run fails the plan's bar of no new marker on this rule, and it stays a
listed miss.

Own checks
----------

``make eco_signoff_payload_grid`` ran the own checks on the order's layout
after sign-off, and every one passed::

    PASS check_floorplan: build/eco/payload_grid/final.def
    PASS check_clocks: insertion, skew and crossing skew within limits
    PASS check_slvt: SLVT share 2.07%, limit 35%
    PASS check_scan: 10530 scan flops of build/eco/payload_grid/final.odb shifted through all eight chains
    PASS check_budget: the built tree's slow-corner means are within 5 ps of constraints/clock_means.tcl
    PASS top_timing: every port group is timed on its own clock and met at ss and ff
    PASS order_checks: every own check passes on build/eco/payload_grid

check_floorplan now also finds no signal wire on M8 or M9. check_clocks gives
clk_div2 skew 20.0 ps and crossing skew 50.1 ps at SS over the 852 crossing
registers. order_paths, on run 13's parasitics, gives the paths through
release 2.1's spares 74.4 ps of setup at SS on the crossing (74.2 ps in run
12) and at least 54.1 ps of hold at FF, as before.

The order's faults (``make -f checks.mk order_faults ECO=payload_grid``)
passed: the script's supply check rejects a VDD strap drawn on M7 over the
macro (``payload_grid: new strap VDD M7 156459 62256 157003 79056``),
check_floorplan rejects a signal wire moved to M8, and check_scan rejects a
release with one scan flop fewer. The four-state run and the equivalence of
release 2.1 carry over, because the netlist and the RTL are release 2.1's,
and they were not run again on the order.

Mutant draws
------------

The mutant check ran on release 2.1's configuration with seeds 2, 3 and 4,
before and after the testbench's new checks (every codeword bit of every
way in test=errors, and two hotset checks), with outputs outside the
repository. The default draw was run after the change on release 2.0's
configuration (``--only design,bench,coverage,mutants``), where the twelve
runs passed in 5.7 s of simulation, and on release 2.2's.

=============  ==============  ==============  ==============  ======================
Draw           before          codeword and    replay, credit  survivors at the end
                               STALLS checks   and reset
                                               checks
=============  ==============  ==============  ==============  ======================
default        28/30, 19/20    28/30, 19/20    28/30, 19/20    5, 15; control 92
seed 2         29/30, 17/20    29/30, 17/20    29/30, 18/20    8; control 90, 105
seed 3         29/30, 18/20    29/30, 18/20    30/30, 18/20    control 93, 110
seed 4         24/30, 18/20    26/30, 18/20    28/30, 19/20    21, 23; control 96
=============  ==============  ==============  ==============  ======================

Figures are all, then control. The codeword and STALLS checks catch mutants 9
and 17 of seed 4. The later checks (the divided domains' outputs held low from
S+1 under rst_core_n, the full RAS queue's reset at each clk_div4 phase, the
last credit of every lane, and two replay checks of a full tracker) catch
control mutant 107 of seed 2, mutant 9 of seed 3, and mutants 7 and 10 and
control mutant 91 of seed 4. The default draw's runs after the later checks
passed design, bench, coverage (99.65% of lines, 99.54% of branches) and
mutants on release 2.0's configuration, with the bench's twelve runs in 5.2 s
of simulation.

Every survivor at the end is listed in tb/pending. Mutant 8 of seed 2 and
mutant 23 of seed 4 are proved equal to the RTL in functional mode by
``make -f checks.mk mutant_proofs``. Control mutants 90 and 105 of seed 2,
110 of seed 3, mutant 21 and control mutant 96 of seed 4 are shown in the
specification's *Mutants* section to reach no pin. Control mutant 93 of seed
3 changes only one cycle of STALLS, which the specification leaves to timing,
and has no pin-level check. Runs of the same three draws made before this
job had given 27, 26 and 21 of 30; the cause of the difference from the
reruns was not found.

While writing the replay checks, a simulation outside the testbench found
that a write to ERR_INJECT whose handshake falls on the clk_div2 edge at
which the core uses the previous injection is answered OKAY but loses its
arm, against the interface's *Registers* section. ``make -f checks.mk
inject_collision`` now holds it as a failing test, outside the sign-off
bench: it applies tests/cases/inject_collision.patch to a copy of the
testbench and sweeps the request that uses the first arm over 32 offsets
around a second write::

    FAIL inject_collision: an ERR_INJECT write answered OKAY lost its arm at offsets -4 -3 -2 -1

The other 28 offsets keep both injections, so the check passes where the
RTL keeps its promise. It is a weakness of the RTL of every release, listed
in tb/pending and the README, and release 2.2, a metal-only grid order, does
not change it.

Not run
-------

- The region DRC was run on the order's own region only, not on the whole
  die, and it fails the plan's bar on V7.M8.AUX.2 (see *Region DRC*).
- The four-state run and the project's own equivalence were not run on the
  order's layout. Its netlist and RTL are release 2.1's, and sign-off's
  equivalence and rtl checks ran on it in runs 14 and 15.
- Control mutant 93 of seed 3 has no pin-level check.
- ``make -f checks.mk inject_collision`` fails on the RTL of every release.
  It is a listed miss, kept outside ``make signoff`` and CI.
- ``make -f checks.mk grid_drop`` and ``grid_drc`` are not part of
  ``make signoff``. Their figures above come from the working build of this
  job, whose order layout is byte-identical to that of runs 14 and 15.
