Release 1.4
===========

Release 1.4 mends three faults of release 1.3's RTL, runs bi-predicted
inter-layer blocks in one pass, and is laid out again as route-14, with
release 1.1's outline, pins and M8 and M9 straps. It is built from commit
2de64a2, where ``make signoff SIGNOFF_ARGS=--release`` in a clean clone
gives SIGNOFF PASS with the release bars, 30 checks and record 16 of 16,
every own check passes, and the exit status is 0 (run signoff-10). The
project's equivalence step proves route-14's netlist equal to the RTL
(``make equiv``, EQUIVALENT).

Changes at the ports and registers
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Case
     - Release 1.3
     - Release 1.4
   * - A slot's picture replaced while a block's lookups wait on held reads
     - after ``inval_busy`` clears the block reads the old picture again and
       its lines stay valid, so a later block takes old samples
     - every lookup issued after the address write uses the new address;
       no read of the old plane once ``inval_busy`` clears
   * - A core reset whose first edge follows the end of a control reset
     - acts as a power-on reset: ``m_axi_rready`` falls, a presented read is
       withdrawn and IDs are reused while outstanding
     - a control reset alone, then a core reset alone, as the interface's
       tables give
   * - ``STATUS`` around the end of the tag sweep with an invalidation
       waiting, and during a core reset
     - reads 0x04 for one cycle, and 0x08 during the reset
     - ``busy`` reads 1 whenever ``inval_busy`` or ``sweep_busy`` does
   * - A bi-predicted inter-layer block with its window resident
     - first ``rec_valid`` 51 to 563 cycles after the handshake at two lanes
     - 23 cycles (24 at three lanes)

``ID`` reads 0x454C5212 with two lanes, as in release 1.3.

Tests
-----

Each fault has a check in a top-level bench run that fails on release
1.3's RTL and passes on release 1.4's (testbench notes, section Runs):
``replace`` with ``+slot_replace``, ``edges`` with ``+ctrl_core_resets=4``,
``small`` with ``+sweep_status``, and the 40 bi-predicted inter-layer blocks
appended to ``il_offsets`` under its ``+latency_check``. The bench keeps
twelve runs, the sign-off command's limit, by folding the new checks into
existing runs: ``edges`` now runs with seed 14 in place of 3, and the two
``burst4k`` runs are one with ``+stall=2 +inval_hold``. The hand-written
mutants are all caught (11 of 11). A mutant that skips miss-table entry 6 in
the invalidation drain is caught by no bench run, neither before the fold
nor after it, because both runs invalidate every slot at once; it is listed
in the testbench notes.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.3 (route-13, rec-13)
     - release 1.4 (route-14, rec-14)
   * - setup at SS, sign-off
     - +8.1 ps, ``m_axi_rlast``
     - +2.0 ps, ``m_axi_rlast``
   * - hold at FF and SS, sign-off
     - +10.9 and +28.6 ps
     - +9.9 and +28.1 ps
   * - ``clk_core`` skew, SRAM clocks ahead (own check)
     - 39.5 ps, 27.5 to 78.9 ps
     - 27.1 ps, 53.2 to 68.5 ps
   * - hold buffers added by the timing ECO
     - 2,391
     - 289
   * - standard cells after the ECO, spares excluded
     - 21,308 um2
     - 21,450 um2
   * - estimate above 100% after placement
     - 10.0%
     - 14.0%
   * - workload power at TT
     - 75.92 mW
     - 75.93 mW
   * - static IR drop, VDD and VSS
     - 7.25 and 8.26 mV
     - 7.59 and 8.28 mV
   * - rate, inter-layer start
     - 537, 23
     - 537, 23
   * - synthesized cells
     - 110,203
     - 110,696 by synthesis, 110,681 by the sign-off's count (rec-14)
   * - abstract
     - release 1.1's byte for byte
     - release 1.1's byte for byte

Open
----

* Static IR drop above release 1.1's figures on both rails. Traced to the
  west end of the rows between reference cache ways 2 and 3, where a clock
  leaf buffer stands on both layouts; not fixed (run record route-14).
* Standard-cell area 384 um2 over release 1.0's. The timing ECO's hold
  growth is fixed, and the excess lies in placement and in global routing's
  repair to the ECO's margin (run record route-14).
* The placement estimate, 14.0% against under 4.9%.
* Setup at SS is +2.0 ps, positive as the specification asks, below the
  project's aim of +5 ps.
