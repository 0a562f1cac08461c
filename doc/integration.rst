Palau-ELR integration notes
===========================

Palau-ELR is delivered as one hard macro, ``elr``, in the ASAP7 kit. It holds
15 SRAMs and about 110,000 cells in a rectangle of 289.926 x 209.250 um. The
fabric port lies on the north edge, the descriptor and residual links on the
west edge, the sample output on the east edge, and the register slave,
clocks, resets and scan on the south edge. The ports and registers are
specified in the Palau-ELR interface, and the derivations of the figures
below in the Palau-ELR plan.

The outline and the pins below are frozen. Release 1.2 adds an
invalidate-all to ``INVALIDATE`` (Palau-ELR interface, section Invalidation)
as a metal-only change on release 1.1's layout: its cells, fill, taps, pins,
outline and supply grid are release 1.1's, 26 spare cells are connected, and
66 nets have new wires on M1 to M7 (run record eco1-1). Where release 1.2
differs, the sections below say so. Release 1.3 takes the same change into
the RTL as a full-layer revision with release 1.1's outline, pins and M8/M9
supply straps, and sets a revision number in ``ID`` (section Resets). None of
the figures below is of its layout. They come from run route-12, the layout
of release 1.1 with that outline and those pins.
Timing, power and area were measured on it by run rec-12, which ran the
sign-off command's figure checks alone, and the scan chains and clock trees
by the project's own checks on the same layout (run record route-12). The IR
drop, the insertion delays and the port register skew come from the whole
sign-off run signoff-7 on route-12.

Outline and placement
---------------------

The die is 289.926 x 209.250 um (60,667 um2). The core, which holds every
cell and SRAM, runs from (3.024, 3.240) to (286.902, 206.010) um, that is
283.878 x 202.770 um in 751 rows of 5,257 sites. The margin between core and
die holds only the pin shapes. Positions are given in die coordinates, with
the macro placed in R0.

The SoC keeps a halo of at least 2 um around the macro, as the block does
around its own SRAMs, and leaves no placement row beside it shorter than
14 um, because the kit puts no tap cells in shorter rows.

Inside the outline the block routes its signals on M1 to M7, and its power
grid uses M1, M2 and M5 to M9 (Palau-ELR plan, section Power grid). M1 to M7
are therefore blocked over the whole macro. On M8 and M9 the block has only
its straps, 1.6 um wide, with a VDD and a VSS strap 3.6 um apart in every
21.6 um (horizontal on M8, vertical on M9). The tracks between them are
free for the SoC.

The block's global routing keeps a share of the tracks of each layer free
for detailed routing: 20% on M2 and M3, which carry the access to every cell
pin, 15% on M4 and M5, which hold the SRAM and port pins, and 10% on M6 and
M7. A metal-only change routed in the block's own flow keeps these shares,
and its global routing stops where it cannot (run record place-6).

Pins
----

Each interface is spread evenly over its range, in the order of the RTL's
port list with bit 0 first. Every pin is a 0.024 x 0.084 um shape at the die
edge, on a track of its layer. ``scripts/pin_plan.py`` writes every position
into ``flow/pin_placement.tcl`` from the ports of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 22 28 8 9 8 25

   * - Interface
     - Ports
     - Pins
     - Edge
     - Layer
     - Range along the edge (um)
   * - fabric reads, AR
     - ``m_axi_ar*``
     - 54
     - north
     - M5
     - x 118.0 to 150.0
   * - fabric reads, R
     - ``m_axi_r*``
     - 138
     - north
     - M5
     - x 154.0 to 234.0
   * - descriptors
     - ``desc_*``
     - 162
     - west
     - M4
     - y 89.4 to 129.6
   * - residuals
     - ``resid_*``
     - 34
     - west
     - M4
     - y 130.4 to 141.0
   * - reconstructed samples
     - ``rec_*``
     - 34
     - east
     - M4
     - y 40.0 to 100.0
   * - clocks and resets
     - ``clk_core``, ``clk_ctrl``, ``rst_core_n``, ``rst_ctrl_n``
     - 4
     - south
     - M5
     - x 170.0 to 174.0
   * - register slave
     - ``s_axil_*``
     - 112
     - south
     - M5
     - x 176.0 to 262.0
   * - scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 33
     - south
     - M5
     - x 264.0 to 284.0
   * - supply
     - ``VDD``, ``VSS``
     - 26 straps
     - over the core
     - M9
     - section Power hookup

