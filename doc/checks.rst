Palau-ELR project checks
========================

The sign-off command judges most of the design. Four short scripts of the
project cover what it does not: a scan shift through every chain of the
layout netlist, a four-state run in which no control output is unknown after
reset, the testbench at every lane count, and the two clock trees against the
plan. ``make own-checks`` (``scripts/own_checks.sh``) runs them, then holds
the timing ECO's setup slack, with the position loop and the fabric port on
their own lines, to the list of open items and runs the layout rules of
``make check``. Each check prints one line that starts with ``PASS`` or
``FAIL`` and its key, followed by its figures. A check that fails while its
key stands in the list of open items (``tb/pending``) leaves the run open,
and any other failure fails it.

``make signoff`` runs the sign-off command on ``signoff/elr.toml``, then the
own checks, the hand-written mutants (``make mutants``) and the views check
(``make check-views``). Each step runs whatever the verdict of the steps
before it, and any failure gives the whole run exit status 1. The exit status
is printed and kept in ``BUILD/signoff_status.txt``.

Each check also has a broken input, on which it must fail. ``make
own-faults`` runs every check on its broken input and fails unless all four
fail.

.. list-table::
   :header-rows: 1
   :widths: 12 22 33 33

   * - Key
     - Script
     - Passes when
     - Broken input
   * - ``scan_shift``
     - ``scripts/scan_shift.py``
     - every scan flop is on exactly one of the 16 chains, and every chain
       delivers the bits shifted in at its ``scan_out``, delayed by its
       length and inverted as the netlist says
     - a copy of the netlist in which the middle flop of chain 7 takes its
       scan input from the flop before it (``--fault``)
   * - ``reset_x``
     - ``scripts/reset_x.sh``, ``tb/elr_reset_x_tb.sv``
     - no control output of the RTL is unknown from the fourth ``clk_ctrl``
       edge of the power-on reset to the end of a short traffic
     - ``desc_valid`` unknown for three cycles (``--fault``)
   * - ``lanes``
     - ``scripts/lanes.sh``
     - the top-level testbench passes with ``LANES`` at 1, 2 and 3, and the
       ``ID`` register reports that count
     - one bit of the first expected beat flipped in each case (``--fault``)
   * - ``clock_tree``
     - ``scripts/clock_tree.tcl``
     - both trees are built and meet the limits below
     - one ``clk_core`` flop moved to the root net (``CLOCK_TREE_FAULT=1``)

The scripts read ``BUILD`` for the layout and write into ``BUILD/checks``, or
into ``CHECKS_OUT`` where it is set. The simulator is reached through
``SIMULATE``, which the tools' make include sets.

Scan shift
----------

The netlist is that of the newest layout stage in ``BUILD`` (placement,
clock tree, global route, detailed route, final or timing ECO). A stage that wrote only a DEF gets
its netlist written from the DEF by the layout tool. Each chain is traced
from ``scan_out[i]`` back to ``scan_in[i]`` through buffers and inverters,
which gives its length and whether it inverts. Every scan flop has only an
inverted output, so a chain inverts when its flops and inverters together are
odd in number.

The netlist runs in the four-state simulator with the kit's cell models,
copied at run time under the low and super-low threshold names that the
netlist uses, and with the SRAM and clock-gate models of ``tb/models``. The
copies give every flop output 20 ps. The cell models switch in zero time
otherwise, and without that delay a flop behind a deeper branch of a
zero-delay clock tree could take its neighbour's new value. ``scan_en`` is
1, both clock ports carry the same 10 ns clock, and every other input is 0.
Each chain gets its own pseudo-random bits for the longest chain's length
plus 128 cycles, so every chain is compared at its output for at least 128
cycles, starting from the first cycle whose value has passed the whole chain.

Unknowns after reset
--------------------

``elr_reset_x_tb`` runs the RTL in four states with the SRAM and clock-gate
models of ``tb/models``. ``clk_core`` has a 1 ns period and ``clk_ctrl``
twice that, with rising edges aligned. Both resets are held for ten
``clk_ctrl`` cycles. A reset is taken at the second edge after its pin falls,
and the outputs follow two cycles later, so the outputs are watched at every
falling edge of ``clk_core`` from the fourth ``clk_ctrl`` edge on.

After the resets the bench writes ``AXI_ATTR``, reads ``STATUS`` until
``sweep_busy`` clears, and sends one descriptor: an 8x8 block at (64, 64)
with luma and chroma, predicted from list 0 index 0 with the vector (5, -3)
in quarter samples and no residuals. The run ends 64 cycles after the
block's last beat. The fabric model answers every read in order six cycles
after its address, from data made of the address, and holds
``m_axi_arready`` low one cycle in three. The run fails unless the block
leaves within 20,000 cycles and makes at least one fabric read.

