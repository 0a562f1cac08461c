checks-1: first run of the project's own checks
================================================

``make own-checks`` and ``make own-faults`` ran on the placed database of
place-3 (``build/elr/place.def`` and its netlist) and on the RTL at commit
30f2757. No clock tree stage had run, so the clock tree check had no tree to
measure.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Check
     - Result
     - On its broken input
   * - ``scan_shift``
     - pass: 24,456 flops in 16 chains of 1,513 to 1,592, 1,720 shift
       cycles, every chain right
     - fail: chain 7 wrong from the first compared cycles
   * - ``reset_x``
     - pass: 530 cycles watched, no unknown output, 22 fabric reads, 48
       output beats
     - fail: ``desc_ready`` unknown from cycle 288 on
   * - ``lanes``
     - pass at 1, 2 and 3 lanes
     - fail at every count on the flipped beat
   * - ``clock_tree``
     - fail, open: no clock tree yet
     - fail, for the same reason

Lines from the runs::

    PASS scan_shift: 24456 flops in 16 chains of 1513 to 1592, place.v, 1720 shift cycles, 3064 bits compared, every chain right
    FAIL scan_shift: ... 1 of 16 chains wrong: 7; fault: scan input of \u_il_path.u_window.g_slot[1].g_unit[0].g_sample[0].stored[2]$_DFF_P_ (chain 7) skips the flop before it
    FAIL reset_x: 19993 cycles watched, 19713 with an unknown output, the first at cycle 288: desc_ready, 0 fabric reads, 0 output beats
    FAIL clock_tree: no clock tree yet: the newest layout in build/elr is place.def

Each scan input hangs on the net of the flop before it, which repair has
buffered for the flop's own loads. A chain therefore passes through 22 to
1,084 inverters and 41 to 465 buffers besides its flops, and every inverter
counts. Chains 0 and 6 invert from end to end, the other 14 do not. The
chains stand at 1,513 or 1,514 flops on ``clk_core`` (13 chains) and 1,592
on ``clk_ctrl`` (3 chains), 5% apart.

An earlier lane run, on RTL that was then being changed, gave unknown Cb and
Cr samples at three lanes (block 0 beat 134: got ``006xxxxx``, expected
``006000ee``). The two-state simulator of sign-off's bench cannot show this.
The RTL committed since passes at every count.

The clock tree check was tried on a trial database of the clock tree stage
that is not yet part of the flow. It measured a ``clk_core`` skew of 33.5 ps
and an insertion of 318.6 ps, ``clk_ctrl`` 6.0 ps earlier with 13.9 ps of
skew, and SRAM clock leads from 38.2 ps (the tag SRAM) to 67.9 ps, so it
failed on the skew and on the tag SRAM. Moving one flop to the root net of
another trial tree raised that tree's skew from 148.8 ps to 441.6 ps. The
check takes about 2.5 minutes, most of it reading the DEF and computing
25,000 arrivals. The other three take under a minute together.

Not checked yet: the clock trees of the flow's own database, and the scan
shift of a routed netlist.
