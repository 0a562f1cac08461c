Clock trees on the extraction's estimates
=========================================

Release 1.3's own clock tree check failed on route-13 (``clk_core`` skew
39.5 ps against 30 ps, three SRAM clocks 27.5 to 78.9 ps ahead against 60
+/- 15 ps), and its timing ECO added 2,391 hold buffers where route-12's had
added 198. The flow was rebuilt at 5024826 on 8 threads and gave route-13
again (setup +11.09 ps, hold +11.06 ps, the same hold buffers a round), so
every figure below is of that rebuild or of trials on its placement, each
run on 4 threads unless it says otherwise.

Cause
-----

The tree builder balanced the tree on the platform's wire values, while the
routed layout is timed on the fitted extraction (run record corr-2). After
routing the flops spread over 43.1 ps (derated late arrivals at SS, 305.5 to
348.6 ps), where the tree builder had left 14.5 ps. The difference lies by
gated branch: the strip window's clock gates, each driving 40 flops over
about 70 by 60 um, arrived 8 to 12 ps later than the tree's estimate, while
the fabric port's and the combiner's branches arrived 8 to 10 ps earlier. The
buffer behind a strip window gate saw 83 ps of slew at its leaves where the
estimate gave 57 ps.

The timing ECO then sized clock cells on the wires of the last extraction,
routed the resized cells' nets again, and repaired hold in every round. The
new wires undid each round, and each round's hold repair padded endpoints
against skew that the next round changed:

.. list-table:: Timing ECO on route-13's rebuild (eco.log)
   :header-rows: 1

   * - Round
     - ps outside the window before sizing
     - after sizing, old wires
     - hold buffers
   * - 1
     - 5,561
     - 41
     - 714
   * - 2
     - 7,093
     - 2
     - 577
   * - 3
     - 3,989
     - 178
     - 483
   * - 4 to 7
     - 1,410, 506, 536, 157
     - not printed
     - 119, 13, 158, 327

Trials
------

.. list-table:: Trials on route-13's placement, judged after detailed routing
   :header-rows: 1

   * - Trial
     - Clock buffers
     - Tree (ps)
     - Routed flops (ps)
     - SRAM clocks ahead (ps)
     - Setup at finish (ps)
   * - route-13 rebuild
     - 3,241
     - 312.1 to 326.6
     - 305.5 to 348.6 (43.1)
     - 54 to 71
     - +16.8
   * - trunks on M6 and M7
     - 2,789
     - 256.0 to 275.3
     - 267.0 to 310.9 (43.9)
     - 62 to 88
     - +21.2
   * - trunks on M6 and M7, estimates from the extraction rules
     - 2,361
     - 260.5 to 277.1
     - 265.3 to 298.3 (33.1)
     - 55 to 69
     - +6.7

Trunks on M6 and M7 alone left the spread as it was, but took 37 ps off the
insertion delay and 452 buffers off the tree. Estimates from the extraction
rules (the router's rule file, tools page, section Clock trees and routing)
gave a tree whose routed spread is 10 ps narrower, with every SRAM clock
inside its window before the ECO. The router's own clock tree repair, run on
route-13's routed layout with a 24 ps limit, read the skew as 105.4 ps,
because it counts the early arrival at clock gates, and took its only round
back.

Global routing of the third trial stopped one track over on one M4 edge in
the upsampling window, with free tracks beside it, so the router takes M4 at
0.10 in place of 0.12.

Timing ECO
----------

Each clock round is now placed, routed and extracted before it is judged,
on the flops' excess over their window and the SRAM clocks' misses
together. A round that leaves more than it found is taken back whole, sizes
and gate moves alike, and no further round follows one that leaves more
than half of its start or starts below 20 ps. Setup and hold are repaired
once, after the last round. On the third trial:

.. code-block:: text

   eco: clk_core flops 265.3 to 298.3 ps, 1849 ps in sum outside 266.3 to 292.3
   eco: 62 clock cells resized, clk_core flops 266.8 to 292.1 ps, 0 ps in sum outside the window
   eco: clk_core flops 266.9 to 292.4 ps, 2 ps in sum outside 266.0 to 292.0
   eco: 5 clock cells resized, clk_core flops 266.4 to 291.5 ps, 0 ps in sum outside the window
   eco: clk_core flops 266.7 to 292.3 ps, 4 ps in sum outside 265.8 to 291.8
   eco: round 2 taken back
   eco: clk_core flops 267.2 to 294.7 ps, 7 ps in sum outside 266.3 to 292.3

The repair after the rounds then added 210 hold buffers.

Two faults of the first versions were found on the way. Without a placement
after sizing, the larger cells overlapped their neighbours and extraction
stopped on 39 faults of the layout. Without the take-back, a second round
moved reference cache way 3's clock gate onto a trunk net, whose other
sinks then arrived up to 28 ps later (13,879 ps outside the window), and the
repair added 665 hold buffers against that skew. The 20 ps floor came from
the take-back run, whose second round started from 2 ps.

With the estimates foretelling extraction, the layout reaches the ECO with
the slack that global routing's repair left, +6.7 ps at its 5 ps margin,
where the platform's estimates had left +16.8 ps. The ECO's single repair
kept nothing on the fabric port's inputs (ending at -0.04 ps), so global
routing now repairs to the ECO's 12 ps.

On the mended RTL
-----------------

Route-14 lays out release 1.4's netlist with this flow. Its ECO took the
flops from 2,753 ps to 11 ps in sum outside their window in two rounds, kept
every SRAM clock inside its tolerance, and added 289 hold buffers (21.4
um2). The own clock tree check passes there: ``clk_core`` skew 27.1 ps
(264.7 to 291.9 ps), SRAM clocks 53.2 to 68.5 ps ahead (run record
route-14).

Not checked
-----------

The trials ran on one placement, route-13's. The estimate rules were not
tried without the trunk layers, nor the trunk layers with the router's own
clock repair. The ECO's single repair at the end leaves setup where the
repair stops trading area for period; a second repair round was not tried.