The clock and reset pins stand in that order at x 169.980, 171.324,
172.668 and 174.012 um.

Power hookup
------------

``VDD`` and ``VSS`` each have 13 vertical M9 straps, 1.6 um wide, over the
height of the core (y 3.23 to 206.04 um). The VDD straps are centred at
x = 10.624 + 21.6 k um and the VSS straps at x = 7.024 + 21.6 k um, for k = 0
to 12 (route-12's layout, the same as route-5's). The grid is placed from the
core edge, which the frozen outline keeps. The SoC connects its M9 supply
straps to these, preferably by continuing them across the macro at the same
positions.

The specification allows a static drop of 3% of the supply on each rail, from
the SoC's supply to the cells, which is 21 mV at the typical corner's 0.70 V.
The block and the SoC grid share it, because their drops add. The block's own
drop was computed with every M9 strap held at the supply over its whole
length:

.. list-table:: Static IR drop on the workload (77.3 mW, about 110 mA a rail)
   :header-rows: 1
   :widths: 20 40 40

   * - Rail
     - Block, measured (signoff-7)
     - Left for the SoC grid
   * - VDD
     - 6.4 mV (0.91%)
     - 14.6 mV (2.09%)
   * - VSS
     - 7.9 mV (1.13%)
     - 13.1 mV (1.87%)

The SoC's share includes the drop along the block's M9 straps from the
points where the SoC feeds them.

Clocks
------

Both clocks come from one source. ``clk_core`` runs at 709 ps, and
``clk_ctrl`` at 1,418 ps is ``clk_core`` divided by two outside the block,
with the rising edges of the two aligned at the block's pins. The block
times the paths between them as ordinary synchronous paths with a 709 ps
window, and its sign-off took the two pins as having no skew between them.
The margin of those paths has not been reported apart from the other paths.
Until it is, the skew between the two pins must stay within the block's
worst slacks, +1.7 ps of setup at SS and +10.3 ps of hold at FF (rec-12).

The port budgets count from the mean clock arrival at the block's registers.
The SoC must therefore clock the registers that face a port at that mean
arrival, so that each clock pin of the block is reached earlier than those
registers by the insertion delay below. The ``clk_ctrl`` tree is balanced to
the ``clk_core`` tree.

.. list-table:: Mean insertion delay from the pin to the register clock pins (ps), signoff-7
   :header-rows: 1
   :widths: 16 42 42

   * - Corner
     - ``clk_core``, 20,947 registers
     - ``clk_ctrl``, 4,776 registers
   * - SS
     - 288.2
     - 293.5
   * - TT
     - 224.0
     - 225.4
   * - FF
     - 189.5
     - 188.5

By the layout's own extraction at SS, without derates, the ``clk_core``
registers are reached from 282.5 to 307.9 ps and the ``clk_ctrl`` registers
from 295.4 to 307.5 ps (own clock tree check, route-12). The port registers
lie within 9.7 ps (``clk_core``) and 7.5 ps
(``clk_ctrl``) of their clock's mean at SS (signoff-7). In scan shift both
clock pins carry the shift clock (section Scan).

Resets
------

