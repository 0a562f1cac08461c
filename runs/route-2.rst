Routed run of the integration flow
==================================

The integration script (``.ci/run``) ran from a clean copy of commit bca440f
with an empty HOME and took the whole design from synthesis to a routed,
filled database in 19 minutes on 8 threads (synthesis 2, floorplan and
placement 2, clock trees 8, global routing 4, detailed routing 2, finishing 2,
picture). The RTL is the same as at the freeze proposed for the first full
pass; later commits change the testbench's start-up, the integration script
and the documents, not the RTL or the flow.

.. figure:: route-2.png

   The routed design of this run (M7 wires on top).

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
   * - placement
     - 4.8
     - 0
     - not judged
     - 17.0
     - 31.2
   * - detailed routing and finishing, extracted
     - -1.5
     - -1.5
     - 4.35
     - 13.2
     - 1.5

Synthesis gave 109,360 cells (25,722 flops, 35,213 um2 with the SRAMs),
12.9% of them super-low Vt. Global routing ended with 2 tracks of overflow on
2 gcell edges after its last round (123 on the first); detailed routing went
from 23,852 violations to none, and the finishing stage's checks found 0 DRC
markers and 0 wiring faults. The layout check passed its 55 items and failed
its broken copy as it should; early sign-off, the equivalence proof of the
last netlist against the RTL and the testbench (14 of 14) passed.

.. code-block:: text

   worst setup paths: slack, start unit, end unit, start point, end point
         -1.5  u_ctrl_regs   u_tp_path.u_cache         u_ctrl_regs.inval_seq -> u_tp_path.u_cache.place_free
          1.5  (top)         u_fabric_port.u_ar_gate   m_axi_arready -> u_fabric_port.u_ar_gate.u_icg/ENA
          3.2  u_il_path.g_lane[1]  u_il_path          v1_sum[0][15] -> u_il_path.head[18]
          4.5  (top)         u_fabric_port             m_axi_rdata[116] -> u_fabric_port.r_data[116]

Diagnosis and what follows
--------------------------

The one failing endpoint runs from the control clock's ``inval_seq`` register
across the 709 ps window into the reference cache's place count. The
invalidation starts through combinational logic in the core; a register on
``inval_seq`` in the core domain takes the path off by one cycle of
invalidation latency. The change was not made at this freeze, so the row
``route_setup_slack`` stands in the open list with this figure. The gating
check of the ``m_axi_arready`` clock gate has 1.5 ps left.

Not run here: the sign-off command as a whole, the scan shift and clock-tree
checks on this database.