These outputs are watched in every cycle: ``desc_ready``, ``resid_ready``,
``rec_valid``, ``m_axi_arvalid``, ``m_axi_rready``, ``s_axil_awready``,
``s_axil_wready``, ``s_axil_bvalid``, ``s_axil_bresp``, ``s_axil_arready``,
``s_axil_rvalid`` and ``s_axil_rresp``. The AR payload, ``rec_data`` and
``s_axil_rdata`` are watched while their valid is high. ``scan_out`` is not
watched.

Lane counts
-----------

For each of ``LANES`` = 1, 2 and 3 the reference model writes the ``small``
case for that count (``model/gen_cases.py --lanes N``) into the build
folder, and the top-level testbench runs it with ``+seed=1 +stall=1``. The
bench overrides no parameter, so a second root module sets the design's
``LANES`` by ``defparam``. The bench opens cases only under ``tests/cases``,
so the script names the case by a path relative to that folder.

Clock trees
-----------

The check reads the newest DEF among the clock tree, global route, detailed
route, final and timing ECO stages. When no such stage exists, or the placement is newer than all
of them, there is no tree and the check fails. ``CLOCK_TREE_DEF`` names
another DEF. The clocks are created as in the functional mode, with the same
port driver and ``scan_en`` at 0, and propagated through the tree with the
slow Liberty files and no derates. On a routed database the parasitics come
from the stage's SPEF where it is as new as the DEF, and are extracted from
the wires otherwise. Before routing, and on the broken copy, they are
estimated from the placement, with clock wires at the resistance and
capacitance of M5.

A flop's arrival is the late arrival of the rising edge at its clock pin.
SRAMs and clock gates are not counted among the flops.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Rule
     - Limit
     - Source
   * - flops on one clock net
     - at most 100
     - a built tree; before the tree the ports drive thousands
   * - skew of each tree, latest less earliest flop arrival
     - 30 ps
     - plan, Timing budgets
   * - ``clk_ctrl`` mean arrival less ``clk_core`` mean arrival
     - within 30 ps
     - plan, Clock tree, power and test
   * - each SRAM clock pin ahead of the ``clk_core`` flops' mean
     - 45 to 75 ps
     - plan, Clock tree, power and test (60 ps)

The SRAM window is the flops' 30 ps skew allowance, centred on the planned
60 ps lead.

Layout rules
------------

``make check`` holds the layout after the clock trees (``cts.def``) and the
flow's settings to the floorplan and scan targets
(``scripts/check_layout.py``), and continuous integration runs it on every
landing. The tree stage is the first that holds the spare cells, because the
spare groups are placed on free sites after the trees are built. The check
covers the settings of halo, row width, chains and routing layers; the die
and core against the frozen outline; the starting utilization and aspect;
each SRAM's orientation, legality, spacing and keep-out; row widths; every
signal pin against its place in ``flow/pin_placement.tcl``, to within half a
nanometre; the pin sides and layers and the supply pins on M9; the supply
connections of every cell and both grids; every flop a scan flop, the 16
chains from their ``scan_in`` to their ``scan_out``, one clock each and
within 10% of each other in length; the share of super-low Vt cells; and no
signal wire above M7.

The spare cells are checked by these rules:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Rule
     - Passes when
   * - ``spare mix``
     - every group holds the mix of ``SPARE_CELLS`` and one ``SPARE_TIE``
       cell, and every spare cell's name gives its region
   * - ``spare area``
     - the spare cells take 1% to 2% of the area of the other standard
       cells (taps, fillers and decaps not counted)
   * - ``spare coverage``
     - every region of the ``SPARE_GRID`` whose rows are at least
       ``SPARE_ROOM`` times the width of a group's cells holds a group
   * - ``spare placement``
     - every spare is fixed inside the region that its name gives
   * - ``spare reach``
     - every standard cell lies within 30 um of the nearest group, measured
       from the cell's centre to the group's centre with x and y added
   * - ``spare connections``
     - every input of a group is on the group's own tie-low cell, no cell
       outside the group and no port is on that net, and every output is
       open

``scripts/check_layout_fails.sh`` then writes a broken copy of the DEF: one
SRAM turned by 180 degrees, one scan input cut, one signal pin moved by one
track, every group of one grid row removed, and in a group of another row one
cell freed and an inverter's output put on the group's tie net. The check must
report the macro orientation, the chains, the frozen pin placement, and the
coverage, reach, placement and connections of the spare cells, or the target
fails.

Hand-written mutants
--------------------

