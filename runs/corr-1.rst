Extraction of the timing ECO against the sign-off's
===================================================

The timing ECO repairs setup on parasitics from its own extraction
(``eco.spef``), while the sign-off command extracts the layout again from its
DEF with OpenROAD and the same ``rcx_patterns.rules``. This run compares the
two on one layout at one corner. The layout is route-10, rebuilt in a scratch
folder: the ECO ended at the same +3.56 ps setup and +9.64 ps hold, and the
sign-off's slack check read the same +9.0 ps setup at SS and +9.7 ps hold at
FF as signoff-6.

The flow's own timer, set up as in ``flow/eco.tcl`` (both corners, the
functional and shift modes, propagated clocks), timed the ECO's database
twice, once on ``eco.spef`` and once on the sign-off's ``SS.spef``, and wrote
the slack of every endpoint, the clock arrival at every register and the kind
of every net (``scripts/correlation_timing.tcl``). The first difference is
the extraction alone. The sign-off's own table of endpoint slacks, set against
the second run, is the difference of the two timers. ``scripts/slack_compare.py``
and ``scripts/spef_compare.py`` made the figures below.

.. code-block:: text

   signoff run signoff/elr.toml --only slack -j 4 --out OUT/so
   CORRELATION_LAYOUT=build/elr/eco.odb CORRELATION_SPEF=build/elr/eco.spef CORRELATION_OUT=OUT/flow_eco \
     make -s --eval 'x: ; $(PNR_RUN) -log OUT/flow_eco.log scripts/correlation_timing.tcl' x THREADS=4
   (again with CORRELATION_SPEF=OUT/so/parasitics/SS.spef, CORRELATION_OUT=OUT/flow_so)
   python3 scripts/slack_compare.py OUT/flow_eco OUT/flow_so --labels flow signoff-spef \
     --signoff OUT/so/timing/func/SS/sta.tsv --worst 3000
   python3 scripts/slack_compare.py ... --check hold --signoff OUT/so/timing/func/FF/sta.tsv
   python3 scripts/spef_compare.py OUT/flow_eco/nets.txt build/elr/eco.spef OUT/so/parasitics/SS.spef \
     --labels flow signoff --def build/elr/eco.def

Where the extractions part
--------------------------

Resistance agrees. Wire resistance per micron, fitted over all nets, is the
same in both files on every layer. Vias are about 0.6 ohm higher in the
sign-off's (17.7 against 17.0 ohm on V1 to V3, 8.6 against 8.1 ohm on V6), so
total resistance is 1 to 2.5% higher there, whatever the kind of net.

Capacitance is where they part, and by layer. Per micron of wire the ECO's
extraction gives 21% more than the sign-off's on M2, 7 to 8% more on M3 to
M5 and 3% more on M6, but 3% less on M7. Short nets, which run on the low
layers, therefore lose the largest fraction, and nets mostly on M7 are the
only ones with more capacitance at sign-off.

.. list-table:: Total capacitance and resistance by kind of net, sign-off's extraction against the ECO's
   :header-rows: 1

   * - Nets
     - Count
     - C, ECO
     - C, sign-off
     - R, sign-off
   * - short local signal nets, under 10 um
     - 100,367
     - 40.0 pF
     - -13.4%
     - +2.0%
   * - signal nets of 10 to 50 um
     - 25,494
     - 118.3 pF
     - -7.7%
     - +1.6%
   * - long signal nets, 50 um and over
     - 6,896
     - 92.3 pF
     - -5.0%
     - +1.6%
   * - signal nets on SRAM pins
     - 2,133
     - 14.4 pF
     - -3.9%
     - +1.0%
   * - clock tree nets
     - 3,936
     - 20.2 pF
     - -6.6%
     - +1.8%
   * - SRAM clock pin nets
     - 15
     - 6.1 fF
     - -10.5%
     - +2.5%
   * - nets mostly on M7 (80% of their length)
     - 514
     -
     - +3.0%
     - +1.0%

Effect on slack
---------------

On the worst 3,000 ``clk_core`` endpoints of the ECO (+3.6 to +76.6 ps), the
sign-off's extraction makes data paths 6.9 ps faster on average, and the
flow's timer on it reads 7.2 ps more setup slack at the median (1st
percentile -3.3 ps). The local logic carries this. Paths over long M6 and M7
wires go the other way. The fabric read data inputs lose up to 7.8 ps (the
net after the port buffer of ``m_axi_rdata[105]`` is 83 um, mostly on M7,
and has 9.6 fF in the ECO's file and 11.3 fF in the sign-off's), and they
hold the sign-off's worst setup slack: ``u_fabric_port.r_data[109]`` has
+15.5 ps in the ECO and +9.0 ps at sign-off. The scan outputs lose up to
18.7 ps (``scan_out[6]``, +46.8 ps in the ECO), and other paths up to 13 ps
only where the ECO has more than 100 ps.

The ``clk_core`` trunk runs on the upper layers, and its first nets have more
capacitance at sign-off (``clknet_0_clk_core`` 11.9 fF against 13.3 fF), so
the flops' clock arrives 3.8 ps later on average at SS (0.7 to 8.8 ps), the
SRAM clocks 4.9 ps later and ``clk_ctrl`` 1.0 ps earlier. Launch and capture
share most of it: the skew of the worst 3,000 paths changes by +0.2 ps on
average, -3.8 ps at the 1st percentile and -5.6 ps at worst.

