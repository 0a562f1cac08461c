Routing the RTL with the overlapped-reset fix
=============================================

Route-10 is the whole flow from synthesis through the timing ECO, on 8
threads, of the RTL of commit 30feda7, in which a ``clk_core`` flop records
both reset pins low at one edge (Palau-ELR design review, row C3), with the
flow of commit d9ca234: the frozen outline and pins, and five rounds of clock
path sizing in the timing ECO, which repairs setup to a 12 ps margin. It ran
in the clean clone of the sign-off run. A scratch build of the same RTL on 6
threads gave the same layout up to the finished routing (identical DEF), and
there the timing ECO was tried with three rounds and with five, before the
ECO's margin was raised.

Two flops more than route-7 gave a different synthesis (110,076 cells, the
strip window with 1,253 super-low Vt cells against 756) and a different
placement. The routing estimate after placement rose from 7.3% to 9.4% of the
die, global routing ended with an overflow of 196 tracks, and detailed
routing cleared it in 66 s. The clock tree builder left 54 ps of
``clk_core`` skew (derated late arrivals), against about 39 ps on route-7.

.. list-table::
   :header-rows: 1

   * - Stage
     - route-7
     - route-10
   * - synthesis (cells)
     - 109,993
     - 110,076
   * - placement: WNS, estimate above capacity
     - -3.8 ps, 7.3%
     - -11.7 ps (position loop -8.5 ps), 9.4%
   * - clock trees: WNS / hold
     - +4.4 / +8.0 ps
     - -31.3 / +7.4 ps
   * - global routing: WNS / hold, overflow
     - +13.9 / +7.9 ps, 0
     - -6.5 / +10.5 ps, 196 tracks (18,143 before rip-up)
   * - detailed routing, finish: WNS / hold
     - +12.3 / +6.5 ps, 0 violations
     - -0.2 / +9.6 ps, 0 violations
   * - timing ECO: WNS / hold, router DRC
     - +12.3 / +10.4 ps, 0
     - +3.6 / +9.6 ps, 0
   * - position loop, fabric port (ECO)
     - +13.9, +12.3 ps
     - +16.1, +14.3 ps
   * - cells, standard-cell area after the ECO
     - 138,462, 21,212 um2
     - 137,616, 21,066 um2 (+22.4%)

Timing ECO trials on the scratch build (clock tree check's measure):

.. list-table::
   :header-rows: 1

   * - ECO
     - ``clk_core`` skew
     - WNS after the ECO
   * - three rounds, size steps first, setup margin 5 ps
     - 30.5 ps
     - +4.9 ps
   * - three rounds, threshold steps first
     - 30.1 ps
     - +4.1 ps
   * - five rounds, threshold steps first
     - 24.6 ps
     - +4.9 ps
   * - five rounds, setup margin 12 ps (route-10)
     - 26.5 ps (268.6 to 295.1 ps)
     - +3.6 ps

.. code-block:: text

   eco.log, route-10 (derated late arrivals at SS)
   eco: clk_core flops 276.9 to 331.1 ps, 7914 ps in sum outside 281.6 to 307.6
   eco: 300 clock cells resized, clk_core flops 281.0 to 308.4 ps, 51 ps in sum outside the window
   eco: 178 clock cells resized, clk_core flops 281.0 to 306.8 ps, 0 ps in sum outside the window
   eco: 105 clock cells resized, clk_core flops 281.6 to 314.8 ps, 244 ps in sum outside the window
   eco: 21 clock cells resized, clk_core flops 282.0 to 310.2 ps, 9 ps in sum outside the window
   eco: 29 clock cells resized, clk_core flops 282.1 to 309.9 ps, 8 ps in sum outside the window
   eco: 310 nets routed again
   router drc markers: 0
   worst slack max 3.56
   position loop worst setup slack: 16.1 ps
   fabric port worst setup slack: 14.3 ps
   worst slack min 9.64

The clock tree check passes on route-10: ``clk_core`` skew 26.5 ps,
``clk_ctrl`` 22.4 ps, insertions 280.5 and 285.9 ps, and the SRAM clocks 58.4
to 69.1 ps ahead of the flops' mean. The ECO ends at +3.6 ps on one path, ``u_il_path.g_lane[0].u_lane.v1_sum[0][5]``
to ``u_il_path.head[7]`` (587 ps of logic), which setup repair could not
improve (RSZ-0062). The next path has +10.6 ps. The 12 ps margin therefore
changed no path that binds, and the ECO now takes about 20 minutes. The
sign-off command's own extraction reads +9.0 ps of setup at SS on the
fabric read data inputs as the worst (rec-10), so that path has more there.

Open after this run: the routing estimate after placement (9.4%) and the
overflow that global routing leaves to detailed routing, both listed; the
placed slacks with ideal clocks (listed), which the later stages repair.

Correction
----------

The overflow figures of global routing in this record (196 tracks) are the
counts before the router's extra rounds, the last count that the log prints.
After those rounds the final congestion report held no
overflow, and no congestion report file was written (run record place-6).
