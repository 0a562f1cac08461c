Cells that the flow adds to the netlist
=======================================

``make growth`` compares each stage's DEF with the synthesized netlist and
sorts the cells added by their names: taps, clock buffers (the trees and the
SRAM clock buffers), port buffers, hold buffers, and the rest of the
buffering of setup and electrical repair. Areas are the cells' LEF
footprints. Route-5 is the layout before this change, route-7 the layout with the scan chains stitched again by clock leaf
(commit c0a3497).

.. list-table::
   :header-rows: 1

   * - Kind
     - route-5 cells
     - route-5 um2
     - route-7 cells
     - route-7 um2
   * - synthesized netlist
     - 109,360
     - 17,184
     - 109,993
     - 17,200
   * - taps
     - +7,540
     - +220
     - +7,540
     - +220
   * - port buffers
     - +437
     - +33
     - +464
     - +36
   * - setup and electrical buffering, placement
     - +19,862
     - +1,428
     - +19,459
     - +1,431
   * - scan flops and resizing, placement
     - 42,111 resized
     - +1,926
     - 39,962 resized
     - +1,931
   * - clock buffers
     - +3,820
     - +545
     - +3,368
     - +495
   * - setup and electrical buffering, trees to ECO
     - +4,348
     - +391
     - +5,685
     - +488
   * - hold buffers, trees
     - +7,608
     - +598
     - +1,844
     - +150
   * - hold buffers, routing
     - +3,169
     - +240
     - +1,613
     - +127
   * - hold buffers, timing ECO
     - +3,133
     - +229
     - +159
     - +12
   * - resizing, trees to ECO
     - 24,914 resized
     - +19
     - 25,651 resized
     - -31
   * - removed by repair
     - -5,302
     - -453
     - -11,663
     - -845
   * - after the timing ECO
     - 153,975
     - 22,359 (+30.1%)
     - 138,462
     - 21,212 (+23.3%)

Hold buffers were the kind with a cause at the source. In route-5, 11,837
of its 13,902 hold buffers fed scan inputs, and the scan input of a flop
needed one only where the chain came from a flop on another clock leaf
(9,145 of 16,902 such inputs, against none of the 2,382 fed from their own
leaf). Stitching the chains again once the trees stand, with the flops of
each leaf next to each other, feeds 22,186 of 25,722 scan inputs from their
own leaf, and the hold buffers fell to 3,615 (693 on scan inputs, 2,159 on
data inputs, 9 on SRAM inputs). The removed row of route-7 holds the
buffers of the first stitching's scan nets, which the second takes away.

The other kinds were read and left:

* SRAM inputs had 13 hold buffers in route-5 and 9 in route-7, so the SRAM
  clock lead already spares them.
* The setup buffering after placement is mostly fan-out: the strip window's
  ``item_samples`` registers into the upsampling lanes' taps, the lanes'
  control registers into their datapaths, and the scan enable. These are
  registered already; the buffers carry the fan-out, not a path that a
  register would cut.
* The resizing at placement is mostly the scan flops, which are larger than
  the plain ones that synthesis uses.
