Release 1.1
===========

Release 1.1 of ``elr`` is the layout of run route-12 at commit bf0a247. The
committed flow built it from synthesis in a clean clone of commit b64abfc,
and the commits up to bf0a247 renew the record file and the hand-off models
on that layout and change no input of the flow; the commits after it change
documents and the open list only. Release 1.0 (route-10, commit
964ce21, ``runs/release-1.0.rst``) stays buildable from its commit.

What changed
------------

* Each SRAM wrapper gates the macro's clock with its access enable (commit
  7fc5070). The kit's SRAM views charge the clock pin on every edge, so the
  15 macros drew 56.9 mW for about 2,200 accesses in 15,000 clock cycles per
  1,000 (run record power-1). The flow gives each gate a cell strong enough
  for the macro's clock pin and taps it from the tree for the 60 ps lead in
  place of the SRAM's clock buffer.
* The global router keeps tracks free on each layer (0.20 on M2 and M3,
  0.15 on M4 and M5, 0.10 on M6 and M7), placement's routability reads the
  same capacity, and the flow stops where overflow is left after the
  router's rounds (run record place-6).
* The timing ECO repairs setup to 9 ps in place of 12, from the comparison
  of its extraction with the sign-off's (run record corr-1), and moves a
  register clock gate whose flops stay more than 6 ps outside the skew
  window after sizing (run record route-12).
* 2,232 spare cells in 93 groups, fixed and tied, out of the scan chains,
  counted and located by the layout check (integration notes, section Spare
  cells).
* The pictures show the placement with units and spares, the routing's track
  use by layer pair and the clock trees. ``make signoff`` prints and keeps its
  exit status.

Verdict
-------

``make signoff SIGNOFF_ARGS=--release`` ran in that clone at bf0a247 beside
the specification's folder, so that the lock check was judged (run record
signoff-7). The sign-off command gives SIGNOFF PASS with the release bars: 30
checks pass, frozen, antenna, levels and faults have nothing to judge, and
nothing is open. The record check compared the run's figures with those of
rec-12 on the same layout. Every own check passes (scan shift through all 16
chains, the four-state reset, the lane counts, the clock trees, the routed
slacks), and so does the views check. The whole run ended with exit status
0. The project's own equivalence step proved the last netlist equal to the
RTL in full (run record equiv-1). Continuous integration (``.ci/run``) from a
clean clone of commit 99495a1 with an empty HOME passed 9 of 9 steps in 14
minutes; the commits after it change documents only.

Release 1.0 against 1.1
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (route-10)
     - 1.1 (route-12)
   * - power on the workload at TT
     - 123.1 mW
     - 77.3 mW
   * - SRAMs (Liberty and the specification's 26.0 mW)
     - 84.9 mW
     - 36.5 mW
   * - clock network (tree and clock gates)
     - 11.1 mW
     - 13.5 mW
   * - registers
     - 16.8 mW
     - 16.8 mW
   * - other logic
     - 10.3 mW
     - 10.6 mW
   * - leakage, included above
     - 2.44 mW
     - 2.48 mW
   * - standard-cell area after the timing ECO, cells
     - 21,066 um2, 137,616
     - 21,556 um2 (21,309 without 246.8 um2 of spares), 141,706
   * - setup at SS, hold at FF and SS
     - +9.0, +9.7, +25.0 ps
     - +1.7, +10.3, +28.3 ps
   * - static IR drop, VDD and VSS
     - 1.64%, 1.65%
     - 0.91%, 1.13%
   * - ``clk_core`` skew, SRAM lead (own check)
     - 26.5 ps, 58.4 to 69.1 ps
     - 25.4 ps, 54.2 to 68.1 ps
   * - global routing overflow after its rounds, share above 100%
     - 0, 3.0%
     - 0, 2.2%
   * - estimate after placement
     - 9.4%
     - 9.5%
   * - wire length
     - 1.518 m
     - 1.470 m
   * - bi-predicted rate, inter-layer start
     - 537 per 1,000 cycles, 23 cycles
     - 537 per 1,000 cycles, 23 cycles

Power fell by 37%, all of it in the SRAMs. The clock network rose by 2.4 mW,
because the clock-tree stage built 3,837 buffers against 3,023. Setup at SS
is thinner than at 1.0 because the ECO now repairs to 9 ps, and the fabric
read data inputs, over long M6 and M7 wires, read 8.0 ps less at sign-off
than in the ECO, 0.6 ps more than the largest difference of corr-1.

Open
----

* The routing estimate after placement is 9.5% against under 4.9%, after
  three attempts (run record place-6).
* The standard cells exceed release 1.0's area by 243 um2 (1.2%) without the
  spare cells, from the larger clock tree (run record route-12).
* Spare groups stand only where a region has room outside the fabric band
  and the SRAM pin channels, so the fabric band's cells are farther from a
  spare than the rest (integration notes, section Spare cells).
