Trial metal-only change on the spares
=====================================

The released layout carries 720 spare cells in 72 clusters (648 spare gates
and flops and a tie cell in each cluster), so the change order stage was tried
once with a metal-only change in a scratch build of the released layout, the
clean clone of commit 9ed6a53 that sign-off run 6 built
(``make eco ECO=trial_inverter``). The order is not released, and the
release's build and sign-off configuration do not read it.

Its change script picks the function inverter that lies nearest to the first
spare inverter of a cluster and has at least 200 ps of setup slack, and hands
that inverter's nets to the spare. The old inverter stays in place with its
input on the cluster's tie net and its output open, so that it is a spare
from then on. The session found the pair side by side::

    function_inverter _056443_ INVx1_ASAP7_75t_R
    spare_inverter spare_25_inv0 INVx1_ASAP7_75t_R
    distance_um 0.162
    nets _000364_ _013966_ spare_25_low
    setup_slack_ps 1020.3
    eco: 3 nets routed anew
    Number of violations = 0.

The stage took 23 s, and the release's final database, DEF and GDS were only
read. The order's own sign-off configuration
(``signoff/sf_slice_trial_inverter.toml``) ran with ``--only
frozen,logic,placement,routing,timing,bench,goals``. Every check of those groups passed, and
the frozen check found no change to the ports, pins, outline, placement, base
layers, clock tree or logic, nor to the wires and vias on V7 to M9.

=================================  ============  ===============
Figure (sign-off)                  Run 6         trial_inverter
=================================  ============  ===============
setup slack, func SS               48.0 ps       48.0 ps
hold slack, FF (both modes)        10.4 ps       10.4 ps
cell area                          9,442.8 um2   9,442.8 um2
router violations                  0             0
signal wire length                 637,472 um    637,470 um (rounded)
cells added, removed, moved        n/a           0, 0, 0
cells resized                      n/a           0
nets rerouted                      n/a           3
=================================  ============  ===============

The order's five goals (no cell added, removed, moved or resized, and at most
three nets rerouted) and the specification's goals passed, 11 of 11; an
earlier trial on a build before the release that left out placement and the
testbench could not judge the specification's goals and failed the goals
check. The gate-level runs, coverage, mutants, the grid, power, IR drop, DRC
and LVS were not run on the trial, and the project's own checks were not run
on it either. The swap sits on a path with almost a nanosecond of slack, so
its timing shows nothing about a change on a tight path.
