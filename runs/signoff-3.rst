Third whole sign-off run
========================

The sign-off command ran whole on commit 5cefd44 and route-5's routed
database and GDS, in 101 minutes on 6 cores beside a continuous-integration
run. The verdict is SIGNOFF PASS: 28 checks passed, and lock, frozen,
antenna, rebuilt, levels and faults had nothing to judge. The lock check
found no specification folder beside the run's checkout; the
continuous-integration run of the same commit compared the lock and passed
it.

Against signoff-2 on the same layout, the netlist simulations now pass from
three random starts and an all-ones start on both netlists, because the
bench's fabric no longer takes a read during the power-on reset. The seven
checks that failed on stale open items pass, and the record check finds every
figure within 2% of ``runs/signoff.csv``.

The project's own checks are not all met, so the design is not signed off:
the clock tree check fails on one SRAM clock (checks-2), and the testbench's
one-cycle core reset fails on this RTL and stays out of the runs (testbench
page, section Misses).

.. list-table::
   :header-rows: 1

   * - Check
     - Figures
   * - slack
     - setup +4.3 ps at SS (``m_axi_rdata[124]``), +74.1 at TT, +103.3 at FF;
       hold +7.4 ps at FF, +15.9 at TT, +19.5 at SS; shift mode setup +3.6 ns
   * - ir
     - 1.68% on VDD, 1.85% on VSS (at most 3%), static, fed at the 13 M9 pin
       shapes of each supply
   * - power
     - 127.3 mW at TT on the workload: 84.9 mW in the SRAMs' stated power,
       13.3 mW in the clock, 2.5 mW of leakage
   * - drc
     - no judged marker; 87,239 markers in 14 rules that stock blocks break
       too; 122 of 609 windows
   * - gatesim
     - 20 of 20 items, every run from seed 1 to 3 and all ones
   * - bench, coverage, mutants
     - 10 of 10 runs; 99.5% of lines, 99.0% of branches; 27 of 30 and 17 of 20
       mutants caught
   * - size, goals
     - 109,345 synthesized cells; 537 samples per 1,000 cycles, 23 cycles to
       an inter-layer start

.. code-block:: text

   PASS  gatesim      20 of 20 items passed, 3040 s
   PASS  ir           2 of 2 items passed, 4570 s
   PASS  drc          3 of 3 items passed, 5848 s
   PASS  mutants      2 of 2 items passed, 6033 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS elr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
