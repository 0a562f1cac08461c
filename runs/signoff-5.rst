Whole sign-off run with the release bars on route-9
===================================================

``make signoff SIGNOFF_ARGS=--release`` ran from a clean clone of commit
d25cfd8 beside the specification's folder, so that the lock check was
judged. The clone built the whole flow from synthesis (route-9: the RTL of
178c8b7, the flow with three rounds of clock path sizing in the timing ECO),
whose placement and routing equal route-7's and whose ECO equals the
three-round trial of run record clock-1 byte for byte. It then built the
GDS, the pictures and the hand-off views and ran the sign-off command on six
cores with the release bars, the project's own checks and the views check.
The record file was that of rec-7 (route-7), not renewed.

This run is the last on the RTL before the overlapped-reset fix (Palau-ELR
design review, row C3), and the layout it judged is superseded by route-10.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      3 of 3 items passed, 3 s
   PASS  size         2 of 2 items passed, 82 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 160 s
   PASS  design       14 of 14 items passed, 186 s
   PASS  placement    4 of 4 items passed, 196 s
   PASS  grid         7 of 7 items passed, 253 s
   PASS  bench        15 of 15 items passed, 372 s
   PASS  crossings    4 of 4 items passed, 482 s
   PASS  equiv        6 of 6 items passed, 547 s
   PASS  coverage     3 of 3 items passed, 1121 s
   PASS  lvs          7 of 7 items passed, 1228 s
   PASS  electrical   13 of 13 items passed, 1728 s
   PASS  parasitics   3 of 3 items passed, 1740 s
   PASS  slack        36 of 36 items passed, 1748 s
   PASS  corners      11 of 11 items passed, 1748 s
   PASS  power        4 of 4 items passed, 2190 s
   PASS  gatesim      22 of 22 items passed, 2591 s
   PASS  rtl          7 of 7 items passed, 2666 s
   PASS  macros       19 of 19 items passed, 2708 s
   PASS  ir           2 of 2 items passed, 3040 s
   PASS  routing      6 of 6 items passed, 4333 s
   PASS  exceptions   3 of 3 items passed, 4553 s
   PASS  constrained  19 of 19 items passed, 4555 s
   PASS  clocks       13 of 13 items passed, 4556 s
   PASS  sdc          21 of 21 items passed, 4557 s
   PASS  drc          3 of 3 items passed, 4732 s
   PASS  mutants      2 of 2 items passed, 4905 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS elr: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS scan_shift: 25722 flops in 16 chains of 1592 to 1612, eco.v, 1740 shift cycles, 2118 bits compared, every chain right
   PASS reset_x: 530 cycles watched, no unknown output, 22 fabric reads, 48 output beats
   PASS lanes: 1: pass, 2: pass, 3: pass
   PASS clock_tree: eco.def, clk_core insertion 317.4 ps, clk_ctrl insertion 336.4 ps, SRAM clocks 56.5 to 68.4 ps ahead, parasitics from eco.spef
   PASS route_setup_slack: 12.32 ps
   PASS route_position_loop_slack: 14.3 ps
   PASS route_fabric_port_slack: 12.3 ps
   PASS views abstract: 571 signal pins on the 289.926 x 209.25 um outline, 0 faults
   PASS views: largest slack difference 1.10 ps at slow (s_axil_araddr[7] setup), tolerance 5 ps

The sign-off command gives SIGNOFF PASS with the release bars: 30 checks
pass, frozen, antenna, levels and faults have nothing to judge, and nothing
is open. The record check passed against rec-7's figures. Every own check
passes, the clock tree check among them with 26.4 ps of ``clk_core`` skew
(306.2 to 332.5 ps). ``make signoff`` took 122.7 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-4 (route-7)
     - signoff-5 (route-9)
   * - setup at SS, hold at FF
     - +8.4 ps, +10.0 ps
     - +7.4 ps, +10.1 ps
   * - ``clk_core`` skew (own check)
     - 37.4 ps
     - 26.4 ps
   * - static IR drop, VSS
     - 1.73%
     - 1.73%
   * - power at TT on the workload
     - 124.8 mW
     - 124.8 mW
   * - mutants caught
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - views check, largest difference SS / FF
     - 1.10 ps, 0.70 ps
     - 1.10 ps, 0.71 ps
