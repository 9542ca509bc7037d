Trial metal-only change on the spares
=====================================

The released layout now carries 648 spare cells in 72 clusters, so the change
order stage was tried once with a metal-only change in a scratch build
(``make eco ECO=trial_inverter``). The order is not released, and the
release's build and sign-off configuration do not read it.

Its change script picks the function inverter that lies nearest to the first
spare inverter of a cluster and has at least 200 ps of setup slack, and hands
that inverter's nets to the spare. The old inverter stays in place with its
input on the cluster's tie net and its output open, so that it is a spare
from then on. The session found the pair side by side::

    function_inverter _058908_ INVx1_ASAP7_75t_R
    spare_inverter spare_37_inv0 INVx1_ASAP7_75t_R
    distance_um 0.162
    nets _004171_ _016345_ spare_37_low
    setup_slack_ps 962.7
    eco: 3 nets routed anew
    detailed routing: no violation

The session took 11 s, and the release's final database, DEF and GDS kept
their checksums. The order's own sign-off configuration
(``signoff/sf_slice_trial_inverter.toml``) ran with ``--only
frozen,logic,routing,timing,goals``. Every check of those groups passed, and
the frozen check found no change to the ports, pins, outline, placement, base
layers, clock tree or logic, nor to the wires and vias on V7 to M9.

=================================  ============  ===============
Figure (sign-off)                  Release       trial_inverter
=================================  ============  ===============
setup slack, func SS               43.3 ps       43.3 ps
hold slack, FF (both modes)        9.6 ps        9.6 ps
setup slack, shift SS              4.10 ns       4.10 ns
router violations                  0             0
signal wire length                 633,173 um    633,173 um
cells added, removed, moved        n/a           0, 0, 0
cells resized                      n/a           0
nets rerouted                      n/a           3
=================================  ============  ===============

The order's five goals (no cell added, removed, moved or resized, and at most
three nets rerouted) passed. The goals check itself failed, because the five
goals of the specification's limits (die area and the four throughput and
latency goals of the testbench) come from checks that this run left out.
The testbench, the gate-level runs, placement, the grid, power, IR drop, DRC
and LVS were not run on the trial, and the project's own checks were not run
on it either. The swap sits on a path with almost a nanosecond of slack, so
its timing shows nothing about a change on a tight path.
