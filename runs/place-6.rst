Layer derating of the global router, judged at placement and global routing
============================================================================

Route-10's global routing did not end with overflow. Its log shows 18,143
tracks over capacity after the first routes and 196 after rip-up and
reroute, and the router then ran its extra rounds, after which the final
congestion report holds no overflow on any layer and no congestion report
file was written. The 196 tracks that route-10's record, place-5 and the
open list gave were the count before those rounds. The overflows that
place-5 quoted for its derating trials were not checked again.

The router's summary lines of both runs are kept in ``tools/logs/place-6.txt``.

The flow now derates each routing layer for what detailed routing needs
beyond the global plan, has placement's routability read the same
capacity, runs the router's rounds in full, and stops where the router's
congestion report shows overflow left after them. Each trial below is the
RTL of this job (the SRAM clock gates, without spare cells) through
placement, and where named through the clock trees and the global routing
stage, on 4 threads in a scratch folder. The estimate is the router's own
after placement: the share of the die above what detailed routing can fill.

.. list-table::
   :header-rows: 1

   * - Trial
     - Derating M2, M3, M4, M5, M6, M7
     - Estimate after placement
     - Overflow after placement (mostly on)
     - Global routing stage
   * - a
     - 0.30, 0.30, 0.25, 0.25, 0.20, 0.20
     - 5.5% (5.1% with the router's rounds in full)
     - 787 (M3 520)
     - 88 gcell edges over the derated capacity by one track each, all
       with free tracks; the flow stopped
   * - b, vertical demand pushed off M3
     - 0.30, 0.40, 0.25, 0.15, 0.15, 0.10
     - 5.7%
     - 455 (M3 386)
     - not run
   * - c, the platform's uniform setting
     - 0.25 on every layer
     - 4.9%
     - 730
     - not run
   * - a1, a's placement
     - 0.25, 0.25, 0.20, 0.20, 0.15, 0.15
     -
     -
     - 21 edges over by one track; stopped
   * - a2, a's placement
     - 0.20 on every layer
     -
     -
     - 17 edges over by one track; stopped
   * - d, the flow's setting (route-11)
     - 0.20, 0.20, 0.15, 0.15, 0.10, 0.10
     - 5.6%
     - 3
     - no overflow, 1.9% above 100%; no overflow after repair either
   * - e
     - 0.15 on every layer
     - 9.9%
     - 3
     - 2 edges over by one track; stopped

The router ends its rounds once every gcell edge left over the derated
capacity still has a free track, so a heavier derating leaves a few edges
one track over, and the flow stops there. Setting d is the heaviest that
ended at global routing with no overflow, and it is the flow's. Between the
trials the estimate moved by more than the derating explains (c at 0.25
reads 4.9%, e at 0.15 reads 9.9%, d reads 5.6%), so the figure carries the
draw of the placement.

The cause of the estimate is M3. On trial a's placement (``make
congestion``) the tiles outside the SRAMs have a mean use of 0.52, M3 alone
0.77 with 49.6% of its tiles over 90%, against 0.39 and 0.35 on M5 and M7,
the other vertical layers. A derating of M3 heavier than of M5 and M7
(trial b) did not move the demand to them. Leaving the nets of more than
200 pins (the clocks, scan enable and the strip window's selects, which the
later stages buffer) out of the estimate on d's placement read 4.8%
against 5.6%, so these nets are not the cause either. The routed layout
uses far fewer M3 tracks than the global plan asks: route-10's wires fill
15% of the M2 and M3 tracks in all (its routing picture), and detailed
routing ends without a violation.

Estimate
--------

The estimate after placement of under 4.9% is not met. With the spare cells
of this job, whose 93 fixed groups the placer works around, the flow's
placement reads 9.5% (route-12) where the same netlist and setting without
them read 5.6%. A third attempt, a routability-driven first global placement
in place of the plain one before scan stitching, on the same netlist with
spares, read 9.7%. The best reading of the three attempts is 4.9%, uniform
0.25 without spares (trial c), which was not taken through global routing.
The RTL's structure in the upsampling path (the strip window's column
shifters) and the register banks' wide read was not changed in this job.
The estimate does not decide routability here: every layout of this job
that reached global routing with setting d ended it without overflow, and
detailed routing without a violation.
