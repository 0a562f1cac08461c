checks-2: own checks and continuous integration on route-5
==========================================================

``make own-checks`` ran on route-5's layout at commit 2eebaaf, where the
checks first read the timing ECO's stage, the last of the flow. Before that
commit they read the finished layout and its log, from before the ECO, and
the slack gate saw -6.4 ps where the ECO's layout has +5.5 ps.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Result
   * - ``scan_shift``
     - pass: 25,722 flops in 16 chains of 1,592 to 1,612 (``eco.v``), 1,740
       shift cycles, 2,118 bits compared
   * - ``reset_x``
     - pass: 530 cycles watched, no unknown output, 22 fabric reads, 48
       output beats
   * - ``lanes``
     - pass at 1, 2 and 3 lanes
   * - ``clock_tree``
     - fail, listed: insertion 286.9 ps (``clk_core``) and 275.7 ps
       (``clk_ctrl``), SRAM clocks 51.3 to 76.8 ps ahead of the flops' mean,
       ``u_tp_path.u_cache.g_data[3]`` over its 60 +/- 15 ps
   * - slack gate
     - pass: setup +5.54 ps, position loop +5.5 ps, fabric port +5.6 ps
   * - layout check
     - 55 rules pass

``make own-faults`` then ran each check on its broken input at commit
e3a790e, and each failed as it must: a chain that skips a flop (chain 7
wrong), ``desc_valid`` driven unknown for three cycles (19,713 cycles with an
unknown output), a flipped bit in each case's first expected beat (every lane
count mismatches), and a flop moved to the clock root (``clk_core`` skew
282.4 ps).

``.ci/run`` ran in a clean clone of commit 5cefd44 with an empty
``HOME``, in 33.6 minutes beside a whole sign-off run: 9 steps passed and
none failed. Its flow rebuilt route-5 exactly (the ECO's DEF is identical
byte for byte), and its bench, coverage and mutants checks caught 27 of 30
and 17 of 20 mutants with 99.5% of lines and 99.0% of branches covered.

.. code-block:: text

   PASS routed slack
   PASS routed wiring and hold
   PASS early sign-off
   PASS equivalence
   PASS bench
   ci: 9 passed, 0 failed
