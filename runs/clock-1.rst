Clock skew after routing
========================

route-7 ends with 37.4 ps of clk_core skew over the flops (301.7 to 339.0
ps at SS), against the plan's limit of 30 ps. The tree builder gives 19 ps,
and routing adds the rest. The late end is held by the strip window. Its 63
clock gates hang on weak leaves of the ungated tree (BUFx2 to BUFx6f, gate
clock pins at 209 to 248 ps), and each gate's 40 registers are spread over
about 80 x 90 um of the congested south-west, so their branches arrive 8 to
14 ps after the flops' mean. The early end is held by gated branches of the
combiner, the base fetch and the upsampling lanes (301.7 to 306 ps). The
4,599 flops of the ungated tree span 304.8 to 326.8 ps.

Every trial below ran the timing ECO alone on route-7's routed and extracted
database (``make eco`` with the earlier stages held), and was measured with
the clock tree check's own arrival query on the ECO's extraction. The two
earlier attempts (the router's clock repair on the routed tree, and a 12 ps
tree limit) are in the run record route-7.

Gate re-tapping
---------------

The first idea moved each clock gate whose registers lay outside a 24 ps
window round the mean onto the tree net whose arrival would centre them. It
made the skew worse in every form. Each moved gate adds a branch of wire to
its new net, so the other gates and flops on that net arrive later. Up to
fourteen gates landed on one BUFx6f leaf (58.8 ps). Choosing taps by the
arrival of their nearest existing sink, one gate a net, still slowed the
gates that shared a BUFx2 or BUFx3 with a moved one by up to 11 ps (64.9
ps). Limiting taps to nets that drive no flop, and moving a gate only where
that gained 3 ps, left 49.5 ps. A moved pin also drops the net's extracted
parasitics, so no step could be timed before routing.

Clock path sizing
-----------------

Sizing keeps every net and its extracted wires, so each step can be timed
exactly. The ECO now resizes buffers and clock gates on the clock paths of
the flops that lie outside a window round the mean (26 ps wide in derated
late arrivals, about 25 ps in the check's measure). A late flop's path is
sized up one or two steps or moved to the faster threshold voltage, and an
early flop's path is slowed in the same way, leaf first. A step stays only
where it brings the flops nearer the window in sum. A resized cell's pins
change shape, so its nets are routed again, and that routing moves the
arrivals it was sized for. The ECO therefore repeats repair, sizing and
routing for up to three rounds, timing each round on a new extraction.

.. list-table::
   :header-rows: 1

   * - ECO
     - Cells sized
     - clk_core flops (ps)
     - Skew (ps)
   * - route-7 (no sizing)
     - 0
     - 301.7 to 339.0
     - 37.4
   * - one round, the latest or earliest flop's path only
     - 17
     - 306.9 to 338.8
     - 31.8
   * - one round, flops outside the window in sum
     - 123
     - 306.1 to 337.9
     - 31.8
   * - three rounds (commit 0bb782f)
     - 123, 56, 19
     - 306.2 to 332.5
     - 26.4

.. code-block:: text

   eco.log, three rounds (derated late arrivals at SS)
   eco: clk_core flops 316.7 to 355.9 ps, 1372 ps in sum outside 320.4 to 346.4
   eco: 123 clock cells resized, clk_core flops 321.4 to 346.5 ps, 0 ps in sum outside the window
   eco: clk_core flops 321.4 to 354.8 ps, 506 ps in sum outside 320.4 to 346.4
   eco: 56 clock cells resized, clk_core flops 321.4 to 346.5 ps, 0 ps in sum outside the window
   eco: clk_core flops 321.4 to 349.2 ps, 122 ps in sum outside 320.3 to 346.3
   eco: 19 clock cells resized, clk_core flops 321.4 to 347.0 ps, 10 ps in sum outside the window
   eco: u_il_path.u_cache.g_memory\[3\].u_sram.u_mem clock 8.6 ps late, its buffer moved to clknet_4_3__f_clk_core
   router drc markers: 0
   clock tree check
   clk_core: 20946 flops on 1751 nets (at most 56 a net), insertion 317.4 ps mean, 306.2 to 332.5, skew 26.4 ps
   clk_ctrl: 4776 flops on 664 nets (at most 14 a net), insertion 336.4 ps mean, 322.4 to 350.0, skew 27.7 ps
   PASS clock_tree: eco.def, clk_core insertion 317.4 ps, clk_ctrl insertion 336.4 ps, SRAM clocks 56.5 to 68.4 ps ahead, parasitics from eco.spef

Results of the three-round ECO against route-7's own:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-7
     - three rounds
   * - clk_core skew (ps)
     - 37.4
     - 26.4
   * - SRAM clocks ahead of the mean (ps)
     - 56.6 to 68.5
     - 56.5 to 68.4
   * - setup / hold after the ECO (ps)
     - +12.3 / +10.4
     - +12.3 / +10.4
   * - position loop, fabric port (ps)
     - +13.9, +12.3
     - +14.3, +12.3
   * - cells, standard-cell area
     - 138,462, 21,212 um2
     - 138,490, 21,221 um2
   * - ECO run time on 8 threads
     - about 2 minutes
     - 8.9 minutes

The first round leaves the late end 8 ps above what it sized for, and the
third still 1 ps. A fourth round was not tried. The result rests on the
router giving the same wires again, which it does at a fixed thread count.
The clock tree builder itself is unchanged, so its gated branches stay
coarsely balanced before routing. The continuous integration run takes about
seven minutes longer for the three rounds.
