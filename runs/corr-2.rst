Extraction of the flow fitted to the sign-off's
===============================================

The finishing and timing ECO stages now extract with a copy of the
platform's ``rcx_patterns.rules`` whose capacitance tables are scaled by
layer, and with the via resistance set per cut, both fitted to the sign-off's
extraction of route-12. The layout is route-12 after its timing ECO, whose
DEF is byte for byte the one that signoff-8 judged, so the sign-off's
``SS.spef`` and its endpoint table at SS and FF were read from signoff-8
and no sign-off was run. The copy of the rules is written into the build
folder by ``scripts/rc_rules.py`` from ``RC_CAPACITANCE_FACTORS``, and
``flow/extract.tcl`` sets ``RC_VIA_RESISTANCE`` on the cut layers for the
extraction and puts the technology's values back afterwards.

The flow's timer was run as in corr-1, on the ECO's database, once on each
SPEF file. ``scripts/correlation_timing.tcl`` now reads the wires before the
constraints and again behind them, as the sign-off does (see below), and
``scripts/slack_compare.py`` adds a table by class of path.

.. code-block:: text

   make OUT/elr/rcx_calibrated.rules BUILD=OUT/elr
   CORRELATION_LAYOUT=OUT/elr/eco.odb CORRELATION_SPEF=OUT/cal1.spef \
     make -s --eval 'x: ; $(PNR_RUN) -log OUT/cal1.log scripts/correlation_extract.tcl' x THREADS=2 BUILD=OUT/elr
   CORRELATION_LAYOUT=OUT/elr/eco.odb CORRELATION_SPEF=OUT/cal1.spef CORRELATION_OUT=OUT/flow_cal1 \
     make -s --eval 'x: ; $(PNR_RUN) -log OUT/flow_cal1.log scripts/correlation_timing.tcl' x THREADS=2 BUILD=OUT/elr
   (again with eco.spef into OUT/flow_eco2 and with signoff-8's SS.spef into OUT/flow_so2)
   python3 scripts/spef_compare.py OUT/flow_eco2/nets.txt OUT/cal1.spef signoff-8/SS.spef \
     --labels cal signoff --def OUT/elr/eco.def --csv OUT/spef_cal1.csv
   python3 scripts/slack_compare.py OUT/flow_cal1 OUT/flow_so2 --labels cal1 signoff-spef \
     --signoff signoff-8/SS/sta.tsv --worst 100 --near 50
   python3 scripts/slack_compare.py OUT/flow_cal1 OUT/flow_so2 ... --check hold --signoff signoff-8/FF/sta.tsv --worst 3000

Fit
---

Resistance per micron already agreed on every layer. The factors were
fitted over all 140,786 common nets by least squares on the routed length of
each layer and the via count of each cut layer, taken from the DEF, and were
refined once: the first copy, with the fitted ratios as factors, left M2 at
0.983 and M7 at 1.003 of the sign-off's.

.. list-table:: Capacitance per micron and resistance per via, fitted over every net
   :header-rows: 1

   * - Layer
     - Platform's rules
     - Sign-off
     - Factor or setting
     - Fitted rules
   * - M2
     - 0.2361 fF/um
     - 0.1934 fF/um
     - 0.805
     - 0.1938 fF/um
   * - M3
     - 0.1847 fF/um
     - 0.1697 fF/um
     - 0.920
     - 0.1697 fF/um
   * - M4
     - 0.1981 fF/um
     - 0.1840 fF/um
     - 0.929
     - 0.1841 fF/um
   * - M5
     - 0.1888 fF/um
     - 0.1751 fF/um
     - 0.926
     - 0.1751 fF/um
   * - M6
     - 0.1711 fF/um
     - 0.1649 fF/um
     - 0.964
     - 0.1650 fF/um
   * - M7
     - 0.1634 fF/um
     - 0.1692 fF/um
     - 1.039
     - 0.1691 fF/um
   * - V1, V2, V3
     - 17.13, 17.02, 17.06 ohm
     - 17.61, 17.76, 17.71 ohm
     - 17.70, 17.95, 17.85 ohm a cut
     - 17.63, 17.77, 17.71 ohm
   * - V4, V5
     - 11.66, 11.66 ohm
     - 12.25, 12.18 ohm
     - 12.40, 12.30 ohm a cut
     - 12.26, 12.16 ohm
   * - V6
     - 8.07 ohm
     - 8.60 ohm
     - 8.75 ohm a cut
     - 8.62 ohm

Both extractions start from 17.2, 11.8 and 8.2 ohm a cut. The sign-off's
extraction adds about 0.5 ohm to each via, so the flow is set that much
higher. V7 carries no signal via and is left as it is.

.. list-table:: Total capacitance by kind of net, sign-off's against the flow's
   :header-rows: 1

   * - Nets
     - Count
     - Platform's rules
     - Fitted rules
   * - short local signal nets, under 10 um
     - 102,679
     - -13.5%
     - -1.3%
   * - signal nets of 10 to 50 um
     - 24,630
     - -7.8%
     - +0.2%
   * - long signal nets, 50 um and over
     - 6,521
     - -4.9%
     - 0.0%
   * - signal nets on SRAM pins
     - 2,176
     - -4.5%
     - +0.4%
   * - clock tree nets
     - 4,765
     - -7.3%
     - -1.5%
   * - nets of 10 um and over mostly on M6, on M7
     - 818, 661
     - -3.0%, +3.6%
     - +0.9%, +1.2%

Total resistance now agrees within 0.3% for every kind (it was 1.0 to 2.0%
higher at sign-off). Single nets still scatter: on nets of 20 um and over the
sign-off's capacitance lies between 0.93 and 1.08 of the fitted flow's
(1st and 99th percentiles). The scatter follows the share of coupling only
weakly (a correlation of 0.34), and a separate factor on ground and coupling
capacitance hardly narrowed it (1st percentile 0.933 to 0.944, 99th 1.081
to 1.083), so it was not taken.

Extraction alone
----------------

On the 100 worst ``clk_core`` setup endpoints at SS, the flow's timer on the
sign-off's file against its timer on the flow's own file:

.. list-table:: Sign-off's file less the flow's, setup slack, ps
   :header-rows: 1

   * - Endpoints
     - Platform's rules
     - Fitted rules
   * - all 100: mean, median
     - +2.04, +2.14
     - -0.10, +0.14
   * - all 100: least, most
     - -6.85, +6.96
     - -6.31, +1.93
   * - from registers (21 and 11 of them)
     - +3.53 to +6.96
     - -0.63 to +1.01
   * - from input ports (79 and 89)
     - -6.85 to +4.13
     - -6.31 to +1.93
   * - ``clk_core`` flop clock arrival, mean and most
     - +0.90, +6.73
     - +2.12, +6.61

Paths from registers now meet the 2 ps aim. The fabric read data inputs do
not: ``u_fabric_port.r_data[111]`` still reads 6.3 ps less. Its net behind
the port buffer is 96.5 um, mostly on M7, and has 14.07 fF in the fitted
flow's file against 15.29 fF in the sign-off's. The clock arrives later at
sign-off although its nets have 1.5% less capacitance there, because the
sign-off's wires delay more for the same totals (1.1 ps more on the first
trunk net, ``clknet_0_clk_core`` of 102 um). The fit lowered the flow's clock
capacitance, so the gap grew from 0.9 to 2.1 ps.