Both resets are synchronous and active low. Each pin is timed against its
own clock with a 320 ps input budget, so the SoC drives it from a flop on
that clock, and a reset from any other source is synchronized to the clock
for assertion and release alike. A pulse of any length down to one cycle has
the full effect (Palau-ELR interface, section Resets).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Reset
     - Effect
   * - ``rst_core_n`` alone
     - Resets the video pipeline and drops the blocks in flight. The parser,
       the inverse transform and the in-loop filter must be reset with it.
       The fabric is not reset with it. It completes the reads already
       issued, and the block drops their data. The tag sweep then takes 256
       cycles, during which temporal blocks wait.
   * - ``rst_ctrl_n`` alone
     - Returns the registers to their reset values. The register master, or
       the interconnect in front of the block, must be reset with it. The
       core goes on.
   * - both at one ``clk_core`` edge
     - Power-on reset of everything, the fabric port's read IDs included.
       The fabric, the link partners and the register master are reset
       with it, and both pins are held for at least 8 ``clk_ctrl`` cycles.
       The two resets overlap at no other time.

In the first cycles of a power-on reset, edge 0 being the first ``clk_core``
edge at which both pins are sampled low, every output holds its power-up
value at edge 0, and the partners ignore it. ``m_axi_arvalid`` and
``m_axi_rready`` are low from edge 1, the register slave's readies and
valids from edge 1 of ``clk_ctrl``, and ``desc_ready``, ``resid_ready`` and
``rec_valid`` from edge 2. No partner presents a valid before the release
(Palau-ELR interface, subsection Outputs during a reset).

After a control reset alone, software waits until ``STATUS.busy`` reads 0,
writes the registers again, and invalidates every slot before it sends
further descriptors (Palau-ELR interface, section Resets). Every slot is also
invalidated after a write to ``EL_PITCH`` (Palau-ELR interface, section
Registers). Software chooses the method from ``ID.REVISION`` (bits 7:4). A
block that reads 1 or more, as release 1.3 does (0x454C5212 with two lanes),
takes one ``INVALIDATE`` write with bit 4 set. A block that reads 0 needs the
16 slots written one at a time, because releases 1.1 and 1.2 both read
0x454C5202 and only release 1.2 has bit 4.

Fabric port
-----------

The AXI4 read master has a flop behind every pin. Its budgets leave 227 ps
inside the 709 ps period. ``m_axi_arready`` also enables the clock gate of
the AR register at the pin, and that enable is timed as a clock-gating check
within the same 227 ps. Minimum delays are 0.

.. list-table::
   :header-rows: 1
   :widths: 26 16 16 42

   * - Ports
     - Outside (ps)
     - Inside (ps)
     - Worst slack (rec-12)
   * - ``m_axi_`` inputs
     - 461
     - 227
     - setup +1.7 ps at SS (``m_axi_rdata[111]``)
   * - ``m_axi_`` outputs
     - 461
     - 227
     - setup +65.7 ps at SS (``m_axi_arcache[0]``, the block's worst
       output), hold +46.6 ps at FF (``m_axi_arlen[0]``)

The budgets of the other ports are given in the Palau-ELR plan, section
Timing budgets.

Every read is an INCR burst of 16-byte beats at a 16-byte aligned address,
with ARLEN from 0 to 15 (bits 7:4 always 0), and never crosses a 4 KB
boundary. ARSIZE and ARBURST are left out, and so are ARLOCK, ARQOS and
ARREGION, so the SoC ties them to 16 bytes, INCR and 0. ARID takes all 32
values, 0 to 15 for base window fetches and 16 to 31 for reference cache
fills, so up to 32 reads can be outstanding. An ID is issued again only after
the last beat of its previous read. Reads with different IDs may return in
any order, with their beats interleaved at any beat, and the beats of one ID
return in order. An error response sets ``STATUS.read_error``.

``m_axi_arcache`` and ``m_axi_arprot`` come from ``AXI_ATTR`` (address
0x008, bits 3:0 and 6:4), whose reset value 0x2 gives ARCACHE 0b0010
(normal, non-cacheable) and ARPROT 0. Each read takes the value when it is
queued, so software sets the register before the first descriptor if the
SoC's memory map needs other attributes.

