Power breakdown of route-10 on the workload
===========================================

Route-10 draws 123.08 mW at TT on the workload. The figure and the
breakdown come from one run of the sign-off's power check on route-10's
layout, rebuilt from commit d56b7d6 (``signoff run signoff/elr.toml --only
power``, 756 s), and from ``scripts/power_breakdown.py``, which reads that
run's instance table and pin activity together with the layout's netlist
(``eco.v``) and the macros' added power of the limits file. The workload is
31,849 clk_core cycles of the bench's workload run.

.. code-block:: text

   PASS  power        4 of 4 items passed, 756 s
   figures: power_mw=123.08

By class
--------

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
   * - SRAM macros, from Liberty
     - 15
     - 56.87
     - 0.09
     - 1.93
     - 58.90
   * - SRAM macros, added per instance by the limits
     - 15
     - 26.00
     -
     -
     - 26.00
   * - registers (clock pins and outputs)
     - 25,723
     - 15.39
     - 1.34
     - 0.08
     - 16.81
   * - clock tree buffers and inverters
     - 3,023
     - 4.01
     - 6.57
     - 0.09
     - 10.67
   * - other logic
     - 574,633
     - 3.69
     - 6.25
     - 0.33
     - 10.27
   * - clock gates
     - 926
     - 0.40
     - 0.03
     - 0.00
     - 0.43
   * - total
     -
     -
     -
     - 2.44
     - 123.08

The cell count of other logic includes the fillers and tap cells, which
draw nothing.

SRAMs
-----

Every macro's clock pin runs at every clk_core edge. The kit's views charge
1.345 pJ for each rising and each falling edge of it, whatever ``ce_in`` is,
so each macro draws 3.79 mW from its clock pin alone, 56.9 mW for the 15.
Accesses (cycles with ``ce_in`` high) and clock cycles are per 1,000
clk_core cycles of the workload; power includes the added figure of the
limits (2.0 mW for a 256x128, 1.0 mW for the others).

.. list-table::
   :header-rows: 1

   * - Macro
     - Accesses
     - Writes
     - Clock runs
     - Power (mW)
   * - ``u_tp_path.u_cache.u_tags``
     - 669.6
     - 244.3
     - 1000
     - 5.96
   * - ``u_resid_buf``
     - 281.1
     - 140.6
     - 1000
     - 4.94
   * - ``u_bipred_park.halves[0]``
     - 261.2
     - 130.6
     - 1000
     - 4.92
   * - ``u_tp_path.u_cache.g_data[0]`` to ``[3]``
     - 153.7 to 167.0
     - 56.1 to 62.5
     - 1000
     - 5.93 each
   * - ``u_bipred_park.halves[1]``
     - 142.7
     - 71.3
     - 1000
     - 4.92
   * - ``u_il_path.u_cache.g_memory[0]`` to ``[5]``
     - 31.2 to 37.3
     - 22.0 to 28.5
     - 1000
     - 5.92 each
   * - ``u_desc_queue``
     - 6.7
     - 3.4
     - 1000
     - 4.92

Over all 15 macros the clock runs 15,000 times per 1,000 cycles for about
2,200 accesses. Gating each macro's clock with its access enable leaves
the accesses' edges, so it can save up to 3.79 mW x (15 - 2.2), about
48 mW, less what the gates draw.

Registers and clock gating
--------------------------

81.3% of the 25,723 registers sit behind a clock gate. The units with the
most registers that see every clock edge and rarely change are listed
below ("still": output changes at fewer than 1% of its clock edges).

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Gated
     - Clock edges per cycle
     - Still
   * - ``u_il_path.u_fetch``
     - 1,324
     - 10.3%
     - 0.913
     - 1,165
   * - ``u_tp_path.u_cache``
     - 2,289
     - 44.4%
     - 0.574
     - 908
   * - ``u_il_path`` (its own registers)
     - 671
     - 0%
     - 1.000
     - 648
   * - ``u_tp_path.u_walk``
     - 503
     - 0%
     - 1.000
     - 471
   * - ``u_fabric_port``
     - 673
     - 53.6%
     - 0.625
     - 269
   * - ``u_il_path.u_pos_gen``
     - 183
     - 0%
     - 1.000
     - 157

The registers draw 15.4 mW internal power for about 7,600 register clock
edges per cycle, so about 2.0 uW for a register clocked at every edge. The
roughly 2,600 still registers clocked at every edge in these units account
for about 5 mW, and part of the clock tree that feeds them.

Reads and the tree
------------------

Each macro's enable is already its own bank's or way's access: the base
tile cache enables one of its six banks, the reference cache one of four
data ways, and the bipred park one half. No macro is read in a cycle whose
data is dropped by construction. The clock tree's 10.7 mW is mostly the
switching of its nets into the register clock pins; each SRAM's own clock
buffer (a BUFx4 per macro) drives a macro pin that needs a clock only in
the cycles of its accesses.

Plan
----

The macros' clock pins are the largest waste by far: 56.9 mW for about
2,200 accesses in 15,000 clock cycles. Each macro's wrapper gets a clock
gate enabled by its access, which replaces the macro's clock buffer as the
tap on the tree. The still registers in the ungated units are the next
waste, of about 5 mW.

The added 26.0 mW of the limits and the Liberty leakage (1.93 mW of the
macros, 2.44 mW in all) do not depend on the design's activity.