Hold at FF moves the right way. The worst 3,000 hold endpoints read 0.09 ps
less at sign-off on average (0.30 before) and 0.72 ps less at most (1.69
before). Among all endpoints under 20 ps the most is 2.30 ps (3.47 before).

The two timers on one file
--------------------------

On the sign-off's ``SS.spef`` the sign-off reads at most 0.33 ps less setup
slack than the flow's timer (``u_fabric_port.g_place[3].held_prot[1]``, 1st
percentile 0.12 ps less), and the clock sinks agree within 0.12 ps. Both
parts on the safe side were traced, by timing the paths in OpenSTA from the
DEF with the flow's libraries, which gave the sign-off's slacks to 0.01 ps.

Output ports (+10.5 to +43.4 ps). An output's budget counts from the clock
arrival at a register near the mean. The flow's timer takes that register's
early arrival and gives back the reconvergence pessimism shared with the
launch path, while OpenSTA takes its late arrival and gives nothing back.
At SS the two arrivals lie 43.5 ps apart, so the difference is 43.5 ps less
the credit: 38.4 ps on ``scan_out[5]`` (5.2 ps of credit) and 10.5 ps on
``m_axi_araddr[17]`` (33.1 ps). The two timers also pick different
registers for the mean, both within 0.05 ps of it.

