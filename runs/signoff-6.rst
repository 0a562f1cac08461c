Whole sign-off run with the release bars on route-10
====================================================

The clean clone of commit d9ca234 built route-10 from synthesis through the
timing ECO, the GDS, the pictures and the hand-off views. Its first sign-off
run was stopped when the rebuilt check found the committed models of
route-9. The models were renewed from the clone's build (commit 9aa2c2e), the
figure checks renewed the record file on the same build (rec-10, commit
964ce21), and the clone was fast-forwarded to that commit, which changes no
input of the flow, so make reused every built stage. ``make signoff
SIGNOFF_ARGS=--release`` then ran the sign-off command on six cores with the
release bars, the project's own checks and the views check, with the
specification's folder beside the clone so that the lock check was judged.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  size         2 of 2 items passed, 85 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 137 s
   PASS  design       14 of 14 items passed, 177 s
   PASS  placement    4 of 4 items passed, 221 s
   PASS  bench        16 of 16 items passed, 342 s
   PASS  crossings    4 of 4 items passed, 414 s
   PASS  equiv        6 of 6 items passed, 431 s
   PASS  coverage     3 of 3 items passed, 432 s
   PASS  lvs          7 of 7 items passed, 1109 s
   PASS  grid         7 of 7 items passed, 1625 s
   PASS  electrical   13 of 13 items passed, 1817 s
   PASS  parasitics   3 of 3 items passed, 1823 s
   PASS  corners      11 of 11 items passed, 1832 s
   PASS  slack        36 of 36 items passed, 1832 s
   PASS  gatesim      24 of 24 items passed, 2300 s
   PASS  rtl          7 of 7 items passed, 2774 s
   PASS  power        4 of 4 items passed, 3002 s
   PASS  ir           2 of 2 items passed, 3544 s
   PASS  macros       19 of 19 items passed, 3797 s
   PASS  exceptions   3 of 3 items passed, 4470 s
   PASS  constrained  19 of 19 items passed, 4472 s
   PASS  clocks       13 of 13 items passed, 4473 s
   PASS  sdc          21 of 21 items passed, 4474 s
   PASS  routing      6 of 6 items passed, 4692 s
   PASS  drc          3 of 3 items passed, 4808 s
   PASS  mutants      2 of 2 items passed, 5033 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS elr: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS scan_shift: 25723 flops in 16 chains of 1592 to 1612, eco.v, 1740 shift cycles, 2117 bits compared, every chain right
   PASS reset_x: 530 cycles watched, no unknown output, 22 fabric reads, 48 output beats
   PASS lanes: 1: pass, 2: pass, 3: pass
   PASS clock_tree: eco.def, clk_core insertion 280.5 ps, clk_ctrl insertion 285.9 ps, SRAM clocks 58.4 to 69.1 ps ahead, parasitics from eco.spef
   PASS route_setup_slack: 3.56 ps
   PASS route_position_loop_slack: 16.1 ps
   PASS route_fabric_port_slack: 14.3 ps

The sign-off command gives SIGNOFF PASS with the release bars: 30 checks
pass, frozen, antenna, levels and faults have nothing to judge, and nothing
is open. The record check compared 16 figures with rec-10's, and the rebuilt
check found the committed LEF and models equal to the built ones. Every own
check passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-5 (route-9)
     - signoff-6 (route-10)
   * - setup at SS, hold at FF and SS
     - +7.4 ps, +10.1 ps, +29.4 ps
     - +9.0 ps, +9.7 ps, +25.0 ps
   * - shift mode setup at SS
     - +3.69 ns
     - +3.68 ns
   * - ``clk_core`` skew (own check), port registers off the mean at SS
     - 26.4 ps, 10.6 ps
     - 26.5 ps, 11.0 ps
   * - static IR drop, VDD and VSS
     - 1.66%, 1.73%
     - 1.64% (11.4 mV), 1.65% (11.5 mV)
   * - power at TT on the workload
     - 124.8 mW
     - 123.1 mW (84.9 mW SRAMs, 2.4 mW leakage)
   * - netlist simulations
     - 22 of 22
     - 24 of 24
   * - coverage, mutants caught
     - 99.5%, 99.2%; 28 of 30, 18 of 20
     - 99.5%, 99.2%; 28 of 30, 18 of 20
   * - synthesized cells, standard-cell area
     - 109,978, 21,002 um2
     - 110,061, 20,846 um2

The views check, last in ``make signoff``, passed on route-10's layout:

.. code-block:: text

   PASS views abstract: 571 signal pins on the 289.926 x 209.25 um outline, 0 faults
     slow: 498 ports timed, 996 slacks, largest difference 0.83 ps (s_axil_awaddr[11] setup: layout 244.5, model 243.7), 0 over 5 ps
     fast: 498 ports timed, 996 slacks, largest difference 0.94 ps (s_axil_awaddr[11] setup: layout 424.0, model 423.0), 0 over 5 ps
     abstract: 571 nets from top ports to its pins, 0 unrouted, 0 router violations
   PASS views: largest slack difference 0.94 ps at fast (s_axil_awaddr[11] setup), tolerance 5 ps

The whole ``make signoff`` took 96.5 minutes on the built layout. Its exit
status was not captured, but the sign-off command, every own check and the
views check printed a pass.
