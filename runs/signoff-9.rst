Signoff-9: release 1.3's release run
====================================

``make signoff SIGNOFF_ARGS=--release`` ran from a clean clone of commit
fe945cb, with the specification's folder beside it, on 8 threads for the flow
and six jobs for the sign-off. The rebuilt layout is route-13's (the record
check compares it with rec-13). The run took 85 minutes.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  size         2 of 2 items passed, 42 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 80 s
   PASS  design       14 of 14 items passed, 136 s
   PASS  placement    4 of 4 items passed, 186 s
   PASS  crossings    4 of 4 items passed, 225 s
   PASS  equiv        6 of 6 items passed, 249 s
   PASS  bench        16 of 16 items passed, 259 s
   PASS  coverage     3 of 3 items passed, 331 s
   PASS  lvs          7 of 7 items passed, 587 s
   PASS  grid         7 of 7 items passed, 738 s
   PASS  electrical   13 of 13 items passed, 1086 s
   PASS  parasitics   3 of 3 items passed, 1088 s
   PASS  slack        36 of 36 items passed, 1091 s
   PASS  corners      11 of 11 items passed, 1091 s
   PASS  rtl          7 of 7 items passed, 1236 s
   PASS  power        4 of 4 items passed, 1294 s
   PASS  gatesim      24 of 24 items passed, 1537 s
   PASS  macros       19 of 19 items passed, 1537 s
   PASS  ir           2 of 2 items passed, 1703 s
   PASS  routing      6 of 6 items passed, 2061 s
   PASS  drc          3 of 3 items passed, 2353 s
   PASS  exceptions   3 of 3 items passed, 2374 s
   PASS  constrained  19 of 19 items passed, 2376 s
   PASS  clocks       13 of 13 items passed, 2376 s
   PASS  sdc          21 of 21 items passed, 2377 s
   PASS  mutants      2 of 2 items passed, 2618 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS elr: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS scan_shift: 25724 flops in 16 chains of 1592 to 1612, eco.v, 1740 shift cycles, 2116 bits compared, every chain right
   PASS reset_x: 530 cycles watched, no unknown output, 22 fabric reads, 48 output beats
   PASS lanes: 1: pass, 2: pass, 3: pass
   FAIL clock_tree: eco.def, clk_core insertion 304.7 ps, clk_ctrl insertion 320.7 ps, SRAM clocks 27.5 to 78.9 ps ahead, parasitics from eco.spef; clk_core skew 3
   PASS route_setup_slack: 11.09 ps
   PASS route_position_loop_slack: 38.7 ps
   PASS route_fabric_port_slack: 11.1 ps
   PASS unmutated: elr_ctrl_regs_tb elr_ref_cache_tb and 2 bench runs
   11 of 11 mutants caught
   PASS views abstract: 571 signal pins on the 289.926 x 209.25 um outline, 0 faults
   PASS views: largest slack difference 0.69 ps at slow (s_axil_rdata[12] setup), tolerance 5 ps
   lef compare: PASS
   make signoff: exit status 1

The sign-off command passes. Of the project's own checks only the clock tree
check fails, on ``clk_core`` skew (39.5 ps against 30 ps) and on the SRAM
clocks of reference cache ways 0, 1 and 2 (78.9, 27.5 and 30.8 ps ahead
against 60 +/- 15 ps), so the exit status is 1. The row stays in the open
list, and the check is not changed.
