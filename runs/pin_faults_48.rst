Release 4.0: checks for two one-line faults at the pins
========================================================

Two one-line faults of the RTL passed every run of the testbench at 48
entries (commit 419c72e). The testbench gained a check for each; no RTL was
changed, so the layout of sign-off run 25 stands.

Faults
------

``tests/cases/mutant_inject_double_reset.patch`` leaves ERR_INJECT bit 1,
the double flag, out of the clk_div2 domain's reset (rtl/sf_axi_regs.sv).
An injection takes the fields of the write that arms it, so the flag reaches
a pin only through an ERR_INJECT read after a reset that followed a write of
the flag. No run made such a write and read, and the register check read
only bit 0 of ERR_INJECT.

``tests/cases/mutant_victim_retire_set.patch`` starts victim_retire_set at
all ones instead of zero (rtl/sf_tracker.sv), so a victim entry's retirement
wakes the replays of set 255 instead of those of its own set. In the runs, a
request replayed because its line became the victim of the miss ahead of it
was woken by that miss's acknowledgement before the victim retired, stalled
on the victim entry of its line and completed with the same outcome, and no
check timed the wake.

Checks
------

- Commit a07aa5f: the register check at the end of every phase reads
  ERR_INJECT whole (bits 7:1 as last written, or 0 after a reset), and
  test=reset_core and test=reset_div2 write bits 7:1 unarmed ahead of their
  resets.
- Commit 7f21962: test=hotset sends the request for the victim line 0 to 3
  cycles behind the miss with every acknowledgement held, so that only the
  victim entry's retirement can wake the replay, which must complete within
  120 cycles of the back-invalidation's release. On the RTL all four rounds
  are replayed and complete 15 cycles after the release (test=hotset with
  +verbose in the simulator at 48 entries, on commit 7f21962's sources).
- Commit 0581b03: ``make -f checks.mk mutant_inject_double_reset`` and
  ``mutant_victim_wake`` run the tests on the RTL, where they must pass, and
  on each fault, where the first failure must be the new check's. Both are
  own checks of ``make signoff`` and a step of CI.

On the faults, in the simulator at 48 entries, as sign-off run 26's own
checks printed them::

    caught by test=reset_core: BENCH FAIL cycle 1043: AXI read of 0x00c returned 00000002, expected 00000000 under mask ffffffff
    caught by test=reset_div2: BENCH FAIL cycle 1300: AXI read of 0x00c returned 00000002, expected 00000000 under mask ffffffff
    caught by test=hotset: BENCH FAIL cycle 144792: victim wake offset 0: the request for the victim line of set 20 (replayed) had not completed 120 cycles after agent 5's back-invalidation was released, with the miss's acknowledgement held

Each target was also seen to fail in a clone whose patches were replaced by
ones that change nothing: ``FAIL mutant_inject_double_reset: mutant_reset_core
mutant_reset_div2`` and ``FAIL mutant_victim_wake: mutant_hotset``.

Runs
----

Run pin_faults_1: the sign-off command's lock, design, bench, coverage and
mutant checks on sf_slice_48 (``--only lock,design,bench,coverage,mutants -j
6``), on a working tree whose testbench, RTL and design description equal
commit 7f21962's, while a second mutant run shared the machine:

=====================  =============================================
Check                  Result
=====================  =============================================
bench                  12 of 12 runs pass, 27.1 s of simulation
                       (25.7 s for commit 419c72e's testbench on the
                       same machine, unloaded)
coverage               lines 99.655%, branches 99.320%, as before
mutants, default draw  27 of 30 and 18 of 20; survivors 5, 15, 29 and
                       control 92, 96, as before
=====================  =============================================

Run pin_faults_2: the mutant check alone with ``--seed 2`` beside it: 29 of
30 and 17 of 20, as before. The survivors are now numbered 7 and control 90,
92 and 102, where an earlier run of the draw numbered them 8, 90, 92 and 101.
Control mutant 102 holds the victim term of the replay wake at 0 for entry
27 alone (traced in the draw's mutated netlist). The four victim wake rounds
take other entries, so it survives them and stays a weakness in tb/pending.

Run pin_faults_3: the sign-off command's design and bench checks on
sf_slice_24: 12 of 12 runs pass, 12.2 s of simulation.

Sign-off run 26: ``make signoff SIGNOFF_JOBS=6 THREADS=8`` as one command in
a clean clone of commit 26fc85e, without --record, in 76 minutes. Its final
DEF is byte for byte that of sign-off run 25 (MD5 fae0584d...).

- SIGNOFF PASS, 29 passed: among them bench 16 of 16 (24.2 s of
  simulation), gatesim 24 of 24 (every run on the synthesized and final
  netlists), coverage (lines 99.655%, branches 99.320%), mutants (90% and
  90%) and record 27 of 27 against run 25's rows.
- Own checks: all passed, mutant_inject_double_reset and mutant_victim_wake
  among them, but check_clocks, whose clk_core skew at SS is 41.9 ps against
  the project's aim of 40 ps, as in run 25. ``make signoff`` therefore
  exits with an error.

CI: ``.ci/run`` with an empty HOME on a clone of commit 26fc85e passed 10 of
10 steps in about 13 minutes, the one-line faults step among them.