The rate goal was met with reads answered 16 to 48 cycles after their
request: 537 samples per 1,000 cycles against 529, and 23 cycles to an
inter-layer start against 24, on the testbench's workload (rec-12).

Scan
----

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. The chains are stitched
by location on every layout run, so their lengths and order come from the
delivered netlist.

.. list-table:: Chains of route-12's netlist (own check scan_shift)
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Clock
     - Flops
   * - 0 to 12
     - ``clk_core``
     - 1,611 each, 1,612 in chains 3, 6, 9 and 12
   * - 13 to 15
     - ``clk_ctrl``
     - 1,592 each

The scan flop has only an inverted output, so a chain delivers its bits
either as shifted in or inverted, as the parity of its flops in the
delivered netlist gives. The spare flops are in no chain. In release 1.2
the flag register, a spare flop, sits in one of the ``clk_ctrl`` chains
between ``inval_slot[1]`` and the flop after it, so that chain holds 1,593
flops and its parity changes; the own check scan_shift found every chain of
release 1.2's netlist right (25,724 flops).

To shift, ``scan_en`` is held at 1 and both clock pins carry the same 10 ns
shift clock, with their rising edges aligned. Every other port is timed with
5 ns in and out of that clock. Loading the longest chain takes 1,612
cycles. While ``scan_en`` is 1, every SRAM's chip enable is held low and
every clock gate is open. ``scan_en`` is a data input with a buffer tree of
its own, and the shift mode closes with +3.7 ns of setup (``scan_en`` into a
clock gate) and +10.3 ps of hold at FF (rec-12). In functional mode
``scan_en`` is held at 0. No capture mode is timed and no test patterns have
been made. The project checks the shift alone, and its check found every
chain of route-12's netlist right.

Spare cells
-----------

Spare cells are placed for metal-only changes. The core is divided into a
grid of 17 columns by 12 rows, so that each region is 16.699 x 16.898 um,
and every region with room for a group holds one. A group stands on four
adjacent rows at the free sites nearest the region's centre. No group lies
in a macro halo, in the 16 um fabric band under the north edge, or in the
18.4 um pin channel between two SRAMs whose pins face each other. Of the 204
regions, 93 have room, and the block holds 93 groups.

.. list-table:: Cells of one group
   :header-rows: 1
   :widths: 30 12 14 44

   * - Cell
     - Per group
     - In the block
     - Use
   * - ``INVx2_ASAP7_75t_L``
     - 4
     - 372
     - inverter, or the select inverter of a multiplexer
   * - ``NAND2xp5_ASAP7_75t_L``
     - 4
     - 372
     -
   * - ``NOR2xp33_ASAP7_75t_L``
     - 4
     - 372
     -
   * - ``AOI22xp5_ASAP7_75t_L``
     - 2
     - 186
     -
   * - ``OAI22xp5_ASAP7_75t_L``
     - 2
     - 186
     -
   * - ``AO22x1_ASAP7_75t_L``
     - 2
     - 186
     - 2:1 multiplexer with an inverter on the select, since the kit has
       no multiplexer cell
   * - ``BUFx4_ASAP7_75t_L``
     - 2
     - 186
     -
   * - ``SDFHx1_ASAP7_75t_L``
     - 3
     - 279
     - the design's scan flop
   * - ``TIELOx1_ASAP7_75t_L``
     - 1
     - 93
     - holds the group's inputs low

A group has 24 cells and 2.65 um2, and the block 2,232 cells and 246.8 um2,
which is 1.2% of the 20,600 um2 of standard cells after placement.

Every input of a group, the flops' ``CLK``, ``D``, ``SI`` and ``SE``
included, is on the output of the group's own tie cell, and every output is
open. The tie cell keeps each input on a short signal net of its group, so a
change frees an input by cutting that net in metal and never touches a
supply rail. With all inputs low, each spare gate holds a fixed state and
the flops' clocks stand still. The spare flops are in no scan chain, so the
chains above are the same with them. A spare flop that a change puts into
use stays outside scan unless the change also stitches it into a chain of
its clock.

