Signoff-10: release 1.4's release run
=====================================

``make signoff SIGNOFF_ARGS=--release`` ran from a clean clone of commit
2de64a2, with the specification's folder beside it, on 8 threads for the flow
and six jobs for the sign-off. The rebuilt layout is route-14's (the
rebuilt check passes on the committed models and abstract, and the record
check compares its figures with rec-14). The run took 80 minutes.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  size         2 of 2 items passed, 44 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 90 s
   PASS  design       14 of 14 items passed, 128 s
   PASS  grid         7 of 7 items passed, 165 s
   PASS  bench        16 of 16 items passed, 258 s
   PASS  crossings    4 of 4 items passed, 262 s
   PASS  equiv        6 of 6 items passed, 358 s
   PASS  coverage     3 of 3 items passed, 404 s
   PASS  placement    4 of 4 items passed, 427 s
   PASS  lvs          7 of 7 items passed, 569 s
   PASS  electrical   13 of 13 items passed, 1151 s
   PASS  parasitics   3 of 3 items passed, 1154 s
   PASS  slack        36 of 36 items passed, 1159 s
   PASS  corners      11 of 11 items passed, 1159 s
   PASS  power        4 of 4 items passed, 1204 s
   PASS  ir           2 of 2 items passed, 1706 s
   PASS  rtl          7 of 7 items passed, 1750 s
   PASS  macros       19 of 19 items passed, 1780 s
   PASS  gatesim      24 of 24 items passed, 2038 s
   PASS  routing      6 of 6 items passed, 2493 s
   PASS  exceptions   3 of 3 items passed, 2698 s
   PASS  constrained  19 of 19 items passed, 2700 s
   PASS  clocks       13 of 13 items passed, 2700 s
   PASS  sdc          21 of 21 items passed, 2701 s
   PASS  drc          3 of 3 items passed, 2931 s
   PASS  mutants      2 of 2 items passed, 3183 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS elr: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS scan_shift: 25745 flops in 16 chains of 1592 to 1613, eco.v, 1741 shift cycles, 2111 bits compared, every chain right
   PASS reset_x: 530 cycles watched, no unknown output, 22 fabric reads, 48 output beats
   PASS lanes: 1: pass, 2: pass, 3: pass
   PASS clock_tree: eco.def, clk_core insertion 276.6 ps, clk_ctrl insertion 283.7 ps, SRAM clocks 53.2 to 68.5 ps ahead, parasitics from eco.spef
   PASS route_setup_slack: 3.28 ps
   PASS route_position_loop_slack: 31.3 ps
   PASS route_fabric_port_slack: 3.3 ps
   slack gate: 3 passed, 0 failed
   PASS unmutated: elr_ctrl_regs_tb elr_ref_cache_tb and 2 bench runs
   11 of 11 mutants caught
   PASS views abstract: 571 signal pins on the 289.926 x 209.25 um outline, 0 faults
   PASS views: largest slack difference 0.88 ps at slow (s_axil_awaddr[8] setup), tolerance 5 ps
   lef compare: PASS
   make signoff: exit status 0

The sign-off command passes with the release bars, and every own check of
``make signoff`` passes: scan shift through every chain, the four-state
reset simulation, the lane counts, the clock tree check, the slack gates,
the hand-written mutants, the views check and the frame check. The exit
status is 0.

Not run here: the project's equivalence step (``make equiv``, EQUIVALENT on
route-14, run separately) and the layout rules of ``make check``, which CI
runs.
