Route-14: the mended RTL
========================

Route-14 lays out release 1.4's RTL (the slot address of each lookup taken
as it is issued, the power-on reset from both pins low at one ``clk_core``
edge, ``STATUS.busy`` with the invalidation and the sweep, and the one-pass
bi-predicted inter-layer block) with the clock flow of run record clock-2.
Synthesis gives 110,696 cells (25,745 registers), 493 more than release
1.3's netlist.

Placement
---------

The first placement from a quarter of each unit's spread around release
1.1's places split the interpolation path and the combiner in two, with the
scheduler's and register file's cells between them (1,896,058 um, 12.4% of
the die above what detailed routing can fill), and global routing stayed 24
tracks over. Three starts were compared, each on its own build at 4 or 6
threads:

.. list-table::
   :header-rows: 1

   * - Spread
     - Wire after placement (um)
     - Estimate above 100%
     - Global routing
   * - 0.25
     - 1,896,058
     - 12.4%
     - 24 edges over, at the south edge beside the clock pins
   * - 0.15
     - 1,667,376
     - 8.9%
     - 9 to 24 edges over at the base cache SRAMs' edges
   * - 0.10
     - 1,722,150
     - 14.9%
     - not routed
   * - 0.20
     - 1,743,534
     - 14.0%
     - no overflow; 8 edges over after repair, none after a full route

On the 0.15 start the overflow stayed at the SRAMs' edges with the trunks on
M6 and M7 (24 edges), on M4 to M7 (14), on every layer (9), and with the
router's M2 at 0.10 and M4 at 0.08 (9 and 12), each one track over with free
tracks beside it. The 0.20 start routes, and is taken. Its incremental route
after repair gives the repaired nets three passes and left 8 edges over, so
global routing now routes every net again with 100 rounds where that
happens, which leaves none.

Final run
---------

The flow at commit 3207867 ran placement, the trees and global routing on 6
threads and the later stages on 8, in a build of its own. Global routing
ends without overflow, detailed routing with 0 violations, and the timing
ECO with 0 router markers and 0 wiring faults. The ECO's first clock round
took the flops from 2,753 to 143 ps in sum outside their window, judged after
routing, and the second, which resized 18 cells, to 11 ps, below which no
round starts.

.. code-block:: text

   eco.log
   eco: 18 clock cells resized, clk_core flops 278.0 to 304.9 ps, 3 ps in sum outside the window
   eco: clk_core flops 278.0 to 306.4 ps, 11 ps in sum outside 277.4 to 303.4
   eco: SRAM clocks 0.0 ps in sum outside their tolerance
   fabric port worst setup slack: 3.3 ps
   position loop worst setup slack: 31.3 ps
   clock tree check
   clk_core: 20968 flops on 1742 nets (at most 48 a net), insertion 276.6 ps mean, 264.7 to 291.9, skew 27.1 ps
   PASS clock_tree: eco.def, clk_core insertion 276.6 ps, clk_ctrl insertion 283.7 ps, SRAM clocks 53.2 to 68.5 ps ahead, parasitics from eco.spef

.. list-table:: Route-14 against route-13
   :header-rows: 1

   * - Figure
     - route-13
     - route-14
   * - setup, flow's extraction
     - +11.1 ps (fabric port), position loop +38.7 ps
     - +3.3 ps (fabric port, ``m_axi_rdata[120]``), position loop +31.3 ps
   * - setup at SS, sign-off (rec-13, rec-14)
     - +8.1 ps, ``m_axi_rlast``
     - +2.0 ps, ``m_axi_rlast``
   * - hold at FF, sign-off
     - +10.9 ps
     - +9.9 ps
   * - ``clk_core`` skew, SRAM clocks ahead (own check)
     - 39.5 ps, 27.5 to 78.9 ps
     - 27.1 ps, 53.2 to 68.5 ps
   * - hold buffers added by the timing ECO
     - 2,391 (183.8 um2)
     - 289 (21.4 um2)
   * - standard cells after the ECO, spares excluded
     - 21,308 um2
     - 21,450 um2
   * - estimate above 100% after placement
     - 10.0%
     - 14.0%
   * - cells after the ECO
     - 141,337
     - 142,504
   * - SLVT share
     - 17.0%
     - 19.2%

``make growth`` puts the area over route-13's in global routing's repair to
the ECO's 12 ps margin (207.0 um2 of setup buffering) and in a netlist 493
cells larger, while the ECO's hold buffers fall from 183.8 to 21.4 um2. The
sign-off's setup slack is 1.3 ps below the flow's on the fabric port's
``m_axi_rlast``, within the 5.7 ps that run record corr-2 allows that class.

IR drop
-------

Static IR drop is 7.59 mV on VDD and 8.28 mV on VSS (rec-14), against 7.25
and 8.26 mV on route-13 and release 1.1's 6.4 and 7.9 mV. On both layouts
and both rails the worst point lies at the west end of the rows in the
channel between reference cache ways 2 and 3 (x 254 um, y 140 to 166 um),
where the rows start beside way 2 and a clock leaf buffer stands (BUFx12f in
route-13, BUFx16f in route-14). The channel is 18 um wide, so its rails
reach the M5 straps over short segments only. No fix was tried in this
release: the grid below M8 and the clock leaves in that channel are the
next step.

Not checked
-----------

The congestion map was not drawn. Only four spreads of the seeded start were
compared, each once. The IR cause above is read from the sign-off's voltage
map and power table; no trial grid was run.
