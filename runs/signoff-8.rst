Release run of release 1.2: both configurations
================================================

A clone of the repository rebuilt route-12 from synthesis at commit 45cb2fb
(27 minutes on 8 threads; the DEF, netlist and parasitics equal route-12's
byte for byte). The clone was then fast-forwarded to commit c12dbb2, which
changes no input of release 1.1's stages, so make reused them and built
everything of release 1.2 from nothing: the base fingerprint check, the
patch, the metal-only stage, its GDS and picture, the patched copy, its
resynthesis and its views. ``make signoff SIGNOFF_ARGS=--release`` ran there
on 8 threads with the specification's folder beside the clone, so that the
lock check was judged.

Release 1.1 (signoff-8)
-----------------------

``signoff/elr.toml`` gave SIGNOFF PASS with the release bars: 30 checks,
the record check 16 of 16 against rec-12, the lock judged. The own checks
and the views check of release 1.1 passed as in signoff-7.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS elr: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS scan_shift: 25723 flops in 16 chains of 1592 to 1612, eco.v, 1740 shift cycles, 2117 bits compared, every chain right
   PASS clock_tree: eco.def, clk_core insertion 294.7 ps, clk_ctrl insertion 300.7 ps, SRAM clocks 54.2 to 68.1 ps ahead, parasitics from eco.spef
   PASS views: largest slack difference 0.75 ps at slow (s_axil_araddr[7] setup), tolerance 5 ps

Release 1.2 (signoff-8 and signoff-8b)
--------------------------------------

The sign-off of ``signoff/elr_eco1.toml`` in that run was stopped by the
machine's out-of-memory guard after its crossings check (15.8 GB): the
equivalence checker of the change's own steps and two trial proofs ran
beside it. The make run therefore ended with exit status 1. The trials were
stopped, and the same sign-off then ran alone in the clone with the release
bars (signoff-8b), in 53 minutes at -j6: SIGNOFF PASS, 31 checks, the record
check 16 of 16 against rec-eco1-1, the lock judged.

.. code-block:: text

   PASS  frozen       8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        36 of 36 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS elr_eco1: 31 passed; not applicable: antenna, levels, faults

The change's own checks ran beside the sign-offs in signoff-8:

.. code-block:: text

   PASS own-checks-eco1
   PASS eco1-base-fails
   FAIL eco1-proof: tied 0 (0 expected), untied 2 (1 expected); 0 equal, 1 differs, 2 no answer
   PASS eco1-masks
   PASS eco1-mutants
   FAIL eco1-equiv
   make signoff: exit status 1

* own-checks-eco1: scan shift through the 16 chains of release 1.2's
  netlist (25,724 flops, every chain right), the four-state reset, the lane
  counts, the clock trees (``clk_core`` skew 25.3 ps, ``clk_ctrl`` 12.2 ps,
  SRAM clocks 54.2 to 68.2 ps ahead), the routed slacks of the stage and the
  layout rules against release 1.1's DEF (base cells unchanged, 2,113 free
  spares tied, 26 used spares connected, 25,723 chained flops and 1 added),
  each rule failing on its broken copy.
* eco1-proof: from a reset of both domains, the patched RTL with the flag
  register's data input tied to 0 equals release 1.1's synthesized netlist:
  EQUIVALENT, the checker's certificate accepted, in 13 minutes. The tied
  copy's RTL is the golden side and release 1.1's netlist the candidate, so
  the proof shows that every run of release 1.1 from reset is a run of the
  tied copy. The untied
  copy, which must differ, had no answer after 23 minutes and was stopped to
  let the other checks run; a third copy that also reads the flag back, run
  apart, had none after 22 minutes when it was stopped for memory. The proof
  has therefore not been seen to fail on a bad input, and the target fails.
* eco1-masks: the 17 layers below the first metal identical by XOR, 13 metal
  and via layers changed (run record eco1-1).
* eco1-mutants: 10 of 10 mutants of the new logic caught on the patched copy.
* eco1-equiv: stopped after 17 minutes together with the other trials; in
  two earlier runs the checker ended inconclusive (``tools/logs/eco1-equiv.txt``).
* check-views-eco1: the release 1.2 models within 0.74 ps (SS) and 0.50 ps
  (FF) of the flat block, the abstract routed from a small top with no fault.
