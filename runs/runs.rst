Runs
====

Each row is one run of the flow on the whole design. Slacks are setup at SS;
hold is given once clocks are built. Area counts the placed cells and the SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `place-1 <place-1.rst>`_
     - placement
     - -6.4
     - -30.5
     - not judged
     - 0
     - not routed
     - 38,427
   * - `place-2 <place-2.rst>`_
     - placement
     - 14.8
     - 0
     - not judged
     - 0
     - not routed
     - 38,436
   * - `place-3 <place-3.rst>`_
     - placement
     - 15.6
     - 0
     - not judged
     - 0
     - not routed
     - 38,483
   * - `route-1 <route-1.rst>`_
     - detailed routing, GDS
     - -22.6
     - -900.1
     - 3.9
     - 0
     - 0
     - 40,184
   * - `route-2 <route-2.rst>`_
     - detailed routing (integration run)
     - -1.5
     - -1.5
     - 4.35
     - 2 tracks after global routing, 0 after detailed routing
     - 0
     - 35,213 synthesized
   * - `signoff-1 <signoff-1.rst>`_
     - whole sign-off run on route-1: FAIL
     - -14.8
     - 
     - -53.0 (shift mode)
     - 
     - 5,338 grid markers (M7.W.2, V6.S.1-2-3); LVS and routing pass
     - 
   * - `route-3 <route-3.rst>`_
     - timing ECO, GDS
     - 6.6
     - 0
     - 10.5
     - 0
     - 0
     - 40,386
   * - `route-3 <route-3.rst>`_, sign-off of slack and electrical
     - ``--only slack,electrical`` on the ECO's layout: both pass
     - 6.3
     - 0
     - 10.4
     - 
     - 
     - 
   * - `route-4 <route-4.rst>`_
     - timing ECO, GDS (commit 025bef4)
     - 4.5
     - 0
     - 8.2
     - 0
     - 0
     - 40,556
   * - `route-5 <route-5.rst>`_
     - timing ECO, GDS (commit b87564b)
     - 5.5
     - 0
     - 8.5
     - 0
     - 0
     - 40,844
   * - `signoff-2 <signoff-2.rst>`_
     - whole sign-off on route-5's layout: FAIL, 20 checks pass, 7 fail on
       stale open items, netlist simulations open
     - 4.3
     - 0
     - 7.4
     - 
     - 0 judged
     - 
   * - `route-6 <route-6.rst>`_
     - global routing of the output reset fix (commit 022a077): overflow,
       stopped; fix taken back
     - -203.3
     - 
     - 
     - 6,865
     - not routed
     - 
   * - `checks-2 <checks-2.rst>`_
     - own checks on route-5; continuous integration on 5cefd44: 9 of 9
     - 5.5
     - 0
     - 8.5
     - 0
     - 0
     - 
   * - `signoff-3 <signoff-3.rst>`_
     - whole sign-off on route-5's layout at 5cefd44: SIGNOFF PASS
     - 4.3
     - 0
     - 7.4
     - 
     - 0 judged
     - 
   * - `place-4 <place-4.rst>`_
     - placement tries on the frozen and reset-fix netlists: frozen pins keep
       both in the planned arrangement
     - 
     - 
     - not judged
     - estimate 7.3% and 10.9% of the die
     - not routed
     - 
   * - `route-7 <route-7.rst>`_
     - timing ECO, GDS: reset-fix RTL (178c8b7) with the flow of 7262292
     - 12.3
     - 0
     - 10.4
     - 0
     - 0
     - 39,622
   * - `route-8 <route-7.rst>`_
     - timing ECO, GDS: frozen RTL (b87564b) with the flow of 7262292
     - 3.0
     - 0
     - 8.6
     - 0
     - 0
     - 
   * - `growth-1 <growth-1.rst>`_
     - cells added by each stage, route-5 against route-7
     - 
     - 
     - 
     - 
     - 
     - 
   * - `rec-7 <signoff-4.rst>`_
     - figure checks of the sign-off command on route-7's layout, with
       ``--record``
     - 8.4
     - 0
     - 10.0
     - 
     - 
     - 
   * - `checks-3 <checks-3.rst>`_
     - own checks on route-7; continuous integration on acc33dc: 8 of 9, the
       ninth passing once listed
     - 12.3
     - 0
     - 10.4
     - 0
     - 0
     - 
   * - `signoff-4 <signoff-4.rst>`_
     - whole sign-off on route-7's layout from a clean clone of e1d0762:
       SIGNOFF PASS, 30 checks; own clock tree check open
     - 8.4
     - 0
     - 10.0
     - 
     - 
     - 
   * - `clock-1 <clock-1.rst>`_
     - timing ECO trials on route-7's routed database: gate re-tapping 49.5
       to 64.9 ps of clk_core skew, three rounds of clock path sizing 26.4 ps
     - 12.3
     - 0
     - 10.4
     - 0
     - 0
     - 
   * - `route-9 <signoff-5.rst>`_
     - timing ECO, GDS: the RTL of 178c8b7 with the flow of d25cfd8 (three
       rounds of clock path sizing), clean clone
     - 12.3
     - 0
     - 10.4
     - 0
     - 0
     - 39,631
   * - `signoff-5 <signoff-5.rst>`_
     - whole sign-off with the release bars on route-9: SIGNOFF PASS, 30
       checks, every own check passing
     - 7.4
     - 0
     - 10.1
     - 
     - 0 judged
     - 
   * - `route-10 <route-10.rst>`_
     - timing ECO, GDS: the RTL of 30feda7 (overlapped-reset flop) with the
       flow of d9ca234 (five rounds, 12 ps setup margin), clean clone
     - 3.6
     - 0
     - 9.6
     - 0 after the router's rounds (196 before them, place-6)
     - 0
     - 39,476
   * - `rec-10 <route-10.rst>`_
     - figure checks on route-10 with --record: 10 of 10 pass, record file
       renewed
     - 9.0
     - 0
     - 9.7
     - 
     - 
     - 
   * - `signoff-6 <signoff-6.rst>`_
     - whole sign-off with the release bars on route-10: SIGNOFF PASS, 30
       checks, every own check passing
     - 9.0
     - 0
     - 9.7
     - 
     - 0 judged
     - 
   * - `release-1.0 <release-1.0.rst>`_
     - release 1.0 from route-10's layout at 964ce21, signed off
     - 9.0
     - 0
     - 9.7
     - 
     - 0 judged
     - 
   * - `place-5 <place-5.rst>`_
     - route-10 rebuilt on a new machine (same figures); the global router's layer derating judged at placement and global routing, not taken into the flow
     - 3.6
     - 0
     - 9.6
     - 0 after the router's rounds (place-6)
     - 0
     - 
   * - `power-1 <power-1.rst>`_
     - sign-off's power check on route-10: 123.08 mW broken down by class, SRAM use and clock gating by unit
     - 
     - 
     - 
     - 
     - 
     - 
   * - `corr-1 <corr-1.rst>`_
     - sign-off's timing on route-10 against the timing ECO's extraction; the ECO's setup margin set from it
     - 9.0
     - 0
     - 9.7
     - 
     - 
     - 
   * - `route-11 <route-12.rst>`_
     - timing ECO, scratch folder: the RTL with SRAM clock gates (7fc5070), layer derating of place-6, no spare cells; 75.22 mW
     - 12.2
     - 0
     - 10.3
     - 0
     - 0
     - 
   * - `place-6 <place-6.rst>`_
     - placement and global routing trials of the layer derating; route-10's routing had ended without overflow
     - 
     - 
     - 
     - 0 with the flow's setting
     - 
     - 
   * - `route-12 <route-12.rst>`_
     - timing ECO, GDS, views: commit b64abfc (SRAM clock gates, layer derating, spare cells), clean clone
     - 9.7
     - 0
     - 9.9
     - 0
     - 0
     - 21,556 of standard cells
   * - `rec-12 <route-12.rst>`_
     - figure checks on route-12 with --record: 7 of 7 pass, record file renewed; 77.27 mW
     - 1.7
     - 0
     - 10.3
     - 
     - 
     - 
   * - `equiv-1 <equiv-1.rst>`_
     - the project's equivalence step on route-12's last netlist: proved, 4,908 compare points
     - 
     - 
     - 
     - 
     - 
     - 
   * - `signoff-7 <signoff-7.rst>`_
     - whole sign-off with the release bars on route-12: SIGNOFF PASS, 30
       checks, every own check passing, exit status 0
     - 1.7
     - 0
     - 10.3
     - 
     - 0 judged
     - 
   * - `release-1.1 <release-1.1.rst>`_
     - release 1.1 from route-12's layout at bf0a247, signed off
     - 1.7
     - 0
     - 10.3
     - 0
     - 0 judged
     - 21,556 of standard cells
   * - `eco1-1 <eco1-1.rst>`_
     - metal-only change of release 1.2 on route-12 rebuilt at 45cb2fb: 26 spare cells, 66 nets with new wires, no cell moved
     - 1.6
     - 0
     - 9.9
     - not reported
     - 0
     - 21,556 of standard cells, unchanged
   * - `rec-eco1-1 <eco1-1.rst>`_
     - whole sign-off of elr_eco1 with --record on eco1-1: SIGNOFF PASS, 30 checks
     - 1.0
     - 0
     - 10.3
     - 
     - 0 judged
     - 21,336 by Liberty
   * - `signoff-8 <signoff-8.rst>`_
     - make signoff with the release bars in a clone at c12dbb2: elr SIGNOFF PASS, 30 checks; elr_eco1 stopped by the out-of-memory guard; two own checks of release 1.2 open; exit status 1
     - 1.7
     - 0
     - 10.3
     - 
     - 0 judged
     - 
   * - `signoff-8b <signoff-8.rst>`_
     - whole sign-off of elr_eco1 with the release bars, alone in that clone: SIGNOFF PASS, 31 checks
     - 1.0
     - 0
     - 10.3
     - 
     - 0 judged
     - 21,336 by Liberty
   * - `release-1.2 <release-1.2.rst>`_
     - release 1.2, the metal-only change eco1-1 on release 1.1's layout at c12dbb2
     - 1.0
     - 0
     - 10.3
     - not reported
     - 0 judged
     - 21,556 of standard cells, unchanged
   * - `corr-2 <corr-2.rst>`_
     - signoff-8's extraction and timing on route-12 against the flow's extraction fitted by layer and via (rules of d4c2881): extraction alone -6.31 to +1.93 ps on the 100 worst setup endpoints, the fabric port class up to 5.65 ps less at sign-off (aim 2 ps); the ECO's setup margin raised from 9 to 12 ps
     - 1.7
     - 0
     - 10.3
     - 
     - 
     - 
   * - `spares-1 <spares-1.rst>`_
     - global routing from route-12's netlist: spare cells on an 11 x 8 grid put in after the clock trees (fix, committed in 288206c), beside runs without spare cells (c5100ec) and with the groups fixed before placement
     - 12.4
     - 0
     - 10.2
     - 0
     - not routed
     - 21,150 of standard cells without the spare cells
   * - `eco1-2 <eco1-2.rst>`_
     - release 1.2's changed checks on its layout rebuilt at 3c8e3e8 (fingerprint passed first): equivalence step EQUIVALENT, confinement proof PASS and seen to fail; the 0.7 ps setup loss traced to the input budget's reference register; incremental global routing 0 overflow
     - 1.0
     - 0
     - 10.3
     - 0
     - 0 judged
     - 21,556 of standard cells, unchanged
   * - `route-13 <route-13.rst>`_
     - release 1.3's layout at a9e1ce4, 8 threads: seeded first placement, spare groups on lattices after the trees, router M4 at 0.12; no overflow, 0 violations; 3,249 clock buffers; 21,308 um2 without spares
     - 11.1
     - 0
     - 11.1
     - 0
     - 0
     - 21,552 of standard cells (244.5 um2 of spares)
   * - `rec-13 <route-13.rst>`_
     - figure checks on route-13 with --record: 11 of 11 pass, record file renewed; 75.92 mW, IR 7.25 and 8.26 mV
     - 8.1
     - 0
     - 10.9
     - 
     - 
     - 21,332 by Liberty
   * - `signoff-9 <signoff-9.rst>`_
     - make signoff with the release bars in a clean clone at fe945cb: SIGNOFF PASS, 30 checks, record 16 of 16; own clock tree check fails (skew 39.5 ps, three SRAM leads); exit status 1
     - 8.1
     - 0
     - 10.9
     - 0
     - 0 judged
     - 21,332 by Liberty
   * - `release-1.3 <release-1.3.rst>`_
     - release 1.3, full-layer revision route-13 at fe945cb
     - 8.1
     - 0
     - 10.9
     - 0
     - 0 judged
     - 21,552 of standard cells (244.5 um2 of spares)
   * - `clock-2 <clock-2.rst>`_
     - trials on route-13's placement: trunks on M6 and M7, tree on the extraction's estimates (routed spread 43.1 to 33.1 ps, 3,241 to 2,361 clock buffers); the ECO's clock rounds judged after routing, taken back when they lose, hold repaired once (210 hold buffers against 2,391)
     - -0.04
     - -0.04
     - 10.0
     - 0
     - 0
     - not measured
   * - `route-14 <route-14.rst>`_
     - release 1.4's layout at 3207867, placement and trees on 6 threads, the rest on 8: seeded start at 0.20, full global route after repair; no overflow, 0 violations; clk_core skew 27.1 ps; 289 ECO hold buffers; 21,450 um2 without spares
     - 3.3
     - 0
     - 9.9
     - 0
     - 0
     - 21,695 of standard cells (244.5 um2 of spares)
   * - `rec-14 <route-14.rst>`_
     - figure checks on route-14 with --record: 11 of 11 pass, record file renewed; 75.93 mW, IR 7.59 and 8.28 mV
     - 2.0
     - 0
     - 9.9
     - 
     - 
     - 21,475 by Liberty
   * - `signoff-10 <signoff-10.rst>`_
     - make signoff with the release bars in a clean clone at 2de64a2: SIGNOFF PASS, 30 checks, record 16 of 16; every own check passes (clock tree 27.1 ps, SRAM clocks 53.2 to 68.5 ps ahead); exit status 0
     - 2.0
     - 0
     - 9.9
     - 0
     - 0 judged
     - 21,475 by Liberty
   * - `release-1.4 <release-1.4.rst>`_
     - release 1.4, the mended RTL laid out as route-14 at 2de64a2
     - 2.0
     - 0
     - 9.9
     - 0
     - 0 judged
     - 21,695 of standard cells (244.5 um2 of spares)
