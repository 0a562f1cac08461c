Routing with the flow's share of signoff-1 mended
=================================================

The make targets ran from synthesis to the GDS, then the timing ECO stage,
in a clean copy of commit a0398cf with the changes below applied. The run
decided four changes to the clock tree, global routing and floorplan
stages and the ECO stage that follows finishing. It ends with setup met by
6.6 ps and hold by 10.5 ps after extraction, no overflow, and no DRC marker
or wiring fault.

Changes
-------

The first attempt on this RTL (the flow of route-1 with the shift mode and
port buffers already in) missed setup by 12.4 ps after extraction, and the
AR clock gate's gating check led with 22.5 ps after the tree. The gate had
moved to ``m_axi_arready``, but its 48 registers lay over 110 um, so the
tree under it took three levels and clocked it 134 ps before the registers'
mean. The gate's registers now move to the gate before the tree is built,
which leaves one level under it.

.. code-block:: text

   cts: u_fabric_port.u_ar_gate.u_icg and its 48 registers moved to the m_axi_arready pin

Repair now times the ``shift`` mode beside ``func`` in every stage from the
clock trees on, so that ``scan_en`` gets hold repair and its tree gets slew
repair. Before detailed routing, each port that switches and reaches logic
without a buffer of its own gets one back (here ``s_axil_wstrb[1]`` and
``scan_en``, the two that signoff-1 named). The power grid reaches M8
through M7 straps of 0.544 um under the M9 straps, with V6 cut at a 0.078 um
pitch, in place of via stacks from M6 to M9 whose M7 pads and V6 arrays broke
M7.W.2 and V6.S.1-2-3. ``clk_ctrl`` came out 101 ps ahead of ``clk_core``
and took six root buffers, so the balancing loop now allows twelve.

The ECO stage reads the routed database with its own extraction, repairs
setup and then hold at both corners and in both modes, routes the touched
nets again, fills and checks. Here it raised hold from 1.9 to 10.5 ps with
2,796 buffers, and setup stayed at 6.6 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Position loop (ps)
     - Fabric port (ps)
     - Run time (min)
   * - placement
     - 6.5
     - 0
     - not judged
     - 13.3
     - 14.3
     - 4.5 with synthesis
   * - clock trees
     - 0.5
     - 0
     - 5.9
     - 32.8
     - 5.2
     - 7.1
   * - global routing, before repair
     - -48.7
     - 
     - -6.8
     - 
     - 
     - 
   * - global routing
     - 5.7
     - 0
     - 5.7
     - 12.7
     - 5.7
     - 3.3
   * - detailed routing and finishing, extracted
     - 6.6
     - 0
     - 1.9
     - 15.0
     - 8.0
     - 1.6 and 1.5
   * - timing ECO, extracted
     - 6.6
     - 0
     - 10.5
     - 14.7
     - 6.6
     - 2.0

Writing each GDS took 2.5 minutes. Utilization after the ECO is 71.2%.

.. list-table:: The AR clock gate's registers, before and after
   :header-rows: 1

   * - Stage
     - WNS before (ps)
     - WNS after (ps)
     - TNS before (ps)
     - TNS after (ps)
   * - clock trees
     - -22.5
     - 0.5
     - -26.1
     - 0
   * - global routing
     - -26.3
     - 5.7
     - -278.9
     - 0
   * - finishing, extracted
     - -12.4
     - 6.6
     - -129.0
     - 0
   * - timing ECO, extracted
     - -10.3
     - 6.6
     - -20.8
     - 0

Sign-off of slack and electrical
--------------------------------

``signoff run --only slack,electrical`` on the ECO's layout took 27 minutes
and passed both groups, every mode and corner. Against signoff-1 the setup
miss at the fabric read pins, the shift-mode hold misses on ``scan_en``, the
slew of its tree and the two unbuffered ports are gone.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1627 s
   PASS  slack        36 of 36 items passed, 1633 s
   figures: period_ns=0.709 setup_slack_ns=0.006286 hold_slack_ns=0.010417

Not judged here: DRC and LVS of the new grid, power and drop, and the own
clock-tree check, which wait for a whole sign-off run. The RTL of a0398cf
still holds the base fetch loop that commit 1dba59f removed, so this layout
is not the one to sign off.
