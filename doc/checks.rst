Palau-ELR project checks
========================

The sign-off command judges most of the design. Four short scripts of the
project cover what it does not: a scan shift through every chain of the
layout netlist, a four-state run in which no control output is unknown after
reset, the testbench at every lane count, and the two clock trees against the
plan. ``make own-checks`` runs them, and ``make signoff`` runs them after the
sign-off command. Each prints one line that starts with ``PASS`` or ``FAIL``
and its key, followed by its figures. A check that fails while its key stands
in the list of open items (``tb/pending``) leaves the run open, and any other
failure fails it.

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
