Routing with the frozen outline and pins
========================================

``make gds`` ran from synthesis through the timing ECO on 8 threads with the
flow of commit 7262292: the frozen outline and pin placement, the scan chains
stitched again by clock leaf after the trees, and the SRAM clocks trimmed in
the timing ECO. It ran twice, on the RTL with the reset changes of commit
178c8b7 (route-7, the current RTL) and on the frozen RTL of b87564b
(route-8). Later commits up to the sign-off run changed no input of these
stages but the scan stitching's handling of inverters, which this tree does
not use, and ``make gds`` rebuilt route-7 with the same tree (same DEF after
the clock trees).

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - route-7 WNS / hold (ps)
     - route-8 WNS / hold (ps)
   * - placement
     - -3.8 / not judged (estimate 7.3%)
     - +16.7 / not judged (estimate 10.9%)
   * - clock trees
     - +4.4 / +8.0
     - +7.2 / +7.7
   * - global routing
     - +13.9 / +7.9, overflow 0, 4.1% above 100%
     - +3.3 / +6.6, overflow 0, 7.0% above 100%
   * - detailed routing, finish
     - +12.3 / +6.5, 0 violations after 68 s
     - +5.5 / +1.9, 0 violations after 14 minutes
   * - timing ECO
     - +12.3 / +10.4, 0 markers
     - +3.0 / +8.6, 0 markers
   * - position loop, fabric port (ECO)
     - +13.9, +12.3
     - +9.2, +3.0
   * - run time
     - 23.4 minutes
     - 32.3 minutes

TNS is 0 at every stage after the clock trees in both runs.

.. image:: route-7-place.png
   :width: 400

.. code-block:: text

   route-7 global_route.log
   [INFO GRT-9011] Tightest area (153.9, 43.3) (156.2, 45.6) um: 119% of what detailed routing can fill; 4.1% of the die is above 100%.
   route-7 eco.log
   eco: 295 nets routed again
   router drc markers: 0
   route-8 eco.log
   eco: u_tp_path.u_cache.g_data\[2\].u_data.u_mem clock 18.0 ps late, its buffer moved to clknet_leaf_28_clk_core
   eco: u_tp_path.u_cache.u_tags.u_mem clock -11.1 ps late, its buffer moved to clknet_4_0__f_clk_core

Own checks
----------

Scan shift through all 16 chains, four-state reset and the lane counts pass
on both layouts. The clock tree check fails on both, on skew:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-5
     - route-7
     - route-8
   * - SRAM clocks ahead of the flops' mean (60 +/- 15 ps)
     - 51.3 to 76.8
     - 56.6 to 68.5
     - 48.2 to 74.7
   * - ``clk_core`` insertion, skew (30 ps at most)
     - 286.9, 26.8
     - 317.6, 37.4
     - 282.6, 40.8
   * - ``clk_ctrl`` insertion, skew
     - 275.7, 18.5
     - 336.4, 27.7
     - 272.0, 34.2

The SRAM clocks now meet their lead: in route-8 the ECO moved four SRAM
clock buffers that routing had left 8 to 18 ps off. The tree builder gave a
skew of 19.0 ps (route-7) and 16.8 ps (route-8) and warned that routing may
add about 20 ps; routing added 18 and 24 ps. In route-7 the earliest flops
are the fabric beat registers of the base fetch (301.7 ps) and the latest
the strip window's row registers behind their unit clock gates (339.0 ps);
between the 1st and 99th percentile the flops lie within 25 ps. Neither of
two attempts closed it:

.. list-table::
   :header-rows: 1

   * - Attempt
     - ``clk_core`` skew after routing (ps)
   * - route-7 as built (tree limit 25 ps)
     - 37.4
   * - the router's own clock repair on route-7's routed tree
     - round undone, unchanged
   * - tree limit 12 ps on route-7's placement, through the timing ECO
       (after the inverter fix of commit b165825)
     - 52.0 (tree 14.4); setup +3.7 ps

The 12 ps tree left the SRAM clocks 30 to 50 ps off their aim before trimming,
and the ECO's trim then moved one SRAM clock buffer onto its own output net,
a loop that the check reports as an infinite lead. The ECO no longer offers
those nets as taps (commit b2df1c8); on route-7 it gives the same DEF byte
for byte. The skew stays open.
