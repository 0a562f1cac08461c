Route-11 and route-12: SRAM clock gates, layer derating and spare cells
=======================================================================

Route-11 took the RTL with a clock gate in each SRAM wrapper (commit
7fc5070) through the whole flow with the layer derating of place-6 (setting
d), in a scratch folder on 8 threads, without spare cells. Its timing ECO
was then run again on its routed database with the register clock gate
moves and the 9 ps setup margin (route-11b). Route-12 is the flow of commit
b64abfc, with the spare cells, built from a clean clone on 8 threads; it is
the layout of release 1.1.

Power
-----

The sign-off's power check on route-11 read 75.22 mW on the workload
against route-10's 123.08 mW (``scripts/power_breakdown.py`` on each run).
Each macro's clock now runs exactly in the cycles of its accesses, so the
SRAMs' Liberty share fell from 58.90 mW to 10.44 mW. The other classes
moved by the placement's draw.

.. list-table::
   :header-rows: 1

   * - Class (mW)
     - route-10
     - route-11
   * - SRAM macros, Liberty
     - 58.90
     - 10.44
   * - SRAM macros, added by the limits
     - 26.00
     - 26.00
   * - registers
     - 16.81
     - 16.70
   * - clock tree buffers and inverters
     - 10.67
     - 10.83
   * - other logic
     - 10.27
     - 10.73
   * - clock gates
     - 0.43
     - 0.52
   * - total
     - 123.08
     - 75.22

Clock trees
-----------

The gate that synthesis gives the SRAM wrapper (ICGx2) took 85 ps to drive
the macro's 25 fF clock pin, so the SRAM clocks of the first trial came 30
to 50 ps late against their 60 ps lead, with the earliest taps in reach.
The flow now gives each SRAM's gate an ICGx8DC, which drives the pin in
about 27 ps, and the gate takes the place of the SRAM's clock buffer; the
trials of taps then brought every SRAM within 14 ps of its aim at the
clock-tree stage.

Route-11's timing ECO ended with ``clk_core`` skew 36.2 ps by the clock tree
check, against 30. The late flops were the 22 registers behind one strip
window gate (``g_slot[6].g_unit[1]``), whose leaf is late: a larger gate
loads that leaf more, and ICGx4, ICGx5 and ICGx8DC read 320.4, 322.3 and
318.3 ps against 319.5 ps for the ICGx3. The ECO now moves a register clock
gate whose flops sizing leaves more than 6 ps outside the window on average
to a tap that arrives earlier by their miss, as it does for the SRAM gates.
A first version without that threshold moved gates for misses of about 1 ps,
and their new wires put 20,374 ps outside the window after routing; it was
stopped. With the threshold, route-11b moved that one gate and ended with
skew 29.7 ps. Route-12 took seven rounds and needed no gate move.

.. code-block:: text

   route-12, eco.log
   eco: clk_core flops 294.4 to 331.9 ps, 1612 ps in sum outside 296.8 to 322.8
   eco: 105 clock cells resized, clk_core flops 296.9 to 323.0 ps, 2 ps in sum outside the window
   eco: u_il_path.u_cache.g_memory\[5\].u_sram.u_mem clock 9.7 ps late, its clock gate moved to clknet_7_31_0_clk_core
   eco: 0 clock cells resized, clk_core flops 296.7 to 323.4 ps, 57 ps in sum outside the window
   router drc markers: 0
   worst slack max 9.70
   position loop worst setup slack: 31.3 ps
   fabric port worst setup slack: 9.7 ps
   worst slack min 9.89

   route-12, clock tree check
   clk_core: 20947 flops on 2058 nets (at most 48 a net), insertion 294.7 ps mean, 282.5 to 307.9, skew 25.4 ps
   clk_ctrl: 4776 flops on 673 nets (at most 10 a net), insertion 300.7 ps mean, 295.4 to 307.5, skew 12.2 ps
   PASS clock_tree: eco.def, clk_core insertion 294.7 ps, clk_ctrl insertion 300.7 ps, SRAM clocks 54.2 to 68.1 ps ahead, parasitics from eco.spef

Stages
------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-10
     - route-11 / 11b
     - route-12
   * - estimate after placement
     - 9.4%
     - 5.6%
     - 9.5%
   * - setup after placement, ideal clocks (design, position loop)
     - -11.7, -8.5 ps
     - -7.7 ps
     - +10.2, +13.1 ps
   * - global routing: overflow after its rounds, share above 100%
     - 0, 3.0%
     - 0, 2.0%
     - 0, 2.2%
   * - detailed routing violations
     - 0
     - 0
     - 0
   * - after the timing ECO: setup, hold (flow's extraction)
     - +3.6, +9.6 ps
     - +12.2, +10.3 / +9.0, +10.2 ps
     - +9.7, +9.9 ps
   * - position loop, fabric port
     - +16.1, +14.3 ps
     -
     - +31.3, +9.7 ps
   * - ``clk_core`` skew, SRAM leads (clock tree check)
     - 26.5 ps, 58.4 to 69.1 ps
     - 36.2 / 29.7 ps, 55.3 to 69.2 ps
     - 25.4 ps, 54.2 to 68.1 ps
   * - cells and standard-cell area after the ECO (``make growth``)
     - 137,616, 21,066 um2
     -
     - 141,706, 21,556 um2 (246.8 um2 of spares)

Area
----

Without its spare cells route-12 has 21,309 um2 of standard cells, 243 um2
(1.2%) over route-10's 21,066 um2, so the area target of this job is not
met. The clock-tree stage added 3,837 clock buffers (529.2 um2) against
route-10's 3,023 (398.0 um2), on 2,058 leaf nets against 1,606 in
route-11, and 235.2 um2 of hold buffers against 133.3 um2; the other stages
are within a few tens of um2 of route-10's. Route-11 had 3,088 tree cells,
and the only difference before the clock trees between route-11 and
route-12 is the spare cells, so the tree grew with them. How the spare
groups lead the tree builder to smaller clusters was not traced, and no
attempt to bring the tree back was made in this job.
