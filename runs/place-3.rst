Integration run on the committed RTL
====================================

The integration script ran in a clean copy of the repository at the commit
that first held the whole RTL and its complete file list, with an empty home
folder. Every step passed: the flow through placement, the slack gate, the
layout check with its failing copy, the early sign-off, the equivalence proof
and the bench, whose failing runs stand on the project's list of open items.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after synthesis, flops
     - 107,500, 24,467
   * - super-low Vt share after placement
     - 17.2%
   * - cells after placement, utilization
     - 128,051, 68.1%
   * - worst setup slack, total negative slack
     - 15.6 ps, 0
   * - position loop slack
     - 21.7 ps
   * - fabric port slack
     - 50.1 ps
   * - global-route usage, overflow
     - 34.1%, none
   * - tightest area
     - 124% of what detailed routing can fill at (163.0, 73.0) um; 10.8% of the die above 100%
   * - scan chains
     - 13 of 1,514 or 1,515 flops on ``clk_core``, 3 of 1,592 on ``clk_ctrl``

.. list-table:: Cells by module
   :header-rows: 1

   * - Module
     - Cells
     - Flops
   * - ``u_il_path``
     - 45,709
     - 8,437
   * - ``u_tp_path``
     - 37,372
     - 7,591
   * - ``u_ctrl_regs``
     - 10,930
     - 4,774
   * - ``u_combiner``
     - 4,474
     - 1,151
   * - ``u_block_sched``
     - 2,905
     - 438
   * - ``u_fabric_port``
     - 1,939
     - 673
   * - other units and the top
     - 4,171
     - 1,403

The worst path runs from ``u_tp_path.g_lane[1].u_lane.v1_coefficients[1]`` to
``u_tp_path.g_lane[1].u_lane.v2_product[0][21]`` (15.6 ps), followed by the
same lane's ``v1_rows[7][13]`` to ``v2_product[7][20]`` (18.4 ps) and the
walker's ``u_tp_path.u_walk.row_first[5]`` to ``row_offset[15]`` (18.4 ps).

Synthesis took 1 minute 43 seconds, floorplan and placement about 1 minute,
the layout check and its failing copy 2 minutes, the equivalence proof
7 minutes and the early sign-off 9 minutes beside it. The whole run
took 18 minutes 43 seconds. Hold, the clock tree and routing are not judged yet.