``make mutants`` (``tb/mutants.mk``) runs ``scripts/mutants.sh`` on the
repository's RTL. Each patch in ``tb/mutants`` is applied alone to a copy of
``rtl/``, and the copy runs the unit benches of the control registers and
the reference cache and every run of ``design.json`` that writes
``INVALIDATE`` bit 4 (``+ctrl_reset`` and ``+inval_hold``). A mutant is
caught when one of them fails, or hangs past its time limit (900 s for the
unit benches, 600 s for each run). The unmutated copy runs first and must
pass. The script exits 1 when the unmutated copy fails, a patch does not
apply, a mutant survives, no run writes bit 4 or ``tb/mutants`` holds no
patch. The mutants and the runs that catch them are listed in the testbench
notes (Top-level testbench, section Hand-written mutants). Continuous
integration runs the target on every landing, and ``make signoff`` after the
own checks.

Hand-off views
--------------

``make views`` writes the views of the last layout stage, the timing ECO,
into ``BUILD/views``. ``VIEWS_LAYOUT`` names the stage's files without their
extension and defaults to ``BUILD/eco``. The abstract and both timing models
are also committed in ``views/``. ``make views-update`` copies them there
from the build, and the sign-off's ``rebuilt`` check compares the committed
copies with the built ones. On the layout of run route-5, ``make views``
took 104 s on four threads, and 72 s as ``make -j3`` with one thread for each
job.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``elr.gds``
     - the layout merged with the SRAMs' layouts and filled, copied from the
       GDS stage
   * - ``elr.lef``
     - outline, signal pins as placed, supply pins ``VDD`` and ``VSS`` on the
       M9 straps, obstructions on M1 to M8 (committed)
   * - ``elr_ss.lib``, ``elr_ff.lib``
     - timing models of the functional mode at SS (0.63 V, 100 C) and FF
       (0.77 V, 0 C) (committed)
   * - ``elr.v``, ``elr_pg.v``
     - the routed netlist without fillers, without and with supply pins
   * - ``elr_slow.spef``, ``elr_fast.spef``
     - parasitics of the routed layout
   * - ``elr_func.sdc``, ``elr_shift.sdc``
     - constraints of both modes, in ps and fF

The router uses the margin between the core and the outline for signal wires
on M2 to M7, so the obstructions cover the whole outline and not the core
alone. M8 holds only the supply mesh under the M9 pins and is obstructed as
well. Each signal pin is left open by one pitch around it, so that a wire of
the top can reach it. The only metal left uncovered is the wire of each pin
for that pitch behind it. The obstructions are marked with the layer's least
width (``DESIGNRULEWIDTH``), which is the width of every wire near the pins.
As wide metal they would keep a top wire 72 nm away from the edge of each
cutout on M4 and M5, and the top's router then found no access point to the
pins.

The kit has one set of extraction rules, with no corner variation of
resistance or capacitance. Both SPEF files are therefore copies of the one
extraction of the timing ECO, and the corners differ only in the libraries of
the cells and SRAMs.

The constraints are read on the routed layout and written out again, so that
they need neither the sign-off's helper nor the layout database. Each budget
then stands as a plain number against the register whose clock arrival is
nearest the mean, as the functional constraints define it. Port drivers are
left out. OpenSTA read ``elr_func.sdc`` with ``elr.v``, ``elr_slow.spef`` and
the SS libraries and gave +6.0 ps setup and +3.9 ps hold, in 3 minutes. That
run was made once, outside ``make views``.

Each model is written in a session that has only its own corner's libraries.
With both loaded, the fast model would get the slow clock-to-output delays.
The models are written from the functional constraints without port drivers,
because the model would count the clock port's driver into every arc. The
setup and hold checks of a model's inputs contain the block's 5% variation,
but its delays from a clock to an output are nominal. A top must derate the
instance's cell delays by 5% early and late, as the block derates its own
cells. Without that derate the output slacks of the check below came out 12
to 36 ps too large. ``scan_en`` has no arcs in the models, since it is held at
0 in the functional mode.

Hold at the fabric port's data inputs depends on the slew that drives them.
With an ideal input, as in the views' constraints, ``m_axi_rdata[124]``,
``[108]`` and ``[54]`` miss hold at FF by up to 2.5 ps in the layout tool's
timing. With the ``BUFx2`` driver of the functional constraints, the
sign-off's worst hold at FF is +7.4 ps (run signoff-3). A top must therefore drive these inputs no faster than that
driver, or add delay in front of them.

Views check
-----------

``make check-views`` times each model alone in a small top and compares every
port's slack with that of the flat block on its routed layout. It also checks
the abstract. ``scripts/check_views.sh`` runs these steps, each timing step at
both corners with only that corner's libraries loaded:

#. The flat block is timed from the routed database and its SPEF, with the
   budgets of ``constraints/views_budgets.sdc``, propagated clocks and the
   derates of the functional constraints. The mean clock arrival at the
   registers of each clock is measured first, by the sign-off's helper.
