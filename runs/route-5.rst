Routing of commit b87564b with the committed flow
=================================================

``make gds`` ran from synthesis through the timing ECO to the ECO's GDS on
commit b87564b, in 18.9 minutes on 8 threads, on a new machine with an empty
build folder. The RTL is that of route-4. The flow differs in the SRAM clock
buffers, which try the eight taps nearest to what their first tap missed by
and keep the best. This layout went to the second whole sign-off run
(signoff-2).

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
     - 8.7
     - 0
     - not judged
     - 13.3
     - 35.3
   * - clock trees
     - 12.7
     - 0
     - 6.0
     - 26.5
     - 15.8
   * - global routing
     - -2.3
     - -4.3
     - 7.6
     - 10.8
     - 0.1
   * - detailed routing and finishing, extracted
     - -6.4
     - -18.6
     - 5.5
     - 3.9
     - -6.4
   * - timing ECO, extracted
     - 5.5
     - 0
     - 8.5
     - 5.5
     - 5.6

Synthesis gave 109,360 cells, as in route-4. Global routing ended without
overflow (M3 the fullest layer at 37.7%), detailed routing went from 18,734
violations to none, and the checks of the finishing and ECO stages found no
DRC marker and no wiring fault. The ECO's hold repair added 3,133 buffers.

At placement the SRAM clock pins were estimated at 223 to 249 ps against an
aim of 231 ps. The trees' latencies were 291 to 307 ps on ``clk_core`` and
268 to 278 ps on ``clk_ctrl``, whose mean lay 8.2 ps early. The port
registers lie within 18.2 ps of their clock's mean at the slow corner.

The clock-tree check on the finished layout passes skew and insertion, but
one SRAM clock (``u_tp_path.u_cache.g_data[3]``) arrives 76.8 ps ahead of
the flops' mean against its 60 +/- 15 ps, and the others lie 51.3 ps ahead
or more. The scan shift, reset and lane checks pass.

.. code-block:: text

   worst setup paths: slack, start unit, end unit, start point, end point
          5.5  u_il_path.u_pos_gen   u_il_path.u_window   u_il_path.u_pos_gen.position[0][19]$_DFFE_PP_/QN -> u_il_path.u_window.item_samples[1085]$_DFF_P_/D
          5.6  (top)                 u_fabric_port        m_axi_rdata[106] -> u_fabric_port.r_data[106]$_DFF_P_/D
   worst slack min 8.50
