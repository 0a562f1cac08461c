Spares-1: spare cells over the whole core, placed after the clock trees
=======================================================================

Release 1.3 places a spare group in every region of an 11 x 8 grid that has
rows, the fabric band and the SRAM pin channels included, and puts the groups
in after the clock trees, on sites that the placed cells leave free. Every
run below starts from route-12's synthesized netlist (synthesis was not run
again) and goes through global routing on 4 threads, in a scratch folder.

* ``none`` is commit c5100ec without spare cells (``SPARE_GRID="0 0"`` on
  make's command line).
* ``grid`` has the new grid, fixed before the first global placement as in
  release 1.1. It is a working state of this change and was not committed.
* ``fix`` is the committed flow, with the groups put in after the trees.

Route-12's figures are read from its own build with the same scripts. The
router's and the tree builder's lines quoted below are kept in
``tools/logs/spares-1.txt``.

Grid
----

The core is divided into 11 columns by 8 rows, each region 25.8 x 25.3 um. A cell in
a region is at most (25.8 + 25.3) / 2 = 25.6 um from the region's centre, x
and y added, which leaves 4.4 um of the 30 um reach for a group that the
SRAMs or the placed cells push off the centre. The grid was chosen on
route-12's placement with each group at the rows nearest its region's centre
(a scratch estimate, not kept). A 10 x 7 grid left 28.9 um as the farthest
distance, 10 x 8 left 26.7 um, 11 x 8 left 25.4 um and 12 x 8 left 24.5 um.
Release 1.1's 17 x 12 grid with the band and the channels needs 153 groups
and 405.9 um2, which is 2.0% of the placed cells.

A region has room when its rows are at least ``SPARE_ROOM`` (10) times the
width of a group's cells, 111.8 um of rows. Such a region must take its
group, or the flow stops. 81 of the 88 regions have room. The 7 without
(r0c4, r1c4, r2c4, r4c6, r5c6, r6c0, r6c6) lie under SRAMs. Each cell of a
group stands on the free site nearest its region's centre, the flops first,
and the group's inputs are on its own tie-low cell as before.

.. list-table:: Cells of one group
   :header-rows: 1

   * - Cell
     - Per group
     - In the block
     - Release 1.1
     - Used by release 1.2
   * - ``INVx2_ASAP7_75t_L``
     - 4
     - 324
     - 372
     - 1
   * - ``NAND2xp5_ASAP7_75t_L``
     - 6
     - 486
     - 372
     - 10
   * - ``NOR2xp33_ASAP7_75t_L``
     - 6
     - 486
     - 372
     - 8
   * - ``AOI22xp5_ASAP7_75t_L``
     - 2
     - 162
     - 186
     - 0
   * - ``OAI22xp5_ASAP7_75t_L``
     - 2
     - 162
     - 186
     - 1
   * - ``AO22x1_ASAP7_75t_L``
     - 3
     - 243
     - 186
     - 4
   * - ``BUFx4_ASAP7_75t_L``
     - 2
     - 162
     - 186
     - 1
   * - ``SDFHx1_ASAP7_75t_L``
     - 3
     - 243
     - 279
     - 1
   * - ``TIELOx1_ASAP7_75t_L``
     - 1
     - 81
     - 93
     -

Release 1.2's patch of 26 cells emptied the NAND2 cells of groups r10c8 and
r10c9 and the AO22 cells of r10c9. With 81 groups in place of 93, each group
therefore holds two more NAND2 and NOR2 cells and one more AO22 than before,
and the block keeps about release 1.1's spare area. A group has 29 cells and
3.02 um2, and the block 2,349 cells and 244.5 um2, 1.18% of the 20,743 um2 of
standard cells after the trees (layout check on ``fix``).

.. list-table:: Groups and reach by region (``fix``, layout after the trees)
   :header-rows: 1

   * - Region
     - Groups
     - Cells
     - Beyond 30 um
     - Median, farthest
   * - fabric band
     - 11
     - 14,551
     - 0
     - 11.9, 25.4 um
   * - SRAM pin channels
     - 30
     - 25,214
     - 0
     - 9.8, 23.7 um
   * - elsewhere
     - 40
     - 89,380
     - 0
     - 12.5, 26.4 um
   * - route-12, whole core
     - 93, none in the band or channels
     - 130,438
     - 19.9%
     - 10.4, 111.2 um

A group counts in the region of its centre, and distances run from a cell's
centre to the nearest group's centre, x and y added. By the same measure
55.6% of route-12's cells in the fabric band and 64.4% of those in the pin
channels lay beyond 30 um.

Cause of the tree's growth
--------------------------

The clock tree grew because the spare flops were in the design when the
trees were built, not because of where the placement put the flops around
the groups. The trees were built again on fixed placements, with spare cells
taken out of the database just before the tree stage of commit c5100ec.

.. list-table:: Trees built on one placement
   :header-rows: 1

   * - Trial
     - Placement
     - Spare cells at the tree
     - Tree cells, ``clk_core`` + ``clk_ctrl``
     - ``clk_core`` leaf nets
   * - e1
     - route-12
     - all of release 1.1's
     - 3,051 + 779
     - 2,058
   * - e2
     - route-12
     - none
     - 2,318 + 800
     - 1,719
   * - e3
     - route-12
     - gates and tie cells, no flops
     - 2,321 + 801
     - 1,546
   * - e4
     - route-12
     - flops and tie cells, no gates
     - 2,920 + 787
     - 2,058
   * - grid
     - grid
     - all, 11 x 8
     - 1,986 + 762
     - 1,370
   * - e5
     - grid
     - gates and tie cells, no flops
     - 2,183 + 749
     - 1,461
   * - none
     - none
     - none
     - 2,287 + 794
     - 1,606
   * - e6
     - none
     - all, 11 x 8, put in after placement
     - 2,757 + 753
     - 1,933

E1 on 4 threads gave route-12's tree exactly, so the trials compare with
route-12 as built. On route-12's placement the spare flops add 708 tree
cells with the gates present (e1 against e3) and 589 without them (e4
against e2), while the gates add 4 without the flops and 123 with them.
Route-12's placement without spare cells gets 3,118 tree cells, against
3,081 on the no-spare placement, which gives route-11's 3,088 clock cells
in all. The placement around the fixed groups therefore accounts for almost
none of the growth. The spare flops' clock pins
are on their group's tie-low net, so they are sinks of neither clock. Their
effect is not local: the leaves came out smaller all over the core, as the
table below shows, and the tree builder's reports do not say why. The sign
of the effect depends on the placement. The new groups put in before the
trees grew the no-spare placement's tree by 429 cells (e6), while on the
grid run's placement the spare flops made it 184 cells smaller (e5).

.. list-table:: Flops a leaf on route-12's placement, by distance from a spare group
   :header-rows: 1

   * - Distance of the leaf's flops from the nearest group
     - e1, with spare flops
     - e3, without
   * - under 5 um
     - 10.1
     - 13.2
   * - 5 to 10 um
     - 10.0
     - 12.3
   * - 10 to 20 um
     - 9.4
     - 11.6
   * - over 20 um
     - 8.5
     - 10.2

The flops of the gated groups were not spread further apart by the groups.
Their mean distance from the centre of their gate's flops after placement
was 26.5 um on route-12, 27.1 um on ``none`` and 27.7 um on ``grid``, and
they fell into 2,527, 2,565 and 2,714 clusters at 10 um. The gated leaf nets
(2,270, 1,940 and 1,801) follow neither figure.

What the groups fixed before placement do change is the routing estimate
after placement: 9.5% on route-12 and 11.1% on ``grid``, against 5.6% on
the same netlist without them.

Fix
---

``flow/spares.tcl`` now runs at the end of the tree stage, after the last
legal placement of its repair. It reads the free sites of every row, puts
each group's cells on those nearest the region's centre, fixes them, ties
their inputs and marks them dont_touch, and no other cell moves. The stage's
placement check passes. ``fix`` has the same placement as ``none``, line for
line, and the same tree, every one of the 136,700 cells of the tree stage's
DEF with the same master and place, with the 2,349 spare cells added.
The chains are stitched again before the spare cells go in, and the
stitching skips spare flops by name as before. The spare flops now never meet the tree builder, and the later
stages do not build the trees again.

``make check`` now reads the DEF of the tree stage (``cts.def``), the first
that holds the spare cells. Besides the mix, coverage, placement and ties,
it checks the spare area against 1% to 2% of the standard cells and the
reach of every cell against 30 um. Its broken copy takes out every group of
one grid row, and the check failed it on coverage, reach (5,308 cells beyond
30 um, up to 51.1 um), placement and ties, as well as on the SRAM, chain and
pin faults. The placement picture is drawn from the same DEF.

.. image:: spares-1-place.png
   :width: 480

The placement of ``fix`` after the trees, drawn by the flow's picture step,
with the 81 groups in white.

Runs
----

.. list-table::
   :header-rows: 1

   * - Figure
     - route-12
     - none
     - grid
     - fix
   * - spare groups, cells, area
     - 93, 2,232, 246.8 um2, before placement
     - none
     - 81, 2,349, 244.5 um2, before placement
     - 81, 2,349, 244.5 um2, after the trees
   * - estimate after placement
     - 9.5%
     - 5.6%
     - 11.1%
     - 5.6%
   * - tree cells built, ``clk_core`` + ``clk_ctrl``
     - 3,051 + 779
     - 2,287 + 794
     - 1,986 + 762
     - 2,287 + 794
   * - clock cells in all, area
     - 3,837, 529.2 um2
     - 3,088, 432.2 um2
     - 2,754, 452.1 um2
     - 3,088, 432.2 um2
   * - leaf nets, ``clk_core`` / ``clk_ctrl``
     - 2,058 / 673
     - 1,606 / 664
     - 1,370 / 660
     - 1,606 / 664
   * - standard cells after the trees, spares excluded
     - 21,115.8 um2
     - 20,962.9 um2
     - 20,943.9 um2
     - 20,962.9 um2
   * - standard cells at global routing, spares excluded
     - 21,289.8 um2
     - 21,143.3 um2
     - 21,115.7 um2
     - 21,149.6 um2
   * - hold buffers after the trees, at global routing
     - 2,863 (235.2 um2), 4,029 (331.5 um2)
     - 2,172 (175.3 um2), 3,241 (263.7 um2)
     - 1,972 (165.9 um2), 3,084 (255.7 um2)
     - 2,172 (175.3 um2), 3,282 (266.8 um2)
   * - global routing overflow after the rounds, before and after repair
     - none, none
     - none, none
     - none, none
     - none, none
   * - die above 100% at global routing
     - 2.2%
     - 2.0%
     - 2.5%
     - 2.0%
   * - setup, hold at global routing (flow's report)
     - +13.1, +5.1 ps
     - +12.4, +10.3 ps
     - +0.5, +4.2 ps
     - +12.4, +10.2 ps
   * - cells beyond 30 um of a group, farthest
     - 19.9%, 111.2 um
     -
     - 0, 25.6 um
     - 0, 26.4 um

Areas and cell counts are those of ``scripts/repair_growth.py``'s sorting
(taps included, fill excluded), leaf nets those of the clock tree check, and
the reach that of the layout check. Route-12 was built on 8 threads, the
others on 4. Each run took 8 to 9 minutes and at most 5.0 GB through global
routing.

Not checked
-----------

* Detailed routing, the timing ECO and sign-off were not run, so the
  standard-cell area after the ECO, the routed skew and the routing estimate
  target stay open. ``fix`` has 140 um2 less than route-12 at global routing
  and no figure after the ECO. The estimate after placement (5.6%) still
  misses the target of under 4.9%.
* The clock tree check was read for its counts only. On estimated wires
  before routing it reads ``clk_core`` skew 40.5 ps on ``fix`` and ``none``,
  which the ECO's clock path sizing is meant to bring in. It was not judged.
* Release 1.2's checks on route-12 read the spare settings of
  ``flow/config.mk``, so they now judge release 1.1's layout by the new grid
  and mix. They were not run.
* The integration notes (section Spare cells) and the open rows
  ``spare_reach``, ``eco_cell_area`` and ``place_congestion`` still describe
  release 1.1's grid.
* Why the tree builder makes smaller leaves with the spare flops present is
  not known. Its effect changes sign between placements, so a later change
  of the tree stage can bring it back.
* The scan shift and netlist simulations were not run with the new spare
  flops, which stay out of the chains by name.
