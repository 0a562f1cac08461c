Eco1-1: invalidate-all as a metal-only change on route-12
=========================================================

Release 1.2 adds bit 4 of ``INVALIDATE`` to release 1.1's layout (route-12)
by connecting spare cells and routing metal, without moving a cell. This
record covers the patch, its trial and its layout. The stage is ``make eco1``
(``flow/eco1.tcl`` with the patch that ``scripts/eco1_patch.py`` derives), run
on 8 threads in a scratch build whose base was rebuilt from commit 45cb2fb.

Base
----

The rebuild of release 1.1 at 45cb2fb took 27 minutes on 8 threads, and its
DEF, netlist and parasitics of the timing ECO are byte for byte those of
route-12 as signoff-7 judged it (sha256 a0db7dea, 3a00734b and 1435e73c;
the GDS differs only in its time stamps). The fingerprint check then passed
on the rebuild: 265 lines equal to the committed fingerprint, in 35 s.

Insertion points
----------------

``scripts/eco1_patch.py`` finds each point by structure in release 1.1's
layout netlist and confirms it by evaluating the cone of the net it picks.

.. list-table::
   :header-rows: 1
   :widths: 30 28 42

   * - Point
     - Net in route-12
     - Found as
   * - way-match of ways 0 to 3
     - ``_06218_``, ``_06416_``, ``_05904_``, ``_06442_``
     - the gate on each way's valid bit whose cone is that way's slot field
       and the invalidated slot; evaluated as valid and equal
   * - cleared valid bits
     - outputs of the inverters on the way-match nets
     - the way-match nets' other reader
   * - clearing decision
     - ``_06622_`` (OR4)
     - the one gate that reads the four way-match nets
   * - drain state term
     - ``_05709_`` into ``_11620_/B``
     - the input of the drain exit's AND tree whose cone holds the pass
       state and no slot compare
   * - miss entries' free decodes
     - 16 nets (``_6592_`` and others)
     - cone of one entry's two state bits, evaluated as both 0
   * - slot register load
     - ``_01415_``, ``net13613``, ``net13621``
     - reset, load and hold terms of ``inval_slot[3]``'s next-state AO33
   * - write data bit 4
     - ``net22586``
     - the buffered copy of ``s_axil_wdata[4]``
   * - scan
     - between ``inval_slot[1]`` and the next flop of its chain
     - the chained pair on one ``clk_ctrl`` leaf nearest the spare flop

The first patch took the net whose cone is every entry's state bits as
"entries in use". Evaluating its cone showed that it is "some entry free",
and no net of the netlist holds "some entry in use", so the patch builds it
from the 16 free decodes (eight NAND2, four NOR2, two NAND2 and an OAI22 with
the flag). The cone evaluation is now part of the script, and it fails on a
point whose function is not the one named.

Patch
-----

26 spare cells: the flag register (SDFHx1), its inverter and buffer, two
AO22 for its next state, four NOR2 for the cleared valid bits, an AO22 for
the clearing decision, 15 gates for "some entry in use" with the flag, and
an AO22 on the drain state term. Eight loads of release 1.1 move to the new
nets. Whole cones were not copied: the tag compare stays release 1.1's.
Each gate stands on the nearest free spare of its kind, from 0.2 to 40.3 um
from the logic it joins (integration notes, section Spare cells).

Trial and timing
----------------

``make eco1-trial`` connects the patch and times it on wires estimated from
the placement, before anything is routed; release 1.1 is timed on the same
estimates for comparison. The first patch put its drain gate on the exit of
the AND tree, whose inputs carry the slot compare across from the control
registers. The trial read -80.5 ps at ``inval_state[1]`` against +35.4 ps
for release 1.1 on the estimates, and the routed layout -32.2 ps. The
all-pass term now joins the tree's drain state input, which had 162 ps of
slack. Setup slack at SS in the functional mode:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - 1.1, extracted
     - 1.1, estimated
     - patch, estimated
     - 1.2, extracted
   * - ``inval_state[0]``
     - 69.1
     - 38.9
     - 29.5
     - 61.6
   * - ``inval_state[1]``
     - 65.8
     - 35.4
     - 26.0
     - 58.3
   * - ``tag_ce``
     - 82.7
     - 34.3
     - -12.5
     - 34.3
   * - ``tag_we``
     - 127.5
     - 78.4
     - 31.6
     - 79.2
   * - ``tag_wdata[84]``
     - 77.2
     - 75.7
     - 10.6
     - 58.5
   * - flag register ``D``
     - 
     - 
     - 156.4
     - 181.3

