Release 1.3
===========

Release 1.3 of ``elr`` is a full-layer revision at commit fe945cb. It takes
release 1.2's invalidate-all into the RTL, adds a revision field to ``ID``,
and is laid out again (run record route-13) inside release 1.1's outline,
pins and M8 and M9 supply straps. Release 1.0 stays buildable from commit
964ce21, release 1.1 from bf0a247, and release 1.2 from c12dbb2, with its
two last checks from 3c8e3e8 (run record eco1-2).

What changed and why
--------------------

* ``INVALIDATE`` bit 4 is in ``rtl/``, as release 1.2 built it in metal.
  ``ID`` bits 7:4 hold ``REVISION``, which reads 1 (0x454C5212 with two
  lanes) and read 0 in releases 1.0 to 1.2. Software that reads 0 writes
  the 16 slots one at a time, because releases 1.1 and 1.2 cannot be told
  apart (Palau-ELR interface, section Invalidation).
* The flow's extraction is fitted by layer and via to the sign-off's, and
  the timing ECO's setup margin is set from the unsafe side of each class of
  path (run record corr-2).
* The spare groups go in after the clock trees, on an 11 x 8 grid that
  includes the fabric band and the SRAM pin channels, each cell on its own
  lattice point (run records spares-1 and route-13).
* The first placement starts each unit where release 1.1 placed it, and the
  router takes M4 at 0.12 after the tree (run record route-13).
* Release 1.2's metal-only stage, its patches, configuration and models left
  make and CI; ``signoff/elr.toml`` judges release 1.3. ``make signoff`` also
  runs the hand-written mutants (``tb/mutants``) and the frame check, which
  holds the abstract to release 1.1's SIZE, PIN sections and M8 and M9
  obstructions.

Testbench against release 1.2
-----------------------------

``tb/`` and ``tests/cases`` were compared with release 1.2's patched copy
(commit 3c8e3e8's ``tb/`` and ``tests/`` with ``eco/tb.patch`` applied).
``tests/cases`` is the same. The differences in ``tb/``:

.. list-table::
   :header-rows: 1

   * - File
     - Difference
     - Reason
   * - ``tb/elr_tb.sv``
     - ``IdBlock`` (0x454C52) and ``IdRevision`` (1); the register model's
       reset value of ``ID``, the reset value check, the read at power-on and
       the reads after a control reset, after a clearing and after overlapped
       resets compare the whole word, the revision included
     - ``ID`` gains ``REVISION``
   * - ``tb/unit/elr_ctrl_regs_tb.sv``
     - the ``ID`` word is ``{0x454C52, REVISION, LANES}``
     - the same
   * - ``tb/mutants/``, ``tb/mutants.mk``
     - release 1.2's ten mutants of the new logic (``eco/mutants``) and
       ``regs_revision_reads_zero``, run on ``rtl/`` by ``scripts/mutants.sh``
     - the change is in ``rtl/`` now
   * - ``tb/README.rst``, ``tb/pending``
     - the ``ID`` check and the mutants described; the open list is the
       project's own
     - the same

Layout against release 1.1's frame
----------------------------------

The abstract that the flow writes is byte for byte release 1.1's
(``views/elr.lef``), and ``scripts/lef_compare.py`` against release 1.1's
abstract (``views/elr_1.1.lef``) reads:

.. code-block:: text

   same  SIZE (SIZE 289.926 BY 209.25 ;)
   same  PIN names and order (573 pins)
   same  PIN sections (0 differ)
   same  OBS M8 (1 and 1 shapes)
   same  OBS M9 (0 and 0 shapes)
   lef compare: PASS

The M8 obstruction covers the outline, so it cannot show a moved strap. The
GDS layers above M7 were therefore compared too (release 1.2's
``scripts/mask_compare.py``, route-12's GDS against route-13's): V7, M8, V8
and M9 give an empty XOR, 540 M8 and 286 M9 shapes in each.

Verdict
-------

``make signoff SIGNOFF_ARGS=--release`` ran in a clean clone at fe945cb with
the specification's folder beside it (run record signoff-9). The sign-off
command gave SIGNOFF PASS with the release bars, 30 checks, the record check
16 of 16 against rec-13. Of the project's own checks, scan shift (25,724
flops in 16 chains, every chain right), the reset simulation, the lane
counts, the slack gates, the 11 hand-written mutants, the views check
(0.69 ps) and the frame check pass. The clock tree check fails: ``clk_core``
skew 39.5 ps against 30 ps, and the SRAM clocks of ways 0, 1 and 2 lead by
78.9, 27.5 and 30.8 ps against 60 +/- 15 ps. The run's exit status was 1.
The timing ECO's clock skew rounds left the ``clk_core`` flops between 307.2
and 338.0 ps by the flow's extraction, outside their 307.0 to 333.0 ps
window; the cause was not traced.

Release 1.2 against 1.3
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (eco1-1, rec-eco1-1, signoff-8)
     - 1.3 (route-13, rec-13, signoff-9)
   * - setup at SS, sign-off
     - +1.0 ps, ``m_axi_rdata[111]``
     - +8.1 ps, ``m_axi_rlast``
   * - hold at FF, sign-off
     - +10.3 ps
     - +10.9 ps
   * - setup, flow's last reading against sign-off
     - +1.6 ps against +1.0 ps
     - +11.1 ps (fitted extraction) against +8.1 ps
   * - clock buffers
     - 3,837
     - 3,249
   * - standard cells after the timing ECO, spares excluded
     - 21,309 um2
     - 21,308 um2
   * - cells after the timing ECO
     - 141,706
     - 141,337
   * - spare cells and reach
     - 93 groups, 2,232 cells (26 used), 246.8 um2; none in the fabric band or channels, 20.5% of cells beyond 30 um on a trial, at most 113 um
     - 81 groups, 2,349 cells, 244.5 um2; every cell within 25.4 um
   * - workload power at TT
     - 77.27 mW
     - 75.92 mW
   * - static IR drop, VDD and VSS
     - 6.4 and 7.9 mV (release 1.1's grid and layout, signoff-7)
     - 7.25 and 8.26 mV
   * - SLVT share
     - 15.0% (release 1.1's placement)
     - 17.0%
   * - ``clk_core`` skew, SRAM clock lead
     - 25.3 ps, 54.2 to 68.2 ps
     - 39.5 ps, 27.5 to 78.9 ps
   * - rate, inter-layer start
     - 537 samples per kcycle, 23 cycles
     - 537, 23
   * - synthesized cells
     - 109,785 (sign-off's count)
     - 110,203
   * - routing
     - 66 nets with new wires on M1 to M7, 0 violations
     - global routing without overflow, 0 violations, 1,452,800 um of wire

Open
----

* IR drop above release 1.1's published figures on both rails (7.25 mV
  against 6.4 mV on VDD, 8.26 mV against 7.9 mV on VSS), at 1.4 mW less
  power. Both worst points are clock buffers in the east half. The cause
  was not traced, and no attempt was made. The SoC's share of the 3% falls
  to 13.75 and 12.74 mV (integration notes, section Power hookup).
* Standard-cell area 242 um2 over release 1.0's, from the timing ECO's hold
  buffers (run record route-13).
* The placement estimate, 10.0% against under 4.9%.
* The own clock tree check: ``clk_core`` skew 39.5 ps and three SRAM clock
  leads outside 60 +/- 15 ps (signoff-9).
* The fabric class of corr-2 misses its 2 ps fit by 5.65 ps, which the
  ECO's margin covers. No routing rule was tried on the bus.
