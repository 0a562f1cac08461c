Whole sign-off run with the release bars on route-12
====================================================

The clean clone of commit b64abfc built route-12 from synthesis through the
timing ECO, the GDS, the pictures and the hand-off views. The figure checks
then renewed the record file on that build (rec-12), the models were renewed
from it, and the clone was fast-forwarded to commit bf0a247, which changes no
input of the flow, so make reused every built stage. ``make signoff
SIGNOFF_ARGS=--release`` then ran the sign-off command on six cores with the
release bars, the project's own checks and the views check, with the
specification's folder beside the clone so that the lock check was judged.
The whole run took 58 minutes and ended with exit status 0.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  size         2 of 2 items passed, 45 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 107 s
   PASS  structure    7 of 7 items passed, 113 s
   PASS  design       14 of 14 items passed, 153 s
   PASS  grid         7 of 7 items passed, 177 s
   PASS  bench        16 of 16 items passed, 238 s
   PASS  crossings    4 of 4 items passed, 291 s
   PASS  equiv        6 of 6 items passed, 345 s
   PASS  coverage     3 of 3 items passed, 402 s
   PASS  lvs          7 of 7 items passed, 691 s
   PASS  parasitics   3 of 3 items passed, 1014 s
   PASS  electrical   13 of 13 items passed, 1014 s
   PASS  slack        36 of 36 items passed, 1019 s
   PASS  corners      11 of 11 items passed, 1019 s
   PASS  power        4 of 4 items passed, 1275 s
   PASS  rtl          7 of 7 items passed, 1549 s
   PASS  gatesim      24 of 24 items passed, 1596 s
   PASS  macros       19 of 19 items passed, 1662 s
   PASS  ir           2 of 2 items passed, 1778 s
   PASS  routing      6 of 6 items passed, 2392 s
   PASS  exceptions   3 of 3 items passed, 2463 s
   PASS  constrained  19 of 19 items passed, 2464 s
   PASS  clocks       13 of 13 items passed, 2465 s
   PASS  sdc          21 of 21 items passed, 2466 s
   PASS  drc          3 of 3 items passed, 2700 s
   PASS  mutants      2 of 2 items passed, 2927 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS elr: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS scan_shift: 25723 flops in 16 chains of 1592 to 1612, eco.v, 1740 shift cycles, 2117 bits compared, every chain right
   PASS reset_x: 530 cycles watched, no unknown output, 22 fabric reads, 48 output beats
   PASS lanes: 1: pass, 2: pass, 3: pass
   PASS clock_tree: eco.def, clk_core insertion 294.7 ps, clk_ctrl insertion 300.7 ps, SRAM clocks 54.2 to 68.1 ps ahead, parasitics from eco.spef
   PASS route_setup_slack: 9.70 ps
   PASS route_position_loop_slack: 31.3 ps
   PASS route_fabric_port_slack: 9.7 ps
   PASS views: largest slack difference 0.75 ps at slow (s_axil_araddr[7] setup), tolerance 5 ps
   make signoff: exit status 0

The sign-off command gives SIGNOFF PASS with the release bars: 30 checks
pass, frozen, antenna, levels and faults have nothing to judge, and nothing
is open. The record check compared 16 figures with rec-12's, and the rebuilt
check found the committed LEF and models equal to the built ones. Every own
check passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-6 (route-10)
     - signoff-7 (route-12)
   * - setup at SS, hold at FF and SS
     - +9.0 ps, +9.7 ps, +25.0 ps
     - +1.7 ps (``m_axi_rdata[111]``), +10.3 ps, +28.3 ps
   * - shift mode setup at SS
     - +3.68 ns
     - +3.68 ns
   * - port registers off their clock's mean at SS, ``clk_core`` and ``clk_ctrl``
     - 11.0 ps, 12.1 ps
     - 9.7 ps, 7.5 ps
   * - static IR drop, VDD and VSS
     - 1.64%, 1.65%
     - 0.91% (6.4 mV), 1.13% (7.9 mV)
   * - power at TT on the workload
     - 123.1 mW
     - 77.3 mW (36.5 mW SRAMs, 2.5 mW leakage)
   * - netlist simulations
     - 24 of 24
     - 24 of 24
   * - coverage, mutants caught
     - 99.5%, 99.2%; 28 of 30, 18 of 20
     - 99.5%, 99.2%; 28 of 30, 18 of 20
   * - synthesized cells, standard-cell area (placement check)
     - 110,061, 20,846 um2
     - 109,952, 21,336 um2
   * - DRC of the GDS
     - no judged marker
     - no judged marker; 87,691 markers in 15 rules that stock blocks break
       too, on 122 of 609 windows

The rtl check notes that its proof is not complete: 1,634 of 79,187 compare
points rest on 20,000 random cycles (the combiner's ``m_new_high`` bits).
The project's own equivalence step proved the same netlist equal to the RTL
in full (run record equiv-1). The mutant survivors are the four that the
testbench page lists (``elr_il_path.sv:480``, ``elr_tp_steps.sv:65`` and ``:116``,
``elr_base_fetch.sv:330``), in RTL that this release did not change; two
mutants in the SRAM wrappers were set aside by the command's rule for a
RAM's idle pins.

The views check, last in ``make signoff``, timed the models in a small top
against the flat block: 0.75 ps largest difference at SS and 0.49 ps at FF,
and all 571 pins of the abstract route from top ports without a router
violation.
