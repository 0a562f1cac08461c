Palau-ELR integration notes
===========================

Palau-ELR is delivered as one hard macro, ``elr``, in the ASAP7 kit. It holds
15 SRAMs and about 110,000 cells in a rectangle of 289.926 x 209.250 um. The
fabric port lies on the north edge, the descriptor and residual links on the
west edge, the sample output on the east edge, and the register slave,
clocks, resets and scan on the south edge. The ports and registers are
specified in the Palau-ELR interface, and the derivations of the figures
below in the Palau-ELR plan.

The outline and the pins below are frozen. This is release 1.4, a
full-layer revision of release 1.3 that keeps release 1.1's outline, its pins
and their order, and its supply straps on M8 and M9, so the SoC places and
feeds the macro as before. Its RTL mends three faults of release 1.3, so that
each temporal lookup takes its slot address as it is issued, a power-on reset
comes only from both reset pins sampled low at one ``clk_core`` edge, and
``STATUS.busy`` is also set while ``inval_busy`` or ``sweep_busy`` is. It also
reconstructs a bi-predicted inter-layer block in one pass (sections Resets
and Fabric port). ``ID`` reads as in release 1.3. Placement, clock trees,
spare cells and signal routing are new. The figures below are of run
route-14, the layout of release 1.4. Timing, power, IR drop, clock arrivals
and the rate were measured on it by run rec-14, which ran 11 of the sign-off
command's checks (section Open items), and the scan chains, spare cells and
area by the flow's logs and the project's layout check on the same layout.
Figures of route-13 and release 1.1 are named as such.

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
M7. After the clock trees the router alone keeps 10% on M4 (route-14). A
metal-only change routed in the block's own flow keeps these shares, and its
global routing stops where it cannot (run record place-6).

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
to 12 (route-14's layout, the same as release 1.1's, section Hand-off
views). The grid is placed from the core edge, which the frozen outline
keeps. The SoC connects its M9 supply straps to these, preferably by
continuing them across the macro at the same positions.

The specification allows a static drop of 3% of the supply on each rail, from
the SoC's supply to the cells, which is 21 mV at the typical corner's 0.70 V.
The block and the SoC grid share it, because their drops add. The block's own
drop was computed with every M9 strap held at the supply over its whole
length:

.. list-table:: Static IR drop on the workload (75.9 mW, about 108 mA a rail)
   :header-rows: 1
   :widths: 20 40 40

   * - Rail
     - Block, measured (rec-14)
     - Left for the SoC grid
   * - VDD
     - 7.59 mV (1.08%)
     - 13.41 mV (1.92%)
   * - VSS
     - 8.28 mV (1.18%)
     - 12.72 mV (1.82%)

The largest drop on both rails is at one clock leaf buffer
(``clkbuf_leaf_3_clk_core``), at (254.5, 166.1) um on VDD and (254.5, 166.3)
um on VSS, at the west end of the rows between reference cache ways 2 and 3
(run record route-14). Both drops are larger than release 1.1's 6.4 and 7.9
mV (signoff-7), although the workload draws 1.4 mW less, so the SoC grid has
1.19 mV less on VDD and 0.38 mV less on VSS than release 1.1 left it. The
SoC's share includes the drop along the block's M9 straps from the points
where the SoC feeds them.

Clocks
------

Both clocks come from one source. ``clk_core`` runs at 709 ps, and
``clk_ctrl`` at 1,418 ps is ``clk_core`` divided by two outside the block,
with the rising edges of the two aligned at the block's pins. The block
times the paths between them as ordinary synchronous paths with a 709 ps
window, and its sign-off took the two pins as having no skew between them.
The margin of those paths has not been reported apart from the other paths.
Until it is, the skew between the two pins must stay within the block's
worst slacks, +2.0 ps of setup at SS and +9.9 ps of hold at FF (rec-14).

The port budgets count from the mean clock arrival at the block's registers.
The SoC must therefore clock the registers that face a port at that mean
arrival, so that each clock pin of the block is reached earlier than those
registers by the insertion delay below. The ``clk_ctrl`` tree is balanced to
the ``clk_core`` tree when the trees are built. After routing its mean
arrival is 6.7 ps later than that of ``clk_core`` at SS, 0.8 ps later at TT
and 3.2 ps earlier at FF.

