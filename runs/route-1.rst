First routing of the whole design
=================================

The clock tree, global routing, detailed routing and finishing stages ran
for the first time on the whole design, on the RTL of commit 8535d09
(synthesized and placed afresh with the committed flow). The run decided
the structure of the clock tree stage and showed that the design routes
without a violation. Setup after extraction misses by 22.6 ps, on the
fabric port's read data inputs alone.

Clock trees
-----------

Both trees were built with a skew limit of 25 ps and M5's wire values. The
SRAM clock pins were taken off ``clk_core`` before the tree and joined to
it afterwards, each through a buffer of its own, on the tree net whose
arrival brings the pin nearest 60 ps before the registers' mean. A first
choice from a fixed estimate of the buffer's delay left the SRAMs only 25
to 45 ps ahead, because wire and load added up to 40 ps. A second round
now measures each SRAM pin and moves its buffer to an earlier or later
tap, which brings the SRAMs within 16 ps of the aim.

``clk_ctrl`` came out 79 ps earlier than ``clk_core``, so its root got
buffers until the two means lay within 10 ps. The AR clock gate, placed
beside its registers 140 um west of ``m_axi_arready``, missed its gating
check by 13.7 ps on that snapshot, because it is clocked 82 ps before the
registers' mean. It now moves to the pin before the tree is built, and
misses by 4.9 ps after the tree, the worst endpoint of that stage.

.. code-block:: text

   [INFO CTS-0901]  Latency 333.5 - 350.7 ps, skew 17.1 ps, largest slew at a register 39.0 ps, wire 73216 um
   [INFO CTS-0901]  Latency 256.1 - 266.3 ps, skew 10.2 ps, largest slew at a register 32.1 ps, wire 30256 um
   cts: clk_ctrl mean arrival 79.0 ps before clk_core
   cts: clk_ctrl mean arrival -1.5 ps before clk_core
   (15 SRAM clock pins from 259.1 to 289.6 ps, aim 273.7 ps)
   port registers at slow: 5322, farthest from its mean 11.4 ps

Hold repair after the tree added 9,359 buffers at 3,537 endpoints. Each port path
loses about 40 ps to the 5% derates on a clock latency of 340 ps, since the
reference register's latency counts late and the capturing register's
early, with no common path credited.

Global routing
--------------

An earlier snapshot of the RTL (commit 9cf8ce8) stopped at global
routing. The router found no overflow, but setup fell to -298.9 ps before
repair and -387.3 ps after it. The placer had put the strip window beside
the base tile cache, on both sides of its east SRAM, and every word of the
cache then crossed that SRAM on M6, the only horizontal layer over it:
160 to 190 nets per 10 um band against about 137 tracks, so the router led
them around the SRAM column. With the RTL of 8535d09 the placer puts the
window above the base tile cache, where the pin channels open, and the
detours are gone. A band that holds the window there was tried on 8535d09
and not kept: it met placement better, but at global routing it left 433
failing endpoints (worst -60.3 ps) against 101 (worst -46.1 ps) without it.

Detailed routing
----------------

Detailed routing on M2 to M7 took 19 minutes on 8 threads and converged
from 21,305 violations to none. The finishing stage placed 407,952 fillers
of both threshold voltages and found nothing wrong.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-9903] check_drc: 0 violations.
   [INFO DRT-9905] check_wiring: 0 faults.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Position loop (ps)
     - Fabric port (ps)
     - Run time (min)
   * - placement
     - -8.4
     - -100.6
     - not judged
     - -4.5
     - 12.6
     - 4.9 with synthesis
   * - clock trees
     - -4.9
     - -4.9
     - 5.7
     - 10.9
     - -4.9
     - 4.9
   * - global routing, before repair
     - -46.1
     - 
     - -14.8
     - 
     - 
     - 
   * - global routing
     - -6.1
     - -28.1
     - 1.1
     - 8.2
     - -6.1
     - 2.8
   * - detailed routing and finishing, extracted
     - -22.6
     - -900.1
     - 3.9
     - 12.9
     - -22.6
     - 19.3 and 1.3

Overflow was 0 and the router's DRC count 0. Writing the GDS took 2.6
minutes.

Open items
----------

Every failing endpoint after extraction is a fabric port input
(``m_axi_rdata`` and ``m_axi_rresp`` into ``u_fabric_port.r_data`` and
``r_resp``), whose paths carry hold buffers against the zero minimum input
delay and whose wires grew from the global routes. At global routing the
AR registers lay 38.4 ps from the mean arrival, behind the moved clock
gate, and 20.9 ps after extraction. The flow's stages were run by hand for
this record, then put into the Makefile with the same scripts.
