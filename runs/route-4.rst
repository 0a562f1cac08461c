Routing of commit 025bef4 with the committed flow
=================================================

``make gds`` ran in a clean copy of commit 025bef4, from synthesis through
the timing ECO to the ECO's GDS, in 24.5 minutes on 8 threads. It is the
first run of the committed clock tree, routing and ECO stages on the RTL
whose testbench passes. No whole sign-off run was made on its layout.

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
     - 8.7
     - 0
     - not judged
     - 13.3
     - 35.3
     - 3.7 with synthesis
   * - clock trees
     - 4.7
     - 0
     - 6.0
     - 23.6
     - 4.7
     - 7.4
   * - global routing, before repair
     - -22.1
     - 
     - -10.2
     - 
     - 
     - 
   * - global routing
     - 3.8
     - 0
     - 2.5
     - 16.2
     - 3.8
     - 6.2
   * - detailed routing and finishing, extracted
     - -1.7
     - -2.8
     - 4.3
     - 8.4
     - -1.7
     - 1.3 and 0.5
   * - timing ECO, extracted
     - 4.5
     - 0
     - 8.2
     - 8.5
     - 4.5
     - 2.5

Synthesis gave the 35,594 um2 of cells and SRAMs from which the floorplan
sized the core (283.9 x 202.8 um at 61.8%). Global routing ended without
overflow, with 7.0% of the die above what detailed routing fills with ease
against 4.9% at placement. Detailed routing went from 19,014 violations to
none in 71 seconds, and the checks of the finishing and ECO stages found no
DRC marker and no wiring fault. Writing the GDS took 2.9 minutes.

The trees' latencies were 291 to 307 ps on ``clk_core`` and 268 to 278 ps
on ``clk_ctrl``, whose mean then lay 8.2 ps early, within the 10 ps that
needs no root buffer. The SRAM clock pins arrive at 235 to 259 ps against an
aim of 231 ps, and the port registers lie within 13.0 ps of their clock's
mean.

After finishing, three fabric inputs missed setup by up to 1.7 ps
(``m_axi_rid[3]`` into ``u_fabric_port.r_id[3]``). The ECO's setup repair
met them, and its hold repair added 3,153 buffers toward the 5 ps margin.

.. code-block:: text

   worst setup paths: slack, start unit, end unit, start point, end point
          4.5  (top)   u_fabric_port   m_axi_rdata[40] -> u_fabric_port.r_data[40]$_DFF_P_/D
          4.5  (top)   u_fabric_port   m_axi_rdata[117] -> u_fabric_port.r_data[117]$_DFF_P_/D
   worst slack min 8.17
