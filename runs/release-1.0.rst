Release 1.0
===========

Release 1.0 of ``elr`` is the layout of run route-10 at commit 964ce21: the
RTL of 30feda7 with the frozen outline and pins, built by the committed flow
from synthesis in a clean clone. It is signed off. An earlier cut from
route-7's layout (commit 6761b3b), recorded under this name while the clock
tree check failed, is replaced by this one.

Verdict
-------

``make signoff SIGNOFF_ARGS=--release`` ran in that clone beside the
specification's folder, so that the lock check was judged (run record
signoff-6). The sign-off command gives SIGNOFF PASS with the release bars:
30 checks pass, frozen, antenna, levels and faults have nothing to judge, and
nothing is open. The record check compared the run's figures with those of
rec-10 on the same layout. Every own check passes: scan shift through all 16
chains, the four-state reset, the lane counts, the clock trees, and the
routed slacks of the position loop and the fabric port.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - setup at SS, hold at FF
     - +9.0 ps, +9.7 ps
     - signoff-6
   * - ``clk_core`` and ``clk_ctrl`` skew, SRAM clock lead
     - 26.5 ps and 22.4 ps, 58.4 to 69.1 ps ahead
     - own check, signoff-6
   * - static IR drop, VDD and VSS
     - 1.64%, 1.65%
     - signoff-6
   * - power on the workload at TT
     - 123.1 mW (84.9 mW SRAMs)
     - signoff-6
   * - bi-predicted rate, inter-layer start
     - 537 per 1,000 cycles, 23 cycles
     - signoff-6
   * - coverage, mutants
     - 99.5% lines, 99.2% branches; 28 of 30, 18 of 20
     - signoff-6
   * - die, synthesized cells
     - 60,667 um2, 110,061
     - signoff-6

Hand-off views
--------------

``make views`` in that clone built every view from the ECO's layout. The
committed LEF abstract and both timing models equal the built ones (the
rebuilt check, 3 of 3). The views check timed the models in a small top
against the flat block: the largest port slack difference is 0.83 ps at SS
and 0.94 ps at FF against 5 ps, and all 571 pins of the abstract route from
top ports without a router violation. The netlists, GDS, SPEF and
constraints stay in the build folder.

Open
----

* Routing estimate after placement: 9.4% of the die above what detailed
  routing can fill for the current RTL, against a target of well under
  route-5's 4.9%, and global routing ends with an overflow of 196 tracks
  that detailed routing clears (route-10). Listed in ``tb/pending``.
* Placement ends 11.7 ps short with ideal clocks, the position loop 8.5 ps,
  which the later stages repair (listed).

Not run
-------

Continuous integration (``.ci/run`` from a clean clone of commit 419ad6b,
with an empty HOME) passed 9 of 9 steps in 31.9 minutes. Its timing ECO runs
one round of clock path sizing, not the five of the release flow. The SRAMs have typical views only, so the timing of their paths,
the power and the IR drop are estimates.
