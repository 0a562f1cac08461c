First placement of the whole design
===================================

The whole RTL at two lanes was synthesized, floorplanned and placed with the
first settings of the flow. The temporal path was still being committed, so
the run took the RTL list of the design description plus the four files of
the temporal path's walker, steps, fill and queue, which the list did not
hold yet. The reference cache, miss scheduler and temporal path files were
working copies. The sha256 of every input stands in the synthesis stamp of
the run (``build/elr/synth.stamp``).

Synthesis
---------

Synthesis at high effort gave 108,346 cells, 24,456 of them flops, and an
area of 34,793 um2 with the SRAMs. Super-low Vt cells are 12.2% of the
netlist and 17.7% after placement repair, against the limit of 32%. The
estimate of the layout missed the clock by 4 ps.

.. list-table:: Cells by module
   :header-rows: 1

   * - Module
     - Cells
     - Flops
     - Area (um2, SRAMs included)
   * - ``u_il_path``
     - 46,413
     - 8,437
     - 15,259
   * - ``u_tp_path``
     - 37,605
     - 7,580
     - 12,360
   * - ``u_ctrl_regs``
     - 10,924
     - 4,774
     - 2,158
   * - ``u_combiner``
     - 4,486
     - 1,151
     - 719
   * - ``u_block_sched``
     - 2,920
     - 438
     - 446
   * - ``u_fabric_port``
     - 1,818
     - 673
     - 310
   * - ``u_resid_buf``
     - 855
     - 335
     - 837
   * - ``u_desc_queue``
     - 740
     - 272
     - 1,631
   * - ``u_bipred_park``
     - 582
     - 261
     - 792
   * - ``u_desc_slice``, ``u_resid_slice``, ``u_rec_out``, top
     - 2,003
     - 535
     - 281
   * - total
     - 108,346
     - 24,456
     - 34,793

The design is 35% over the planning estimate of 80,000 cells. The limit of
the size check is 1.5 times 160,000 cells, so nothing fails on it, but the
plan's floorplan estimate (12,000 um2 of cells) is replaced by 16,400 um2.

Floorplan and placement
-----------------------

The core is 281.988 x 201.420 um at 62.0% from the synthesized netlist, so the
two 84 um SRAM columns and the 16 um fabric band stack without raising the
core. All 24,456 flops became scan flops. The register banks hold 4,774 of
them on ``clk_ctrl``, so three chains of 1,592 flops run on ``clk_ctrl`` and
thirteen of 1,510 to 1,514 on ``clk_core``, 5.4% apart. After scan insertion,
port buffers and repair the placement holds 127,605 cells of 20,017 um2, and
utilization with the SRAMs and taps is 68.0%.

.. list-table:: Placed timing at SS with ideal clocks
   :header-rows: 1

   * - Figure
     - Value
   * - worst setup slack
     - -6.4 ps
   * - total negative slack
     - -30.5 ps
   * - position loop (cells under ``u_il_path.u_pos_gen``)
     - 0.5 ps
   * - fabric port (cells under ``u_fabric_port`` and the ``m_axi_`` ports)
     - 34.3 ps
   * - global-route usage, overflow
     - 34.8%, none
   * - tightest area
     - 122% of what detailed routing can fill, at (150.5, 5.7) um; 12.0% of the die above 100%

The worst setup paths lie in the lanes' filters:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Start point
     - End point
   * - -6.4
     - ``u_il_path.g_lane[1].u_lane.h1_sum[5][1][0]``
     - ``u_il_path.g_lane[1].u_lane.h2_t[5][15]``
   * - -6.1
     - ``u_il_path.g_lane[0].u_lane.h1_sum[6][2][0]``
     - ``u_il_path.g_lane[0].u_lane.h2_t[6][13]``
   * - -3.5
     - ``u_tp_path.g_lane[0].u_lane.s_coefficients[10]``
     - ``u_tp_path.g_lane[0].u_lane.h1_product[0][1][16]``
   * - -2.0
     - ``u_il_path.u_fetch.plane_word_first[0]``
     - ``u_il_path.u_fetch.prepared_unit[23]``
   * - -1.3
     - ``u_tp_path.g_lane[0].u_lane.v1_coefficients[27]``
     - ``u_tp_path.g_lane[0].u_lane.v2_product[3][21]``

An earlier run on the RTL of half an hour before (same flow) placed at
-27.8 ps, with the reference cache's tag compare among the worst paths
(``u_tp_path.u_cache.u_tags.u_mem/rd_out[9]`` to ``ref_entry[*][1]``, -21.4 ps)
and the position loop at -7.2 ps. The RTL changes between the two runs
removed those paths from the list.

Run times
---------

On 8 threads: synthesis about 2 minutes (244 s of CPU), floorplan 10 seconds,
placement with repair and the congestion estimate 2 minutes.

Checks
------

Tool lines of this run stand in ``tools/logs/place-1.txt``. The layout check passed all 55 items, and failed as it should on a copy with
an SRAM turned by 180 degrees and a scan input cut.

What is open
------------

Hold is not judged, since the clocks are ideal until the clock tree stage,
which is not written yet, nor are routing and the later stages. The SRAM
figures rest on their typical-only views and are estimates.
