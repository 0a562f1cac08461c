Eco1-2: release 1.2's open checks on its rebuilt layout
========================================================

Release 1.2's layout is unchanged. At commit 3c8e3e8 the whole flow was
rebuilt from an empty build folder on 8 threads, and its timing ECO's DEF and
netlist are byte for byte route-12's (sha256 a0db7dea and 3a00734b, as in
eco1-1). The fingerprint check passed first on the rebuild:

.. code-block:: text

   PASS base fingerprint: 265 lines equal to eco/base_fingerprint.txt, 25 s

The metal-only stage then rebuilt eco1-1's layout, and the changed checks
below ran on it. The whole ``make signoff`` was not run again.

Equivalence of the change's netlist
-----------------------------------

The checker's diagnosis on eco1-1 named 530 registers without a partner and
76 differing points. Synthesis of the patched RTL names the new register
``u_ctrl_regs/inval_all``, while the layout holds it on the spare flop that the
patch chose (``spare_r3c10_sdfh_0``). With that register unpaired, the
checker's ladder left every point that reads it open, and the search for a
relation between the remaining registers gave up. The equivalence script now
takes ``REGISTER=INSTANCE`` pairs and writes the spare's name into the
register record of the resynthesized RTL. ``make eco1-equiv`` reads the
pair from the patch report. It stops with exit 2 when the instance is
missing from the netlist (seen on ``spare_r99c99_sdfh_0``) or the register
has no single record line.

.. code-block:: text

   equivalence: u_ctrl_regs/inval_all is paired with spare_r3c10_sdfh_0
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of
   mode replace ... the run starts from a reset ... instances dropped: 0 in
   the golden, 7540 in the candidate

The proof took under a minute on 4 threads. The 7,540 dropped instances are
the free spare cells and the filler and tap cells, which drive nothing.

Confinement proof
-----------------

The bad copy is the tied copy with ``ID`` reading 0x454C53 in place of
0x454C52 (``eco/proof_bad.patch``), which a read after reset shows. The
target proves the bad copy first and the tied copy only when the bad copy
differs, and passes only on that pair of verdicts. The untied copy left the
target. Its runs in signoff-8 (no answer in 23 minutes, and in 22 for a copy
that reads the flag back) stay on record as undecided.

.. list-table:: ``make eco1-proof`` at 3c8e3e8, 4 threads
   :header-rows: 1

   * - Run
     - Verdict
     - Time
   * - bad copy
     - NOT-EQUIVALENT (exit 1), difference at ``s_axil_rdata[8]``
     - 3.7 min
   * - tied copy
     - EQUIVALENT (exit 0), certificate accepted
     - 4.0 min
   * - target
     - PASS
     - 7.7 min
   * - target with the tied copy as the bad copy
     - FAIL: bad 0 (1 expected), make exit 2
     - 4.2 min

Setup loss on ``m_axi_rdata[111]``
----------------------------------

The sign-off's timing at SS (``--only parasitics,slack`` on each layout,
runs so-11 and so-12) reads +1.7 ps on release 1.1 and +1.0 ps on release
1.2. The data path is the same in both reports, cell by cell and load by
load, and so is the required time (917.3 ps). The whole loss is in the
input's launch: the port budget starts from the clock arrival at a reference
register, and that register differs.

.. list-table:: Launch of the input budget at SS
   :header-rows: 1

   * - Release
     - Reference register
     - Arrival
     - Budget ends
   * - 1.1
     - ``u_tp_path.g_lane[0].u_lane.g_slot[5].low_rows[42]``
     - 309.7 ps
     - 770.7 ps
   * - 1.2
     - ``u_tp_path.g_lane[0].u_lane.g_slot[4].high_rows[30]``
     - 310.4 ps
     - 771.4 ps

The five ``clk_core`` input paths of the report moved by the same 0.7 ps, and the
``clk_ctrl`` inputs by 0.5 ps. The reference register is the one nearest the
mean arrival, so a small change of the tree's loads can move the choice to
another register. The patch's new wires cross the trunk.
``scripts/spef_net_diff.py`` on the two SS parasitics files:

.. code-block:: text

   nets whose total capacitance differs by more than 0 fF: 6598
   nets whose total capacitance differs by more than 0.001 fF: 3268
   nets whose total capacitance differs by more than 1 fF: 28
   net clknet_0_clk_core (fF)
     total       12.8463   12.9218   +0.0755
     coupling     3.2083    3.2548   +0.0465
   net clknet_2_1_0_clk_core (fF)
     total        6.9065    6.8914   -0.0151

The five nets of the data path (``m_axi_rdata[111]``, the three hold buffers'
nets and the port buffer's 15.29 fF net) have the same ground and coupling
capacitance, partner by partner, in both files. Only 66 nets have new wires,
but the extraction of 6,598 nets changed, because coupling is computed
against neighbours that moved.

Incremental global routing
--------------------------

The metal-only stage's closing incremental route writes no overflow figure by
default. It was replayed with ``-verbose`` and a congestion report file
added to its ``global_route -end_incremental`` line, on 8 threads, and the
replay's DEF and netlist were byte-identical to eco1-1's. The router's final
report counts 0 overflow on M1 to M7 for the 60 rerouted nets (demand 2,841
tracks, 1,931 um) and wrote no report file, which it does only for overflow
(``tools/logs/eco1-incremental-route.txt``). The report counts only the
rerouted nets' demand against the free capacity, so its tightest area (35%)
says nothing about the wires around them.

Not run
-------

The whole ``make signoff`` of release 1.2, its sign-off configuration with
``--record``, its mutants and its masks were not run again at 3c8e3e8. The
replay of the incremental route is not a make target.