#. A top is generated from the abstract's pins, one port for each pin under
   the same name, with the model as its only instance. OpenROAD times it with
   the same budgets and the arrivals of the first step, propagated clocks and
   the 5% derate on the instance.
#. ``scripts/check_views.py`` takes each port's worst setup and hold slack,
   of the paths from an input or to an output, and compares the two.
#. At SS the top is then floorplanned with the block placed on the common
   grid of all track pitches, its ports are placed on the die edges, and the
   router wires every port to its pin.
#. The abstract's geometry is read: every signal pin on the outline, no
   obstruction over a pin, M1 to M8 at least 99% obstructed, and the supply
   pins on M9 alone.

The budgets are those of the functional constraints, given as plain numbers
(461 ps on the fabric port, 320 ps on the descriptor, residual, reset and
scan ports, 285 ps on ``rec_``, 700 ps on the register slave). They count from
the mean clock arrival at the block's registers. The top has no registers, so
the arrival measured on the layout is added to every input delay and taken
from every output delay, on both sides alike.

The check fails when a slack differs by more than 5 ps, when a port is timed
on one side only, when nothing is timed, when the pins of the abstract or the
model, or the ports of the netlist, differ from the layout's ports, when a
net of the top is left unrouted or with a router violation, or on a fault of
the abstract's geometry. 5 ps is the margin to which the flow repairs setup
and hold at every endpoint (``SETUP_MARGIN``, ``HOLD_MARGIN``), so a model
that is true within it cannot show a closed port path as failing, nor hide a
failing one, by more than the flow itself allowed for. The clock ports are not
compared.

.. list-table:: Views check on the layout of run route-5
   :header-rows: 1
   :widths: 12 16 16 36 20

   * - Corner
     - Ports timed
     - Slacks compared
     - Largest difference
     - Over 5 ps
   * - SS
     - 498
     - 996
     - 0.94 ps (``s_axil_rdata[7]``, setup)
     - 0
   * - FF
     - 498
     - 996
     - 0.56 ps (``rec_data[25]``, setup)
     - 0

Of the other 73 signal ports, the two clocks are not compared, and the
unread inputs, the constant outputs and ``scan_en`` are untimed on both
sides. All 571 nets of the
top were routed with no router violation. The check took 69 s on four
threads, of which about 40 s were the routing.

``make check-views-fails`` runs the check on three broken inputs, in 20 s,
and passes only if each fails as stated:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Broken input
     - Failure
   * - the SS model with the late delay tables from ``clk_core`` to
       ``rec_valid`` scaled by 1.02
     - setup slack of ``rec_valid`` 10.6 ps away from the layout's
   * - the abstract without ``DESIGNRULEWIDTH``
     - the router finds no access point to a pin
   * - the abstract with an obstruction over the ``clk_core`` pin
     - ``clk_core`` is covered

The check compares the models with the layout tool's own timing, not with the
sign-off's. On the same layout and SPEF at SS, OpenSTA gave port slacks up to
13 ps (setup) and 19 ps (hold) away from the layout tool's. 39 ports differed
by more than 2 ps in setup, 21 of them ``s_axil_rdata``, and 78 by more than
5 ps in hold, most of them ``desc_data``. That comparison took six minutes
and was run once, at SS only, outside the check. The router reaches a pin under an obstruction,
so only the geometry step finds a covered pin.
Paths between registers, the shift mode, pulse width and the abstract's
metal against the GDS are not checked here.

Abstract against release 1.1
----------------------------

Release 1.3 keeps release 1.1's outline, pins and M8 and M9 supply straps.
``scripts/lef_compare.py`` compares a built abstract with release 1.1's
(``views/elr.lef`` at commit bf0a247) and passes only when the macro name, the
``SIZE``, the pin names and their order, every ``PIN`` section and the
obstructions on M8 and M9 are equal. It reports the obstructions of the other
layers without judging them, and fails when a part cannot be read. It fails on
a copy of release 1.1's abstract with one edge of its M8 obstruction moved.
Make does not run it.

Release 1.1's abstract obstructs M8 with one rectangle over the whole
outline and has no M9 obstruction. The M9 straps are the shapes of the
``VDD`` and ``VSS`` pins and are compared with the ``PIN`` sections, while
the M8 straps lie under the obstruction and do not appear in the abstract.

Release 1.2
-----------

Release 1.2's own checks (the base fingerprint, the confinement proof, the
mask comparison, the layout rules of the metal-only change, the equivalence
step on its netlist, its mutants and its views check) run from release 1.2's
commit c12dbb2, which holds their make targets and scripts. Its mutants of the
invalidate-all logic have moved to ``tb/mutants`` and run on the repository's
RTL.