The estimates read ``tag_ce`` 48 ps worse than its extracted wires, so the
trial's -12.5 ps was taken as met with margin, and the layout read +34.3 ps.
The flag's crossing from ``clk_ctrl`` to the cache, about 130 um, has 195 ps
of slack; its worst hold is 12.5 ps, from ``s_axil_wdata[4]`` into the flag
register.

Layout
------

The stage connects 88 spare pins and 8 loads and touches 64 nets. Routing
leaves 66 nets with new wires: the 26 new nets, 33 of release 1.1's that the
patch names, the tie nets of the five groups used and two neighbours
(``net25119``, ``u_combiner._1550_``). They differ on M1 to M7 and on the via
layers V1 to V6; the supply nets are unchanged. The router ended with 0
violations, check_antennas found none, and the wiring check found no fault.
The stage took about a minute.

Masks
-----

``make eco1-masks`` compares release 1.1's GDS with release 1.2's layer by
layer, by XOR of the flattened layout in the layout tool (run in signoff-8,
160 s). The 17 layers below the first metal (wells, fins, gates, gate cuts,
active, selects, local interconnect, V0, threshold and boundary layers) are
identical, and so are V7, M8, V8, M9 and every pin and label layer. 13 layers
change:

.. code-block:: text

   layer    name               kind       before      after      xor      xor um2  result
   19/0     M1 drawing         metal     3024456    3024472        0       0.0000  differs
   20/0     M2 drawing         metal     1931057    1931188      350       2.2319  differs
   21/0     V1 drawing         metal     4461128    4461144      280       0.0907  differs
   25/0     V2 drawing         metal      687358     687440      514       0.1665  differs
   30/0     M3 drawing         metal     1468360    1468665      338       3.4683  differs
   35/0     V3 drawing         metal      309447     309560      273       0.1179  differs
   40/0     M4 drawing         metal      710687     711043      203       6.5517  differs
   45/0     V4 drawing         metal      205842     205948      182       0.1048  differs
   50/0     M5 drawing         metal      433392     433771      141       6.8914  differs
   55/0     V5 drawing         metal       78266      78350      112       0.0860  differs
   60/0     M6 drawing         metal      187729     188031      127      16.1642  differs
   65/0     V6 drawing         metal       74321      74436      145       0.1485  differs
   70/0     M7 drawing         metal       73318      73492       72      16.2011  differs
   PASS masks: 17 base layers identical; metal layers changed: 19/0 20/0 21/0 25/0 30/0 35/0 40/0 45/0 50/0 55/0 60/0 65/0 70/0

M1 holds 16 shapes more with no XOR area, so its merged metal is unchanged
and only the division into shapes differs; its mask need not change.

Sign-off
--------

rec-eco1-1 ran the whole sign-off of configuration ``elr_eco1`` with
``--record`` on this layout: SIGNOFF PASS, 30 checks, in 53 minutes at -j6.

.. code-block:: text

   PASS  frozen       8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        36 of 36 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS elr_eco1: 30 passed; not applicable: antenna, levels, faults, record

The frozen check read 0 changes in the base layers, pins, pin order, outline
and V7, M8, V8 and M9, and the goals cells_added, cells_removed,
cells_resized and cells_moved are 0, with nets_rerouted 66. Setup at SS is
+1.0 ps on ``m_axi_rdata[111]``, 0.7 ps less than release 1.1's +1.7 ps on
the same path; none of the 66 nets lies on it, and the cause was not traced.
Hold is +10.3 ps at FF, power 77.27 mW, IR drop 1.13%.

The project's equivalence step did not decide on this layout: from any
power-up state, and with the synthesis record of either release, the checker
found no relation between the registers and ended inconclusive (tools/logs
has its verdict lines). The sign-off's equiv check proved the same netlist
equal to the resynthesized patched RTL.
