Whole sign-off run on route-7
=============================

``make signoff`` ran from a clean clone of commit e1d0762 beside the
specification's folder, so that the lock check was judged. The clone had
rebuilt route-7's layout byte for byte in its continuous-integration run
(run record checks-3); make then built the GDS, the pictures and the hand-off
views and ran the sign-off command on six cores, after a first attempt with
the default core count was stopped by the machine running out of memory.
The record file had been renewed on the same layout by run rec-7 (the figure
checks only, with ``--record``).

Results
-------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 3 s
   PASS  size         2 of 2 items passed, 109 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 173 s
   PASS  structure    7 of 7 items passed, 186 s
   PASS  grid         7 of 7 items passed, 397 s
   PASS  bench        15 of 15 items passed, 444 s
   PASS  placement    4 of 4 items passed, 498 s
   PASS  crossings    4 of 4 items passed, 515 s
   PASS  coverage     3 of 3 items passed, 584 s
   PASS  equiv        6 of 6 items passed, 901 s
   PASS  lvs          7 of 7 items passed, 1835 s
   PASS  electrical   13 of 13 items passed, 2242 s
   PASS  parasitics   3 of 3 items passed, 2249 s
   PASS  corners      11 of 11 items passed, 2262 s
   PASS  slack        36 of 36 items passed, 2263 s
   PASS  power        4 of 4 items passed, 2683 s
   PASS  gatesim      22 of 22 items passed, 2744 s
   PASS  macros       19 of 19 items passed, 2829 s
   PASS  rtl          7 of 7 items passed, 3128 s
   PASS  ir           2 of 2 items passed, 3510 s
   PASS  routing      6 of 6 items passed, 5100 s
   PASS  exceptions   3 of 3 items passed, 5830 s
   PASS  constrained  19 of 19 items passed, 5833 s
   PASS  clocks       13 of 13 items passed, 5834 s
   PASS  sdc          21 of 21 items passed, 5835 s
   PASS  drc          3 of 3 items passed, 5852 s
   PASS  mutants      2 of 2 items passed, 6032 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   PASS scan_shift: 25722 flops in 16 chains of 1592 to 1612, eco.v, 1740 shift cycles, 2118 bits compared, every chain right
   PASS reset_x: 530 cycles watched, no unknown output, 22 fabric reads, 48 output beats
   PASS lanes: 1: pass, 2: pass, 3: pass
   SIGNOFF PASS elr: 30 passed; not applicable: frozen, antenna, levels, faults

Figures of rec-7 on the same layout: setup +8.4 ps at SS, hold +10.0 ps at
FF and +29.3 ps at SS, shift mode +3.69 ns setup; 124.8 mW at TT on the
workload, 84.9 mW of it in the SRAMs' stated and Liberty power; 1.565 m of
wire; 20,992.5 um2 of standard cells by the sign-off command's count. IR drop
of signoff-4: 1.66% on VDD and 1.73% on VSS.

The sign-off command gives SIGNOFF PASS: 30 checks pass, and frozen, antenna,
levels and faults have nothing to judge. The record check compared the run's
16 figures with those of rec-7 and passed, and the rebuilt check found the
committed LEF and timing models equal to the ones that the clone built.
Mutants caught were 28 of 30 and 18 of 20, as in continuous integration.

The design is still not signed off, because the project's own clock tree
check fails on the ``clk_core`` skew (37.4 ps against 30), which is listed in
the open list; scan shift, four-state reset and lane counts pass (run record
checks-3 for the figures). The routing estimate after placement also stays
over its target (place-4).

The views check, last in ``make signoff``, passed on route-7's layout:

.. code-block:: text

   PASS views abstract: 571 signal pins on the 289.926 x 209.25 um outline, 0 faults
     slow: 498 ports timed, 996 slacks, largest difference 1.10 ps (s_axil_araddr[7] setup: layout 119.4, model 118.3), 0 over 5 ps
     fast: 498 ports timed, 996 slacks, largest difference 0.70 ps (s_axil_araddr[7] setup: layout 359.0, model 358.3), 0 over 5 ps
     abstract: 571 nets from top ports to its pins, 0 unrouted, 0 router violations

``make signoff`` took 116.7 minutes and ended with status 0, the clock tree
failure being listed.