The two timers agree closely on the same file. The sign-off's reads at most
0.42 ps less setup slack at SS than the flow's timer on any endpoint (1.0 ps
less hold slack at FF), and its clock arrivals agree within 0.2 ps. On 5,341 endpoints it reads more than 2 ps
more, up to 67 ps on the ``u_tp_path`` lanes' product registers, where the
flow's timer finds a slower path through the full adder cells
(``h1_product[1][0][10]``: +26.2 ps against +93.3 ps on the same file). On
every output port it reads 17 to 40 ps more (31 ps on ``scan_out[6]``, so
the sign-off still has +12.8 ps more there than the ECO). Both differences
err on the safe side, and neither was traced.

Hold at FF hardly moves. The worst 3,000 hold endpoints (+9.6 to +17.3 ps in
the ECO) read 0.3 ps less at sign-off on average, and at most 2.3 ps less
among the endpoints under 20 ps.

.. list-table:: Setup at SS and hold at FF
   :header-rows: 1

   * - Figure
     - ECO's timer, ECO's file
     - ECO's timer, sign-off's file
     - sign-off
   * - worst ``clk_core`` setup
     - +3.56 ps (``u_il_path.head[7]``)
     - +8.69 ps (``r_data[109]``)
     - +9.03 ps (``r_data[109]``)
   * - ``u_il_path.head[7]``, ``u_fabric_port.r_data[109]``
     - +3.56, +15.52 ps
     - +10.21, +8.69 ps
     - +12.62, +9.03 ps
   * - ``clk_core`` endpoints under 12 ps, under 20 ps
     - 4, 110
     - 2, 28
     - 1, 15
   * - worst hold at FF
     - +9.64 ps
     - +9.70 ps
     - +9.71 ps
   * - ``clk_core`` flop clock arrival at SS, mean of early and late
     - 274.3 ps
     - 277.9 ps
     - 277.9 ps

.. code-block:: text

   so.log
   PASS  slack        36 of 36 items passed, 778 s
   figures: period_ns=0.709 setup_slack_ns=0.009027 hold_slack_ns=0.009707

   slack_compare.py, setup, sign-off less the ECO, every endpoint by its slack in the ECO
       10 to    20 ps  mean +12.17  median  +7.95  p1  -3.97  p99 +66.08  min  -6.49  max +69.31  (n 109)
       20 to    30 ps  mean  +8.76  median  +7.00  p1  -5.94  p99 +64.00  min  -7.41  max +70.76  (n 331)
       30 to    50 ps  mean +10.49  median  +8.14  p1  -1.95  p99 +55.87  min  -7.33  max +64.87  (n 837)
       50 to   100 ps  mean +10.31  median +10.00  p1  -2.44  p99 +32.02  min  -5.28  max +57.16  (n 3763)

   spef_compare.py, fitted capacitance per micron
              fF/um flow fF/um signoff     b/a
   M2             0.2406       0.1979   0.823
   M3             0.1858       0.1717   0.924
   M5             0.1946       0.1808   0.929
   M7             0.1648       0.1701   1.032

Margins
-------

The ECO's extraction is pessimistic for most paths and optimistic by up to
7.4 ps for paths over long upper-layer wires. Among the endpoints that the ECO
leaves under 50 ps, the sign-off reads at most 7.41 ps less
(``u_fabric_port.r_data[105]``), and route-9 showed 4.9 ps. Under 30 ps the
extraction alone takes at most 7.84 ps from the same endpoint. The settings
that this supports are:

.. code-block:: make

   # repair after the tree and at global routing, on estimated wires
   export SETUP_MARGIN = 5
   # the sign-off's extraction reads up to 7.4 ps less setup slack at SS than the ECO's where long M6 and M7
   # wires dominate (fabric read data inputs, route-10), and about 7 ps more on local logic
   export ECO_SETUP_MARGIN = 8
   export HOLD_MARGIN = 5

``SETUP_MARGIN`` stays at 5 ps because those stages time on estimates, which
this run did not compare with either extraction. ``ECO_SETUP_MARGIN`` goes
from 12 to 8 ps by this run, the largest shortfall seen with 0.6 ps to spare; the
flow takes 9 ps, to keep 1.6 ps for a layout other than the one compared. ``HOLD_MARGIN``
stays at 5 ps: 3 ps would cover the 2.3 ps seen at FF, but the ECO's hold
repair does not bind on this layout (worst hold +9.64 ps), and the same
setting drives hold repair after the tree and at global routing.

A margin covers the long wires by over-repairing the local logic by about
7 ps. A correction of the ECO's extraction per layer would remove most of the
difference instead, but it was not tried.

Not checked
-----------

Only one layout and the functional mode were compared, setup at SS and hold
at FF. Shift mode, the typical corner, hold at SS and setup at FF were not.
The position loop and fabric port figures on their own lines were not
computed on the sign-off's file. The estimates before routing were not
compared with either extraction. Why the two timers part on the full adder
paths and on the output ports is open. The 58 nets that appear only in the
ECO's file are the unread descriptor and register inputs, which have no load.
An ECO with the new margin was run on the layout of this job, not on route-10.
