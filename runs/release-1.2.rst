Release 1.2
===========

Release 1.2 of ``elr`` is release 1.1's layout (route-12) with the
invalidate-all change built from its spare cells in metal (run record
eco1-1), at commit c12dbb2. Release 1.1 stays buildable from commit bf0a247,
and its inputs are unchanged at c12dbb2: the base of release 1.2 is the
rebuild of route-12 that ``make`` gives, held to the committed fingerprint.
Release 1.0 stays buildable from commit 964ce21.

What changed and why
--------------------

* ``INVALIDATE`` bit 4 starts one clearing pass over every slot (Palau-ELR
  interface, section Invalidation). After a control reset and after an
  ``EL_PITCH`` write, software invalidated the 16 slots one by one, each
  write waiting for ``inval_busy``, which is 16 passes of about 800 cycles;
  one write now does it. With bit 4 never written, the block behaves exactly
  as release 1.1.
* The RTL change and the test changes are patches in ``eco/``, applied by
  make to a copy (``eco/rtl.patch``, ``eco/tb.patch``); ``rtl/``, ``flow/``,
  ``constraints/``, ``tb/`` and ``tests/cases`` are release 1.1's.
* The metal-only stage (``make eco1``) starts from the timing ECO's database
  of release 1.1, stops unless its base layers equal the committed
  fingerprint of route-12, and connects 26 spare cells at insertion points
  that it finds by structure and confirms by evaluating their cones.
* Configuration ``signoff/elr_eco1.toml`` judges release 1.2 with the same
  limits, a ``[frozen]`` table against release 1.1's database and goals for
  the cells added, removed, resized and moved. Release 1.2's timing models
  are committed under their own names; the abstract is release 1.1's.

Verdict
-------

``make signoff SIGNOFF_ARGS=--release`` ran in a clone at c12dbb2 with the
specification's folder beside it (run record signoff-8). Release 1.1's
configuration gave SIGNOFF PASS with the release bars, and its own checks
and views check passed. Release 1.2's sign-off in that run was stopped by
the out-of-memory guard, and ran again alone with the release bars
(signoff-8b): SIGNOFF PASS, 31 checks, the record check 16 of 16 against
rec-eco1-1. Of release 1.2's own checks, the layout
checks, the base fingerprint's failure cases, the masks, the mutants and
the views check pass. Two are open and listed in ``tb/pending``: the
confinement proof passed from reset on the tied copy but has not been seen
to fail on a bad input, and the project's equivalence step on the change's
netlist gave no answer; the sign-off's own equiv check proves that netlist
equal to the resynthesized patched RTL. The run's exit status was 1.

Release 1.1 against 1.2
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (route-12, signoff-7)
     - 1.2 (eco1-1, signoff-8)
   * - spare cells used, free
     - 0, 2,232
     - 26 in five groups, 2,206
   * - nets with new wires
     - 
     - 66 (26 new), on M1 to M7 and V1 to V6
   * - cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0
   * - frozen check: base layers, pins, pin order, outline, V7 to M9
     - 
     - 0 changes each
   * - masks below the first metal
     - 
     - the 17 base layers identical by XOR; M1 to M7 and V1 to V6 changed
   * - setup at SS, worst path
     - +1.7 ps, ``m_axi_rdata[111]``
     - +1.0 ps, ``m_axi_rdata[111]``
   * - hold at FF and SS
     - +10.3 ps, +28.3 ps
     - +10.3 ps, +28.3 ps
   * - worst setup of the new paths
     - 
     - +34.3 ps (``tag_ce``)
   * - IR drop, VDD and VSS
     - 0.91%, 1.13%
     - 0.91%, 1.13% (rec-eco1-1)
   * - ``clk_core`` skew, ``clk_ctrl`` skew, SRAM lead
     - 25.4 ps, 12.2 ps, 54.2 to 68.1 ps
     - 25.3 ps, 12.2 ps, 54.2 to 68.2 ps
   * - power on the workload at TT
     - 77.27 mW
     - 77.27 mW
   * - rate, inter-layer start
     - 537, 23 cycles
     - 537, 23 cycles
   * - cells placed, synthesized (sign-off count)
     - 134,151, 109,952
     - 134,151, 109,785 (the resynthesized patched RTL)
   * - chained scan flops
     - 25,723
     - 25,724
   * - testbench, gatesim, coverage, mutants
     - 16 items, 24 items, 99.5% and 99.2%, 28 of 30 and 18 of 20
     - 16 items, 24 items, 99.5% and 99.2%, 28 of 30 and 18 of 20; 10 of 10
       mutants of the new logic

The placed cell count is the same because the spare cells were placed in
release 1.1; the synthesized count is that of the patched RTL, which the
sign-off compares with the change's netlist.
