Routing margin of the upsampling path
=====================================

Route-6 placed the netlist of the output reset fix, one OR gate away from
route-5's, and global routing overflowed. This record finds the cause at
placement and judges each fix at placement and global routing. The two
netlists are those of the frozen RTL (b87564b, 109,360 cells) and of the
RTL with the reset changes (178c8b7, 109,993 cells). Thread count does not
change the results: the runs on 4 threads gave the same figures as those on
8 (route-7 and route-8).

Cause
-----

In route-5 the upsampling path sits over the base tile cache in the
south-west and the interpolation path beside the reference cache in the
east. In route-6 the placer swapped them: the reference cache logic and
the interpolation path moved into the north-west and the middle, and the
strip window and the two upsampling lanes into the south-east, away from the
base tile cache's pin channels (cells by unit, 10th to 90th percentile of x):

.. list-table::
   :header-rows: 1

   * - Unit
     - route-5 x (um)
     - route-6 x (um)
   * - strip window
     - 55 to 101
     - 99 to 228
   * - upsampling lane 0
     - 12 to 40
     - 251 to 282
   * - upsampling lane 1
     - 129 to 175
     - 82 to 234
   * - interpolation path
     - 169 to 276
     - 66 to 262

The base tile cache's read data then crossed the reference cache's traffic
in the middle of the die. The congestion map (``make congestion``: guides of
the global router against track capacity, blue at 30% or less, red at 100%
or more, grey over the SRAMs) shows route-6 hot in the middle of the die,
where the flows cross, and route-5 hot only under the fabric pins:

.. image:: place-4-route-5.png
.. image:: place-4-route-6.png

Across the tiles outside the SRAMs, route-6's placement asks for 60% of the
tracks on average against route-5's 51%, and 56.7% of its M3 tiles are over
90% against 48.1%. The two netlists also had pins of their own: the pin
placer spread every interface anew for each netlist and packed them tight,
the 128 read-data pins of the fabric port into 13 um and the 34 sample
pins into 3 um, so that the fixed ends of the data flow moved with the
netlist.

Fixes tried
-----------

Each try placed both netlists where it could. The figure is the router's
own estimate after placement: the share of the die that asks for more than
detailed routing can fill.

.. list-table::
   :header-rows: 1

   * - Try
     - Frozen RTL
     - Reset-fix RTL
     - Sides as planned
   * - route-5 and route-6 (pins placed per netlist)
     - 4.9%
     - 16.0%
     - route-5 only
   * - frozen pin placement, regions for the first placement (upsampling path
       x < 185 um, y < 140 um; interpolation path x > 150 um)
     - 11.3%
     - 8.6%
     - both
   * - same, routability target 0.85
     - 9.2%
     - 11.5%
     - both
   * - same, density 0.60
     - 10.3%
     -
     - both
   * - same, uniform density
     -
     - 9.5%
     - both
   * - same, padding of one site
     - stopped
     -
     -
   * - smaller regions, with and without padding
     - 14.8%
     - 13.6%, 13.5%
     - both
   * - frozen pin placement alone
     - 10.9%
     - 7.3%
     - both

The frozen pin placement is what fixes the arrangement. With the pins spread
evenly over their ranges, as ``scripts/pin_plan.py`` writes them, both
netlists place the upsampling path west and the interpolation path east
without any region. Regions did not lower the estimate further, and the
router treats them as fences in legalization: padding did not fit, and the
cells outside the regions were packed into the north-west during the first
placement. Density, padding and the routability target moved the estimate by
no more than the draw of the netlist does. The flow keeps the frozen pins
and no regions.

With that flow, both netlists went through global routing without overflow
and detailed routing without violations (route-7 and route-8):

.. list-table::
   :header-rows: 1

   * - Run
     - Estimate after placement
     - Tracks over 100% (map)
     - After the clock trees and repair, global routing
     - Detailed routing
   * - route-8, frozen RTL
     - 10.9%
     - 3.4% of tiles
     - overflow 0, 7.0% of the die above 100%
     - 0 violations after 14 minutes
   * - route-7, reset-fix RTL
     - 7.3%
     - 0.6% of tiles
     - overflow 0, 4.1% of the die above 100%
     - 0 violations after 34 s

.. image:: place-4-frozen.png
.. image:: place-4-reset-fix.png

Open
----

The target of an estimate well under route-5's 4.9% after placement is not
met: 10.9% and 7.3%. The frozen netlist's map is hot in the north-west,
where the register banks and their read multiplexer lie under the fabric
band, and over the middle pin channel of the base tile cache. Neither density
nor padding moved the estimate, so the remaining lever is the RTL structure
of those two units (the register banks' 4,192-bit indexed read and the
strip window's column shifters), which this record does not try.