.. list-table:: Mean insertion delay from the pin to the register clock pins (ps), rec-14
   :header-rows: 1
   :widths: 16 42 42

   * - Corner
     - ``clk_core``, 20,968 registers
     - ``clk_ctrl``, 4,777 registers
   * - SS
     - 270.5
     - 277.2
   * - TT
     - 211.4
     - 212.2
   * - FF
     - 180.1
     - 176.9

At SS the ``clk_core`` registers are reached from 259.0 to 284.7 ps and the
``clk_ctrl`` registers from 271.7 to 285.5 ps (rec-14). The SRAM clock pins
are reached 53.2 to 68.5 ps ahead of the flops' mean, within the plan's
60 +/- 15 ps, and the ``clk_core`` skew is 27.1 ps against the plan's 30 ps
(the project's clock tree check, route-14). The registers that face a port
lie close to their clock's mean:

.. list-table:: Port register farthest from its clock's mean arrival (ps)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - ``clk_core``, 552 registers (rec-14)
     - ``clk_ctrl``, 4,776 registers (rec-14)
     - both, 5,328 registers (flow, route-14)
   * - SS
     - 8.3
     - 8.3
     - 8.4
   * - FF
     - 9.2
     - 6.8
     - 8.0

In scan shift both clock pins carry the shift clock (section Scan).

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

In release 1.3 a core reset whose first edge followed the end of a control
reset also acted as a power-on reset of the fabric port, which withdrew a
presented read and reused IDs still outstanding. Release 1.4 takes it as a
control reset followed by a core reset, as the table gives.

In the first cycles of a power-on reset, edge 0 being the first ``clk_core``
edge at which both pins are sampled low, every output holds its power-up
value at edge 0, and the partners ignore it. ``m_axi_arvalid`` and
``m_axi_rready`` are low from edge 1, the register slave's readies and
valids from edge 1 of ``clk_ctrl``, and ``desc_ready``, ``resid_ready`` and
``rec_valid`` from edge 2. No partner presents a valid before the release
(Palau-ELR interface, subsection Outputs during a reset).

After a control reset alone, software waits until ``STATUS.busy`` reads 0,
writes the registers again, and invalidates every slot before it sends
further descriptors (Palau-ELR interface, section Resets). In release 1.4
``STATUS.busy`` reads 1 whenever ``inval_busy`` or ``sweep_busy`` does.
Release 1.3 could read it as 0 for a cycle at the end of the tag sweep with
an invalidation waiting, and throughout a core reset. Polling
``STATUS.busy`` alone therefore also waits for an invalidation and for the
tag sweep. Every slot is also invalidated after a write to ``EL_PITCH``
(Palau-ELR interface, section Registers). Software chooses the method from
``ID.REVISION`` (bits 7:4). A block that reads 1 or more, as releases 1.3
and 1.4 do (0x454C5212 with two lanes), takes one ``INVALIDATE`` write with
bit 4 set. A block that reads 0 needs the 16 slots written one at a time,
because releases 1.1 and 1.2 both read 0x454C5202 and only release 1.2 has
bit 4.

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
     - Worst slack (rec-14)
   * - ``m_axi_`` inputs
     - 461
     - 227
     - setup +2.0 ps at SS (``m_axi_rlast``, the block's worst setup
       path)
   * - ``m_axi_`` outputs
     - 461
     - 227
     - setup +65.0 ps at SS (``m_axi_arlen[2]``, the block's worst
       output), hold +52.4 ps at FF (``m_axi_araddr[18]``)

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
inter-layer start against 24, on the testbench's workload (rec-14). Release
1.4 reconstructs a bi-predicted inter-layer block in one pass, so such a
block also gives its first ``rec_valid`` within 24 cycles of its descriptor's
handshake. In release 1.3 its start could take several hundred cycles.

Scan
----

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. The chains are stitched
by location on every layout run, so their lengths and order come from the
delivered netlist.

.. list-table:: Chains of route-14's netlist
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Clock
     - Flops
   * - 0 to 12
     - ``clk_core``
     - 1,613 each, 1,612 in chain 0
   * - 13 to 15
     - ``clk_ctrl``
     - 1,592 in chains 13 and 14, 1,593 in chain 15

The lengths are those that the flow's scan stitching wrote after the clock
trees, one clock a chain, holding all 25,745 scan flops (route-14). On
route-13 the layout check also traced its 16 chains from ``scan_in`` to
``scan_out``. That trace is not reported here for route-14. The flag
register of the invalidate-all (``u_ctrl_regs.inval_all``) is an ordinary
``clk_ctrl`` register and is stitched like the others, so the ``clk_ctrl``
chains hold one flop more than release 1.1's three chains of 1,592. The
spare flops are in no chain. The scan flop has only an inverted output, so a
chain delivers its bits either as shifted in or inverted, as the parity of
its flops in the delivered netlist gives.

To shift, ``scan_en`` is held at 1 and both clock pins carry the same 10 ns
shift clock, with their rising edges aligned. Every other port is timed with
5 ns in and out of that clock. Loading the longest chain takes 1,613
cycles. While ``scan_en`` is 1, every SRAM's chip enable is held low and
every clock gate is open. ``scan_en`` is a data input with a buffer tree of
its own, and the shift mode closes with +3.76 ns of setup at SS (``scan_en``
into a clock gate's scan enable) and +9.9 ps of hold at FF (rec-14). In
functional mode ``scan_en`` is held at 0. No capture mode is timed and no
test patterns have been made. The project checks the shift alone, by
simulating it through every chain. That simulation was part of neither
rec-14 nor the layout check, so the shift of route-14's chains is not
measured in these notes.

Spare cells
-----------

Spare cells are placed for metal-only changes. The core is divided into a
grid of 11 columns by 8 rows, so that each region is 25.8 x 25.3 um, and every
region whose rows are at least ten times as long as a group's cells holds one
group. 81 of the 88 regions have room, the fabric band and the SRAM pin
channels included; the 7 without room lie under SRAMs. The groups go in after
the clock trees, on sites that the placed cells leave free, so that they
change neither the placement nor the trees. Each cell of a group stands on
the free site nearest its own point of a lattice of 1.5 by 1.08 um around the
region's centre.

.. list-table:: Cells of one group
   :header-rows: 1
   :widths: 30 12 14 44

   * - Cell
     - Per group
     - In the block
     - Use
   * - ``INVx2_ASAP7_75t_L``
     - 4
     - 324
     - inverter, or the select inverter of a multiplexer
   * - ``NAND2xp5_ASAP7_75t_L``
     - 6
     - 486
     -
   * - ``NOR2xp33_ASAP7_75t_L``
     - 6
     - 486
     -
   * - ``AOI22xp5_ASAP7_75t_L``
     - 2
     - 162
     -
   * - ``OAI22xp5_ASAP7_75t_L``
     - 2
     - 162
     -
   * - ``AO22x1_ASAP7_75t_L``
     - 3
     - 243
     - 2:1 multiplexer with an inverter on the select, since the kit has
       no multiplexer cell
   * - ``BUFx4_ASAP7_75t_L``
     - 2
     - 162
     -
   * - ``SDFHx1_ASAP7_75t_L``
     - 3
     - 243
     - the design's scan flop
   * - ``TIELOx1_ASAP7_75t_L``
     - 1
     - 81
     - holds the group's inputs low

A group has 29 cells and 3.02 um2, and the block 2,349 cells and 244.5 um2,
which is 1.14% of the 21,450 um2 of the other standard cells after the
timing ECO (route-14). Every spare cell is free in release 1.4.

Every input of a group, the flops' ``CLK``, ``D``, ``SI`` and ``SE``
included, is on the output of the group's own tie cell, and every output is
open. The tie cell keeps each input on a short signal net of its group, so a
change frees an input by cutting that net in metal and never touches a
supply rail. With all inputs low, each spare gate holds a fixed state and
the flops' clocks stand still. The spare flops are in no scan chain. A spare
flop that a change puts into use stays outside scan unless the change also
stitches it into a chain of its clock.

The cells are named ``spare_rRcC_KIND_N`` (``spare_r5c8_nand2_0``), with row
R counted from the south and column C from the west, both from 0. The tie
cell is ``spare_rRcC_tie`` and its net ``spare_rRcC_low``. The cells are
fixed and marked dont_touch, so that no later repair sizes, moves or removes
them. ``make check`` reports the groups and prints this map of them, north
row first, where ``#`` is a region with a group and ``.`` one without room:

.. code-block:: text

   ###########
   .#####.####
   ######.####
   ######.####
   ###########
   ####.######
   ####.######
   ####.######

Every standard cell lies within 25.6 um of a group's centre, x and y added
(layout check, route-14). The median was not measured on route-14
(route-13's was 11.7 um). The 7 regions without room are those of route-13,
so by region the fabric band holds 11 groups, the SRAM pin channels 30 and
the rest of the core 40 (grid of run record spares-1).

Power
-----

.. list-table:: Power on the testbench's workload at TT (rec-14)
   :header-rows: 1
   :widths: 60 20 20

   * - Group
     - mW
     - release 1.1 (rec-12)
   * - SRAMs
     - 36.5
     - 36.5
   * - sequential cells
     - 16.9
     - 16.8
   * - combinational cells
     - 10.7
     - 10.6
   * - clock network (tree and clock gates)
     - 11.8
     - 13.5
   * - total, of which 2.5 mW leakage
     - 75.9
     - 77.3

The clock network draws 1.7 mW less than in release 1.1. Route-14 has 3,073
clock buffers, 2,428 on ``clk_core`` and 645 on ``clk_ctrl``, which the
timing ECO resizes but does not add to, where release 1.1 had 3,837 (run
record route-13).

The activity covers 22.6 us of the workload run at stall level 0 and comes
from a simulation without cell delays, so glitch power is left out. The SRAMs'
36.5 mW is the 10.5 mW that their Liberty views give on this activity plus
the 26.0 mW that the specification assigns them (2.0 mW for each 256x128 and
1.0 mW for each other macro).

The kit's SRAM views charge 1.345 pJ on each rising and each falling edge of
the clock pin, whether the macro is accessed or not, so a macro clocked in
every cycle draws 3.79 mW at 1.41 GHz from its clock pin alone. Each SRAM
therefore has a clock gate of its own, enabled by its access: the 15 clock
pins see about 2,200 edges per 1,000 cycles instead of 15,000 (release 1.1's
activity, not counted again), and their Liberty power fell from release
1.0's 58.9 mW to 10.5 mW. A real macro that stops its internal clock while
deselected would draw little on an idle edge, so with such a macro release
1.0's SRAM power would have been near this, and the clock gates would save
only the clock pin's input power and the wire to it. The 26.0 mW that the
specification adds per macro does not depend on activity in either case.

The SRAMs have a typical timing and power view only. Their power, and with it
the total above and both IR drops, are therefore estimates, and so is the
timing of every path to or from an SRAM pin, which carries a 10% derate.

Hand-off views
--------------

``make views`` builds the views below from the last stage of the flow. The
LEF abstract and the two timing models are committed under ``views/`` and
the sign-off command holds them to the layout. Release 1.4's abstract equals
release 1.1's in its SIZE, its PIN sections and their order, and its M8 and
M9 obstructions (``make check-frame``), and in fact byte for byte, so the SoC
places and feeds the macro as before. Its timing models are new, written
from route-14.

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

These notes give no run of the sign-off command with the release bars on
route-14. Run rec-14 ran 11 of the sign-off command's checks on route-14
(size, placement, testbench, electrical, slack, power, IR drop, routing,
exceptions, clocks and constraint coverage), and all 11 pass. The others,
DRC, LVS, antenna, the gate-level simulation, coverage and the mutants among
them, were not part of rec-14. The project's equivalence check proves
route-14's final netlist equivalent to the RTL with ``scan_en`` at 0. The
scan shift, the four-state reset simulation, the views check and the frame
check on route-14 are not reported in these notes. The project's clock tree
check passes on route-14 (section Clocks).

The block's static IR drop is above release 1.1's on both rails, so the SoC
grid's share is smaller than release 1.1 gave it (section Power hookup). The
worst point was traced and not fixed in this release (run record route-14).

After placement the router estimates that 14.0% of the die asks for more
than detailed routing can fill, against a target under 4.9%, 10.0% on
route-13 and 9.5% in release 1.1. Global routing ends without overflow and
detailed routing without a violation, so that margin matters to a later
change of the RTL, not to the delivered layout (run record route-14).

The standard cells take 21,450 um2 after the timing ECO without the spare
cells (21,695 um2 with them), 384 um2 (1.8%) more than at release 1.0. The
timing ECO adds 289 hold buffers, where route-13's added 2,391 and release
1.1's 198, and the excess lies in placement and in global routing's repair
to the ECO's margin (run record route-14).

The SRAMs have a typical view only, so the timing of every path to or from
an SRAM and the SRAM power are estimates.
