Routing estimate and the global router's layer derating
=======================================================

Place-5 rebuilt route-10 from committed files on a new machine and then
judged one more idea for the routing estimate after placement at placement
and at global routing, in a scratch folder. The flow was not changed.

Rebuild
-------

``make gds`` on 8 threads from commit 8bf22d0 (RTL of 30feda7, flow of
d9ca234) ran in 41 minutes and gave route-10's figures line for line:
estimate after placement 9.4%, placed WNS -11.7 ps, global routing overflow
196 tracks (18,143 before rip-up), router DRC markers 0, and after the timing
ECO setup +3.56 ps, hold +9.64 ps, position loop +16.1 ps and fabric port
+14.3 ps.

Cause read from the map
-----------------------

``make congestion`` on that placement: over the tiles of 2.28 um outside the
SRAMs, mean use 0.55, and M3 alone holds a mean use of 0.81 with 54.9% of its
tiles over 90%, against 0.39 and 0.35 on M5 and M7, the other vertical
layers. The global router's summary agrees: 827,000 M3 track units of
demand against 657,000 on M5, although M5 has more capacity. The flow gives
the global router no layer derating (GRT-0022: global adjustment 0%), so it
plans M3 up to every track in the upsampling path and the pin channels of
the base tile cache, which is more than detailed routing can fill there.

Trials
------

Each trial is one global route of the placement (``-allow_congestion``) or
the flow's global routing stage on route-10's clock-tree database, with
``set_global_routing_layer_adjustment`` added after the routing layers; the
placement is route-10's in all of them.

.. list-table::
   :header-rows: 1

   * - Derating
     - Estimate after placement
     - Overflow left at placement
     - Global routing stage: overflow, estimate
     - After repair at global routing: setup / hold
   * - none (the flow, route-10)
     - 9.4%
     - 1 track
     - 196 tracks, 3.0%
     - -6.5 / +10.5 ps
   * - M2 to M7 0.20
     - 6.3%
     - 73 tracks
     - 1 track, 3.0%
     - -0.2 / +10.5 ps
   * - M2 to M7 0.25 (the platform's own setting)
     - 2.3%
     - 599 tracks (411 on M6)
     - 3 tracks, 2.9%
     - -1.3 / +10.1 ps
   * - M2 and M3 0.35, M4 to M7 0.10
     - 5.9%
     - 4 tracks
     -
     -
   * - M2 to M5 0.25, M6 and M7 0.10
     - 7.6%
     - 0
     -
     -

A uniform derating of 0.25 brings the estimate to 2.3%, under route-5's
4.9%, and cuts the overflow of the global routing stage from 196 tracks to 3;
0.20 leaves one track. Neither reaches an overflow of 0, and a derating
heavier on the low layers alone did not lower the estimate as much. These are
single draws on one placement: the estimate moved by more between 0.20 and
0.25 than the change explains, so the setting is to be judged again on the
whole flow, through detailed routing and the timing ECO, before the flow
takes it.

Not done
--------

The derating was not taken into the flow: that changes the routed layout,
which would then need the whole flow, a new record file, new views and a
whole sign-off run again, and the session's time did not allow them. The
signed-off layout stays route-10's. Detailed routing and the timing ECO were
not run with either derating.

Correction
----------

The overflow of the flow's global routing in this record (196 tracks) is
the count before the router's extra rounds, the last count that the log
prints. After those rounds the final congestion report held no overflow, and
no congestion report file was written (run record place-6). Whether the 3
and 1 tracks of the derating trials were left after the rounds, against the
derated capacity, or counted before them was not checked again.
