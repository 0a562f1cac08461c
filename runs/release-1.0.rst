Release 1.0
===========

Release 1.0 of ``elr`` is cut from commit e1d0762 and the documents that follow it, whose layout is that of
run route-7: the current RTL (commit 178c8b7) with the frozen outline and
pins, rebuilt byte for byte from a clean checkout. The design is not signed
off: the sign-off command's verdict on this layout is SIGNOFF PASS (run signoff-4), and two
targets stay open after the attempts that the run records give, so the
release goes out from this layout, the best routed database, with both
listed.

Verdict
-------

``make signoff`` ran from a clean clone of the commit, with the
specification's folder beside it so that the lock check was judged (run
signoff-4). It rebuilt the layout, the GDS, the pictures and the hand-off
views, then ran the sign-off command on six cores, the project's own checks
and the views check.

The sign-off command passed 30 checks, lock, rebuilt and record among them
(run record signoff-4). Of the project's own checks, scan shift through all
16 chains, the four-state reset and the lane counts pass, and the clock tree
check fails on the ``clk_core`` skew, as listed in ``tb/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - setup at SS, hold at FF
     - +8.4 ps, +10.0 ps
     - signoff-4
   * - static IR drop, VDD and VSS
     - 1.66%, 1.73%
     - signoff-4
   * - power on the workload at TT
     - 124.8 mW (84.9 mW SRAMs)
     - signoff-4
   * - bi-predicted rate, inter-layer start
     - 537 per 1,000 cycles, 23 cycles
     - signoff-4
   * - coverage, mutants
     - 99.5% lines, 99.2% branches; 28 of 30, 18 of 20
     - signoff-4
   * - ``clk_core`` skew, SRAM clock lead
     - 37.4 ps (open), 56.6 to 68.5 ps ahead
     - checks-3

Hand-off views
--------------

``make views`` in that clone rebuilt every view from the ECO's layout. The
committed LEF abstract and both timing models equal the rebuilt ones: the
sign-off command's ``rebuilt`` check passed 3 of 3. The netlists, GDS, SPEF
and constraints stay in the build folder.

The views check (``make check-views``), which times the models in a small
top against the flat block, passed on route-7's layout in the same run: the
largest slack difference over 498 ports is 1.10 ps at SS and 0.70 ps at FF,
against 5 ps, and all 571 pins of the abstract route from top ports without
a router violation (run record signoff-4).

Open
----

* Clock tree (own check): ``clk_core`` skew 37.4 ps against 30 after
  routing; the SRAM clocks meet their lead, 56.6 to 68.5 ps ahead
  (route-7). Listed in ``tb/pending``.
* Routing estimate after placement: 7.3% of the die above what detailed
  routing can fill for the current RTL and 10.9% for the frozen RTL, against
  a target well under route-5's 4.9% (place-4). Both route without
  overflow and without router violations.
* Placement ends 3.76 ps short with ideal clocks on one base-fetch path,
  which the clock tree stage repairs (listed in ``tb/pending``).

Not run
-------

``signoff run signoff/elr.toml --release`` was not run: with the clock tree
check open it fails by rule, and a second whole run of about 100 minutes did
not fit after signoff-4. The SRAMs have typical views only, so the timing of
their paths, the power and the IR drop are estimates.