Product registers of ``u_tp_path`` (up to +68.8 ps). The arcs, slews, loads
and table values agree, but the flow's timer adds a delay on gates with
several inputs for side inputs that switch in the same window: 9.3 ps on
an AND5x2, 8.8 ps on a MAJx2 and 6.0 ps on an AO32x1 of the path to
``h1_product[1][0][12]`` (+30.3 ps against +99.1 ps). On the last full adder
it times the direct arc from CI to SN (60.4 ps), where OpenSTA goes through
CON (18.0 and 21.5 ps).

Port budgets and the order of reading
-------------------------------------

The port budgets are set against the mean clock arrival as the constraints
find it when they are read. Read before the wires, the fabric inputs read
5.0 ps less slack in the correlation run (+1.45 against +6.43 ps on
``r_data[36]`` with the same file), and the ECO, which reads them once
before it sizes the clock tree, reported +9.7 ps on that endpoint where a
fresh reading gives +6.4. Release 1.1's gap on ``m_axi_rdata[111]`` (+11.1 ps
in the ECO, +1.7 ps at sign-off) is 3.2 ps of this, 6.9 ps of extraction and
0.7 ps the other way between the timers. The finishing and ECO stages now
read the constraints again after each new SPEF and before each repair.

Fabric port
-----------

The port's nets are the ``m_axi_`` pins and the chains of hold and port
buffers behind them, up to the first register or from the last one: 846
input nets and 96 output nets, of which 83 are 30 um or longer. On those 83
long nets (4,288 um in all) the sign-off reads 2.5% more capacitance than
the fitted flow, up to 8.7% on ``r_data[111]``'s and 12.8% on one of 36 um,
and coupling makes 49% of it (325 of 660 fF). Timed, the class reads at most
5.65 ps less at sign-off (``r_data[111]``), and 0.5 to 0.7 ps more between
the timers.

A net derate in the flow was not taken. It scales only the wire's own
delay, while on ``r_data[111]`` most of the loss is the port buffer's delay
and slew into its larger load, and a derate on the buffers is lost once the
ECO resizes them. A rule of double spacing on M6 and M7 for the long nets
would remove most of their coupling, and with it most of the part that the
extractions see differently. It takes these 83 nets and the port buffers'
short nets through global and detailed routing again, in a 128-bit bus whose
tracks in the fabric band were not counted here. It was not tried.

Margins
-------

The ECO's setup margin is the sign-off's 5 ps plus the largest shortfall of
the class, among the endpoints under 50 ps in the fitted flow's timing, the
population of corr-1:

.. list-table:: Sign-off less the fitted flow, setup at SS, ps
   :header-rows: 1

   * - Class
     - Endpoints under 50 ps
     - Least
     - 1st percentile
     - Worst flow, sign-off
     - Margin
   * - local logic
     - 684
     - -6.30
     - -3.93
     - +15.6, +16.4
     - 11.3
   * - fabric port
     - 138
     - -5.65
     - -4.87
     - +7.3, +1.7
     - 10.7
   * - position loop
     - 12
     - -2.07
     - -2.07
     - +36.8, +38.0
     - 7.1
   * - other input ports
     - 7
     - -2.04
     - -2.04
     - +33.9, +34.5
     - 7.0
   * - scan outputs (all over 50 ps)
     - 16
     - -1.00
     - -1.00
     - +66.8, +100.5
     - 6.0
   * - other output ports
     - 1
     - +42.5
     - +42.5
     - +48.6, +91.1
     - 5.0

The fit takes away the flow's mean pessimism on local logic (median +1.5 ps
against +7.0 ps before), so the largest shortfalls of local logic and of the
fabric port are now alike, and one margin serves both. The classes that need
less are small and far from the margin. ``ECO_SETUP_MARGIN`` goes from 9 to
12 ps, the local logic's 11.3 ps and 0.7 ps for a layout other than this one
(1.35 ps over the fabric port's need). The fabric port keeps its own line in
the ECO's report.

Not checked
-----------

No ECO or stage was run with the fitted extraction, the new margin or the
second reading of the constraints, so their effect on cells, area and the
sign-off's slack is unknown. Only route-12 and the functional mode were
compared, setup at SS and hold at FF. The fabric class's 2 ps aim is missed
(5.65 ps), and a local endpoint with 37.8 ps reads 6.3 ps less at sign-off,
so the fit does not bound single long nets. Among every local endpoint, at
any slack, the sign-off reads up to 13.0 ps less. The clock tree has no
factor of its own, and its later arrival at sign-off (2.1 ps on average) is
not corrected. The spacing rule for the fabric nets was not routed.
``flow/eco1.tcl`` of release 1.2 still extracts with the platform's rules.
