Second whole sign-off run
=========================

The sign-off command ran whole, with ``--record``, on commit b87564b and the
routed database and GDS of run route-5, in 84 minutes on 8 cores, at about
29 GB (the command and its four largest tools, read by ps). The verdict is
FAIL, and the design is not signed off.

Every check that judges the design passed except the netlist simulations.
Seven checks failed only because rows of the list of open items had nothing
left under them: the grid's DRC rules, IR drop, power, the RTL comparison, the
structure rules, the goals and the record. The rows were removed with this
record. The netlist simulations failed from random
and all-ones starts because the testbench's fabric took a read that the
netlist presented in the first two cycles, before its synchronous reset was
taken. The fabric now holds ``m_axi_arready`` low until the power-on reset has
been released (commit 6d2c48e), as a fabric that shares that reset would. No
whole run has been made since.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures and notes
   * - slack
     - pass, 36 of 36
     - setup +4.3 ps at SS (``m_axi_rdata[124]``), hold +7.4 ps at FF, +19.5
       at SS; shift mode setup +3.6 ns
   * - electrical, clocks, sdc, constrained, exceptions, corners,
       parasitics, macros
     - pass
     - 
   * - drc
     - pass but for stale rows
     - 0 judged markers, 87,239 markers in 14 rules that stock blocks break
       too; 122 of 609 windows; GDS wires and cells match the database
   * - lvs, routing, grid, placement, crossings, equiv, size
     - pass
     - 109,345 synthesized cells (at most 240,000)
   * - ir
     - pass but for a stale row
     - 1.68% on VDD, 1.85% on VSS (at most 3%)
   * - power
     - pass but for a stale row
     - 127.3 mW at TT on the workload, 84.9 mW of it in the SRAMs' stated
       power
   * - rtl, structure
     - pass but for stale rows
     - 1,638 of 79,169 compare points rest on 20,000 random cycles
   * - bench, coverage, mutants
     - pass
     - 10 of 10 runs; 99.5% of lines, 99.0% of branches; 26 of 30 and 15 of
       20 mutants caught (bench of b87564b)
   * - gatesim
     - open, 4 of 20
     - every run of both netlists fails at 1 ns or 2 ns on a read outside
       every plane, taken by the bench's fabric during the power-on reset
   * - goals, record
     - pass but for stale rows
     - 537 samples per 1,000 cycles, 23 cycles to an inter-layer start;
       14 figures written to ``runs/signoff.csv``, which the command's
       ``--record`` generated and which is committed as it wrote it

.. code-block:: text

   OPEN  gatesim      4 of 20 items passed, 1662 s
           fail synth/case=workload,stall=0,figures: fails from seed1, seed2, seed3: BENCH FAIL: 4 errors, after: ERROR: fabric at 1000 ps: read 9818a330 to 9818a33f lies outside every plane
   FAIL  ir           2 of 3 items passed, 2670 s
           fail pending/*: nothing fails under the pending row elr:ir: remove the row
   figures: bench_bipred_samples_per_kcycle=537 bench_il_start_cycles=23 synth_cells=1.0934e+05 die_area_um2=60667 core_area_um2=57562 cell_area_um2=22140 wire_length_um=1.8101e+06 power_mw=127.33 period_ns=0.709 setup_slack_ns=0.00426 hold_slack_ns=0.007385 timed_endpoints=1.3456e+05 exceptions=1 excepted_endpoints=0
   SIGNOFF FAIL elr (not signed off): 20 passed; failed: rtl, structure, power, ir, drc, goals, record; open: gatesim; not applicable: lock, frozen, antenna, rebuilt, levels, faults