The cells are named ``spare_rRcC_KIND_N`` (``spare_r5c8_nand2_0``), with row
R counted from the south and column C from the west, both from 0. The tie
cell is ``spare_rRcC_tie`` and its net ``spare_rRcC_low``. The cells are
fixed at placement and marked dont_touch, so that no later repair sizes,
moves or removes them. ``make check`` reports the groups and prints this
map of them, north row first, where ``#`` is a region with a group and
``.`` one without room (the SRAMs, their channels and the fabric band):

.. code-block:: text

   .................
   ....######.......
   ....######.......
   ##########.......
   ##########.......
   ##########.##..#.
   #################
   ..........#######
   ..........####..#
   ..........####..#
   ..........#######
   ..........#######

The fabric band and the SRAM pin channels hold no group, so the cells there
are farther from a spare than elsewhere. On a trial layout with the same
grid (route-10's RTL and flow with the spare cells added), 20.5% of the
cells lay more than 30 um from the nearest group, at most 113 um, most of
them in the fabric band, whose 18,202 cells were a median 41 um from a
group. Groups in the band as well would bring every cell to within 55 um,
and groups in the channels too to within 18 um, for 361 and 406 um2 of
spares. A change in the fabric port should therefore count on a route of up
to about 100 um to its spares.

Release 1.2 takes 26 spare cells in five groups near the control registers
and the reference cache (run record eco1-1). The spare cells that remain
are listed below, and the groups in use keep the rest of their cells tied as
before.

.. list-table:: Spare cells of release 1.2
   :header-rows: 1
   :widths: 28 12 12 48

   * - Cell
     - Used
     - Free
     - Used in groups
   * - ``INVx2_ASAP7_75t_L``
     - 1
     - 371
     - r3c10
   * - ``NAND2xp5_ASAP7_75t_L``
     - 10
     - 362
     - r9c8 (1), r9c9 (1), r10c8 (4), r10c9 (4)
   * - ``NOR2xp33_ASAP7_75t_L``
     - 8
     - 364
     - r9c8 (2), r9c9 (1), r10c8 (3), r10c9 (2)
   * - ``AOI22xp5_ASAP7_75t_L``
     - 0
     - 186
     -
   * - ``OAI22xp5_ASAP7_75t_L``
     - 1
     - 185
     - r10c9
   * - ``AO22x1_ASAP7_75t_L``
     - 4
     - 182
     - r3c10 (2), r10c9 (2)
   * - ``BUFx4_ASAP7_75t_L``
     - 1
     - 185
     - r3c10
   * - ``SDFHx1_ASAP7_75t_L``
     - 1
     - 278
     - r3c10

Groups r10c8 and r10c9, south of the fabric band beside the reference
cache, have no NAND2 left, and r10c9 no AO22. Every other group is as
delivered. The flag register (``spare_r3c10_sdfh_0``) is clocked by the
``clk_ctrl`` leaf of the slot register beside it and joins that register's
scan chain, so the chain is one flop longer (section Scan).

Each gate of the patch stands on the free spare of its kind nearest the logic
that it joins, measured from the mean place of the cells that drive or read
its nets. The control register gates lie within 2.5 um, the four way gates
of the clearing pass within 8.2 um, and the gates that decide whether every
miss entry is free within 40.3 um (the pairs of entries 8 to 15, 30 to 40
um). The drain exit gate stands 19.9 um from its AND tree, which lies in the
fabric band.

Power
-----

.. list-table:: Power on the testbench's workload at TT (rec-12)
   :header-rows: 1
   :widths: 60 20 20

   * - Group
     - mW
     - release 1.0
   * - SRAMs
     - 36.5
     - 84.9
   * - sequential cells
     - 16.8
     - 16.8
   * - combinational cells
     - 10.6
     - 10.3
   * - clock network (tree and clock gates)
     - 13.5
     - 11.1
   * - total, of which 2.5 mW leakage
     - 77.3
     - 123.1

The activity covers 22.6 us of the workload run at stall level 0 and comes
from a simulation without cell delays, so glitch power is left out. The SRAMs'
36.5 mW is the 10.5 mW that their Liberty views give on this activity plus
the 26.0 mW that the specification assigns them (2.0 mW for each 256x128 and
1.0 mW for each other macro).

The kit's SRAM views charge 1.345 pJ on each rising and each falling edge of
the clock pin, whether the macro is accessed or not, so a macro clocked in
every cycle draws 3.79 mW at 1.41 GHz from its clock pin alone. Each SRAM
therefore has a clock gate of its own, enabled by its access: the 15 clock
pins see about 2,200 edges per 1,000 cycles instead of 15,000, and their
Liberty power fell from 58.9 mW to 10.5 mW. A real macro that stops its
internal clock while deselected would draw little on an idle edge, so with
such a macro the figure of release 1.0 would have been near this one, and
the clock gates would save only the clock pin's input power and the wire to
it. The 26.0 mW that the specification adds per macro does not depend on
activity in either case.

The SRAMs have a typical timing and power view only. Their power, and with it
the total above and both IR drops, are therefore estimates, and so is the
timing of every path to or from an SRAM pin, which carries a 10% derate.

Hand-off views
--------------

``make views`` builds the views below from the last stage of the flow. The
LEF abstract and the two timing models are committed under ``views/`` and
the sign-off command holds them to the layout. ``make eco1-views`` builds
release 1.2's views from its layout. Its abstract is the same file as release
1.1's, since pins, outline and obstructions are unchanged, and its models
are committed as ``elr_eco1_ss.lib`` and ``elr_eco1_ff.lib``; their port
timing lies within 0.74 ps of the flat block (views check of release 1.2).

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - View
     - Contents
   * - ``elr.lef``
     - frozen outline and pins, obstructions on M1 to M8 over the outline
       with a cut-out of one pitch at each signal pin, supply pins on M9
   * - ``elr_ss.lib``, ``elr_ff.lib``
     - timing models at the slow and fast corners, each written with only its
       own corner loaded and without a driving cell on the clock ports
   * - ``elr.v``, ``elr_pg.v``
     - final netlist without and with supply pins
   * - ``elr_slow.spef``, ``elr_fast.spef``
     - parasitics of the routed block; ASAP7 has one set of extraction rules,
       so both come from the same extraction and the corners differ only in
       the libraries
   * - ``elr_func.sdc``, ``elr_shift.sdc``
     - the block's constraints with the budgets as plain numbers
   * - ``elr.gds``
     - the layout merged with the SRAMs' layouts and filled

The models' setup and hold checks include the block's 5% variation, but
their clock-to-output delays are nominal, so the SoC must derate the
instance's cell delays by 5% as it does its own cells. The fast model meets
hold at the fabric inputs with the specification's driver (``BUFx2``); an
input driven faster than that can miss hold at FF by a few ps, so the SoC
must not drive the block's inputs with a stronger cell.

Open items
----------

Release 1.1 is signed off: the sign-off command gives SIGNOFF PASS with the
release bars on route-12, and every own check passes (signoff-7). Release 1.2 is judged by its own sign-off configuration; two of its own checks are open, as its release record states. After placement the
router estimates that 9.5% of the die asks for more than detailed routing
can fill, against a target under 4.9%; global routing ends without overflow
and detailed routing without a violation, so that margin matters to a later
change of the RTL, not to the delivered layout (run record place-6). The
standard cells take 21,309 um2 without the spare cells, 1.2% more than at
release 1.0, because the clock tree grew (run record route-12). The SRAMs
have a typical view only, so the timing of every path to or from an SRAM and
the SRAM power are estimates.
