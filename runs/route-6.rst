Layout of the output reset fix
==============================

Commit 022a077 held the output register in reset through both reset stages,
which the testbench's one-cycle core reset calls for (testbench page, section
Misses). The change is one OR gate, but synthesis gave a different netlist
throughout: 109,683 cells against 109,360, with every unit's count moved by
up to 2%. ``make gds`` on it, with the flow of route-5 on 8 threads, packed the
upsampling lane 1 and the strip window into the south middle of the core, and
the routing estimate after placement found 16% of the die above what
detailed routing can fill (route-5: 4.9%). Global routing then overflowed,
and detailed routing still had 642 violations after 17 minutes, so the run
was stopped.

Three placement settings were tried on the same netlist in scratch copies of
the flow and judged at placement and global routing. None routed, so the fix
was taken back (commit 0d05c04) and the RTL and flow are again those of
route-5.

.. list-table::
   :header-rows: 1

   * - Try
     - Placed WNS (ps)
     - Die over capacity at placement
     - Global routing
   * - flow of route-5
     - -14.0
     - 16.0%
     - overflow 6,865, WNS -203.3 ps (position loop -137.4)
   * - routability-driven first placement
     - -8.6
     - 17.2%
     - overflow 7,330, WNS -404.3 ps
   * - density 0.78
     - +12.5
     - 24.4%
     - stopped on congestion (GRT-0116), 25.8% over
   * - density 0.74
     - -7.0
     - 22.4%
     - WNS -552.8 ps before repair, stopped

.. code-block:: text

   [INFO GRT-9011] Tightest area (163.0, 14.8) (165.3, 17.1) um: 133% of what detailed routing can fill; 16.0% of the die is above 100%.
   [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 6865. Rerouting them with the nets around the congestion, in up to 50 passes.
       -203.3  u_il_path.u_window   u_il_path.g_lane[1]   u_il_path.u_window.item_samples[815]$_DFF_P_/QN -> u_il_path.g_lane[1].u_lane.h1_sum[2][0][5]$_DFF_P_/D

The floorplan routes one draw of the netlist and not a near neighbour, so
its routing margin in the upsampling path is thin. That is open.
