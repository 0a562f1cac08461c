Route-13: release 1.3's layout
==============================

Route-13 is the layout of release 1.3: the RTL with the invalidate-all and
the ``ID`` revision field, the flow's extraction fitted to the sign-off's
(run record corr-2) and the spare groups put in after the clock trees (run
record spares-1). Two faults of the first run were found and fixed at their
cause before the final run.

Placement split
---------------

The first run of the committed flow on the new netlist overflowed global
routing by 1,796 tracks on 1,617 edges, most of them on M6, and placement's
routing estimate put 27.3% of the die above what detailed routing can fill.
Release 1.1's netlist on the same flow read 5.6%. The two netlists differ by
251 cells, and their connections between modules are alike within 1%, yet
the first global placement ended with 14% more wire (826,270 um against
722,244 um) and the second with 31% more. The placement picture showed the
cause: the upsampling path stood in two pieces, one in the north-west as
planned and one in the south-east where the interpolation lanes belong, with
the interpolation path pushed north. The placer reaches that arrangement
from its own start, which is the same for every run of one netlist, so the
thread count did not change it (4 and 8 threads gave the same placement).

The fix starts the first placement from the arrangement that the
architecture plans and that release 1.1 built. ``scripts/place_seed.py``
writes the centre and spread of every unit (an instance path cut to three
levels) from route-12's placement into ``flow/place_seeds.tcl``, and
``flow/place_seed.tcl`` puts each cell of the new netlist near its unit's
centre, spread by ``PLACE_SEED_SPREAD`` times that unit's spread, before a
global placement that goes on from those places. The placer then spreads
and orders the cells itself.

.. list-table:: Trials on the new netlist, 4 threads, scratch folders
   :header-rows: 1

   * - Start of the first placement
     - Wire after placement
     - Estimate above 100%
     - Global routing after the tree
   * - placer's own (the first run)
     - 2,137,779 um
     - 27.3%
     - 1,796 tracks over
   * - placer's own, other random draws (2, 3)
     - 1,725,839, 2,085,342 um
     - 12.7%, 21.0%
     - not run
   * - seeded, full spread (depth 3, 4)
     - 1,792,513, 1,792,359 um
     - 13.1%, 11.8%
     - 3 tracks over on 3 edges (both)
   * - seeded, spread 0.25
     - 1,587,959 um
     - 10.0%
     - 3 tracks over on 3 edges
   * - seeded, spread 0.1
     - 1,588,793 um
     - 7.2%
     - 4 tracks over on 4 edges
   * - seeded, a wire-length pass before spreading
     - 1,999,403 um
     - 34.3%
     - not run

A spread of 0.25 gave the least wire, 3% less than release 1.1's netlist on
the placer's own start (1,638,109 um), and was taken.

Spare groups and the last edges
-------------------------------

On the seeded placement the three edges left over lay in the upsampling
window, two of them beside the group r4c2, whose 29 cells stood side by side
with about 60 tied inputs in a few gcells. Each cell of a group now stands on
the free site nearest its own point of a lattice of 1.5 by 1.08 um around the
region's centre. That left one edge one track over, on M4 at (69.0, 111.7)
um. The same placement without any spare cell left two edges, at (53.0,
111.2) and (69.0, 116.9) um, so the last edge is the window's own wiring
and not the spares'. The router reports every such edge as having free
tracks under the derating. The router alone now takes M4 at 0.12 instead of
0.15 after the tree (placement keeps the flow's derating), and global routing
ends without overflow.

Clock tree with and without the grid
------------------------------------

With the groups put in after the trees, the same placement gives the same
trees with the grid and without it:

.. list-table:: Same netlist and placement (seeded, spread 0.25)
   :header-rows: 1

   * - Figure
     - Without spare cells
     - With the grid
   * - clock buffers, ``clk_core`` and ``clk_ctrl``
     - 2,473 and 768
     - 2,473 and 768
   * - ``clk_core`` latency and skew at the tree
     - 312.1 to 326.6 ps, 14.5 ps
     - 312.1 to 326.6 ps, 14.5 ps
   * - estimate above 100% after placement
     - 10.0%
     - 10.0%
   * - global routing at M4 0.15
     - 2 tracks over
     - 1 track over
   * - wire after global routing
     - 1,747,060 um
     - 1,751,179 um

Route-12's 3,837 clock buffers against route-11's 3,088 came from the spare
flops that stood in the design while the trees were built (run record
spares-1). Release 1.3 builds 3,241.

Final run
---------

The committed flow at commit a9e1ce4 (the same files as release commit
fe945cb), on 8 threads, gave the same placement as the 4-thread trial
(1,587,959 um). Global routing ended without overflow, detailed routing with
0 violations, and the timing ECO with 0 router markers and 0 wiring faults.

.. list-table:: Route-13 against route-12
   :header-rows: 1

   * - Figure
     - route-12
     - route-13
   * - setup, flow's extraction (fitted in route-13)
     - +9.7 ps
     - +11.1 ps (fabric port ``m_axi_rdata[63]``), position loop +38.7 ps
   * - setup at SS, sign-off (rec-12, rec-13)
     - +1.7 ps, ``m_axi_rdata[111]``
     - +8.1 ps, ``m_axi_rlast``
   * - hold at FF, sign-off
     - +10.3 ps
     - +10.9 ps
   * - clock buffers
     - 3,837 (529.2 um2)
     - 3,249 (487.5 um2)
   * - hold buffers, all stages
     - 4,227 (342.5 um2)
     - 5,318 (417.2 um2)
   * - standard cells after the ECO, spares excluded
     - 21,309 um2
     - 21,308 um2
   * - spare cells
     - 93 groups, 246.8 um2, farthest cell 113 um from a group (trial)
     - 81 groups, 244.5 um2, farthest cell 25.4 um
   * - estimate above 100% after placement
     - 9.5%
     - 10.0%
   * - wire after global routing
     - not compared
     - 1,751,425 um

``make growth`` splits the area by stage. The tree stage now adds 41.7 um2
fewer clock buffers and 77.2 um2 fewer hold buffers than route-12's, but the
timing ECO adds 2,391 hold buffers (183.8 um2) where route-12's added 198
(14.8 um2). Its clock skew rounds resize clock cells after each extraction
(``clk_core`` flops reached 296.5 to 345.5 ps against a window of 307.0 to
333.0 ps before one round), and each round repairs hold again; the router
also pads endpoints that meet hold narrowly for coupling (RSZ-9495, 143 and
50 endpoints). Which of these adds the buffers was not traced, and the area
target stays open.

Not checked
-----------

The placement picture was read for the split; the congestion map was not
drawn. The seeded start was tried only from route-12's placement and at
three spreads. The M4 derating of the router was not tried on placements
other than the one taken.
