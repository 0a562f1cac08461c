Palau-ELR design review
=======================

The plan was reviewed before any design work by reviewers who had no part in
it and who had only the requirements and the plan. They worked concrete cases
through it and recomputed its budgets, and reported only faults that they
could show with a failing case. Rows DR1 to DR14 come from that review. Rows
R1 to R6 come from a second review of the revised plan. Every finding stood,
and the plan was changed as the Fix column says. Rows C1 to C3 record the
three changes made to the frozen RTL, each with the failing case that called
for it. Rows S1 to S5 are the faults found when the interface was swept for
requests that meet on one register, line, ID or link, worked against the
plan, the models and the RTL. Their fixes lie in the RTL or the interface,
as the Fix column says.

The last column names what covers each finding and its result. A top-level
bench run is named by its case, and the three runs of the ``small`` case by
their options (Top-level testbench, section Runs). All twelve bench runs pass
on the committed RTL. Unit benches are those of ``tb/unit``, the Murphi
models are those of the plan (section Model check), ``reset_x`` and the lane
check are described in the Palau-ELR project checks, and flow runs are named
by their run record. Where no run checks a finding, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 32 23

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR1
     - An 8x8 inter-layer block whose base window starts at any of seven of
       the eight sample positions in a 128-bit word needs two words in each
       of its eight window rows. With both words in one SRAM the window takes
       16 reads, and the first sample leaves 25 cycles after the descriptor,
       over the limit of 24.
     - high
     - Even and odd words of a base row are kept in two luma SRAMs, so one
       window row arrives a cycle, and the base read starts from the decoded
       position. The start path stays within 24 cycles (plan, section Start
       of an inter-layer block).
     - ``il_offsets +latency_check`` (64 blocks at every word offset, luma-first
       and chroma-first, each held to 24 cycles) passes with a worst start of
       23 cycles, as does the workload's ``il_start_cycles`` (23). The
       inter-layer path's unit bench holds its own share to 14 cycles.
   * - DR2
     - Two lanes on a 16x16 inter-layer block at ratio 2.0, each with its
       own 8x8 window, need 24 words per output row against two a cycle, so
       each lane gives a quarter of a sample a cycle.
     - high
     - The lanes share one strip window of eight base rows that moves down
       one base row at a time, and blocks are walked in strips 16 samples
       wide.
     - Bit-exact in ``workload``, ``il_offsets`` and ``ratios``. The rate is
       measured but asserted nowhere: the inter-layer path's unit bench gives
       1,817 to 1,940 samples per 1,000 cycles on resident 16-wide passes,
       against 2,000, and ``+rate_check`` is not among the runs.
   * - DR3
     - A bi-predicted block over a reference row alternating 0 and 1023 with
       half-sample vectors in both directions gives intermediates from
       -16,880 to 33,247, which a 14-bit park cannot hold.
     - high
     - The park holds p - 8192 in 16 bits (-25,072 to 25,055).
     - ``bipred_extremes`` (intermediates of -16,880 and 33,247, weights and
       offsets at the ends of their fields), bit-exact with the model. Passes.
   * - DR4
     - Picture n uses bank 0, where index 0 names picture A, and picture n+1
       uses bank 1, where index 0 names picture B. Tags that hold the
       reference index let B's lookups hit A's lines. A CbCr line at the
       coordinates of a luma line also hits.
     - high
     - Tags hold the picture buffer slot and the plane. Each bank maps list
       and index to a slot, and a slot invalidate clears the slot's lines
       once its pending fills have landed.
     - ``banks +bank_rewrite`` (equal indices naming other slots in the two
       banks, luma and CbCr lines at equal coordinates) passes. A slot given
       another picture and invalidated while lookups run is covered only by
       the reference cache's unit bench and the Murphi message model, which
       pass.
   * - DR5
     - An 8x8 bi-predicted block needs 132 lookups for 96 samples. With the
       pending bit in the tag word each miss costs four tag cycles, and
       2160p60 fails once more than 12% of lookups miss.
     - medium
     - Pending state is kept in the miss table, which every lookup compares,
       so a miss costs one tag write and up to 37% of lookups may miss. The
       tag budget is derived for each block size.
     - ``workload``: ``bipred_samples_per_kcycle`` is 537 against the goal of
       529. Only the goal judges the figure, since the bench itself passes at
       any rate.
   * - DR6
     - A burst merged from lines 254 to 256 of a luma row with a 7,680-byte
       pitch crosses a 4 KB boundary, which AXI4 forbids. About 4,000 such
       points lie in each plane.
     - high
     - Fills and base fetches are split where address bit 12 changes.
     - ``burst4k`` at stall level 2 passes, and the fabric model rejects an AR
       that crosses 4 KB in every run. The reference cache's unit bench splits
       lines 255 to 257 of a row at the page end.
   * - DR7
     - A fill outstanding at a core reset leaves its way pending in the tag
       SRAM, which no reset reaches, and the next block that needs the line
       waits forever. At power-on the tags are unknown.
     - high
     - After every core reset the 256 tag words are written clear, one a
       cycle, and temporal lookups wait for the sweep. Pending state lives in
       the miss table, which the reset clears.
     - ``small +core_resets=2`` (two core resets with reads outstanding, a
       read held on AR and a beat held on ``rec_``, the links offering their
       next block in the first cycle after each) passes. So do the
       four-state check ``reset_x``, with no unknown control output, and the
       Murphi message model.
   * - DR8
     - A core reset alone in mid-block drops 20 of 48 residual beats. The
       inverse transform, which is not reset, sends the other 28, and every
       later block is shifted.
     - medium
     - ``rst_core_n`` alone is the reset of the core clock's video pipeline.
       The parser, the inverse transform and the in-loop filter are reset
       with the block, so every link restarts at a block boundary.
     - ``small +core_resets=2``: the link models restart with the first block
       not completed and every later block is bit-exact. Passes.
   * - DR9
     - While ``m_axi_arready`` is low, a control reset or a register write
       changes ``m_axi_arcache`` under a presented request. A reset picture
       width of 0 makes Clip3(0, W - 1, x) give -1 and an address below the
       plane.
     - medium
     - Each AR entry carries its own ARCACHE and ARPROT, copied when the
       request is queued. The register reset values describe a legal picture
       (3840x2160 over 1920x1080, ratio 2.0).
     - ``small +ctrl_reset +regtest`` (a control reset while a read waits on
       AR with ``m_axi_arready`` low, and reads of the blocks decoded under
       it held inside the reset values' pictures) and ``small +read_errors=2
       +attr_write`` (``AXI_ATTR`` written under a waiting AR) pass. The
       fabric model checks ARCACHE, ARPROT and a stable AR in every run.
   * - DR10
     - With ``m_axi_arready`` captured in a flop, the AR register cannot tell
       at edge k whether edge k completed the handshake, so a request is
       either issued twice or withdrawn. ``rec_`` fails the same way. The
       pin count of the fabric port was also wrong (197 where it is 192).
     - high
     - ``m_axi_arready`` drives its capture flop and the enable of a clock
       gate at the pin, which clocks the AR output register and the AR
       queue's read pointer. ``rec_ready`` enables the output register
       directly.
     - Every run but ``workload`` stalls ``m_axi_arready`` and ``rec_ready``
       at random, and the bench fails on a withdrawn or changed AR or
       ``rec_`` beat and on a reused ID. All pass, as does the fabric port's
       unit bench. The gating check is part of sign-off's timing, which has
       not run. In run record route-1 it missed by 4.9 ps after the clock
       tree and was not among the failing endpoints after extraction.
   * - DR11
     - Eleven 16.72 um SRAMs in one north tier with 12 um pin channels need
       256 um plus halos, against a core 255 um wide, and the lower tier
       cannot take one.
     - high
     - The large SRAMs form two tiers, the reference cache in the north-east
       corner and the base tile cache in the south-west corner. Pin channels
       are 18.4 um wide, so that every row beside a macro is at least 14 um
       long (the 12 um channels first planned left 8 um). The core is sized
       from the synthesized cells, 284 x 203 um at two lanes (plan, section
       Floorplan).
     - Runs place-1 to place-3: the layout check (utilization, macro
       orientation and halos, row widths, pin sides, among 55 items) passes,
       and it fails on a copy with a turned SRAM and a cut scan input.
   * - DR12
     - At ``LANES`` = 3 a ``rec_`` beat needs 36 bits, and the park takes 42
       bits a cycle through a 32-bit port, so the third lane adds no
       throughput.
     - medium
     - ``rec_`` carries at most two samples a beat. ``LANES`` = 3 stays legal
       but is not used to reach the cell count.
     - The lane check runs the top-level bench on the ``small`` case at
       ``LANES`` = 1, 2 and 3 and passes at each. Synthesis gives 87,600 and
       136,100 cells at one and three lanes.
   * - DR13
     - The interpolation lane's 15 horizontal rows for 8 output rows give
       545 samples per 1,000 cycles for 8x8 bi-predicted blocks, not the
       1,000 assumed.
     - medium
     - The horizontal stage gives two results a cycle. The tag SRAM then
       bounds 8x8 bi-predicted blocks at 727 samples per 1,000 cycles, a 27%
       margin over 2160p60.
     - ``workload``: ``bipred_samples_per_kcycle`` 537 against 529. Paired
       steps, two horizontal results a cycle, carry every temporal block of
       the bench runs bit-exact. No run asserts their rate: the temporal
       path's unit bench times repeated passes against a bound that single
       steps would also meet.
   * - DR14
     - At ratio 1.0 the luma window of a CTB is 71 rows of 10 words, 710
       words, against 512 in each half of the base cache.
     - medium
     - Ratios from 1.5 to 2.0 are supported. A scale factor outside 32768 to
       43691 sets ``STATUS.ratio_error``, and no descriptor is accepted.
     - ``ratios +ratio_check``: factors for 1.0 and 1.49 set
       ``ratio_error``, a waiting descriptor is not taken and nothing is read
       for 300 cycles, and the legal ratio then lets it go. Passes.
   * - R1
     - A block bi-predicted from one temporal and one inter-layer reference
       cannot be described, and the combiner has no way to average an
       upsampled pass with a temporal one.
     - high
     - Each list has its own inter-layer flag in the descriptor (``il_l0``,
       ``il_l1``). Either pass of such a block takes its samples from the
       upsampling lanes (u << 4), into the park or into the combiner.
     - ``banks`` and ``bipred_extremes`` (inter-layer list 0 with temporal
       list 1 and the reverse, in both banks), bit-exact with the model.
       Pass.
   * - R2
     - Two lookups of one set are in flight. Both read the same tag word,
       both miss, and each writes the whole four-way word from its own old
       copy. The single-port tag SRAM takes whole words, so the second write
       restores an old tag over the line that the first has just allocated,
       and a later lookup hits data that is not there.
     - high
     - A lookup whose set was written after its tag read is repeated before
       it may hit or allocate. No allocation is made in a set between the
       invalidate pass's read and write of its word.
     - The Murphi pipeline model passes with the rules and fails without them
       (plan, section Model check). Its counterexamples are cases of the
       reference cache's unit bench, which passes.
   * - R3
     - The clock gate of the AR output register and queue read pointer is
       closed while ``m_axi_arready`` is low, so a synchronous reset never
       reaches the registers behind it and ``m_axi_arvalid`` can stay
       unknown after power-on.
     - high
     - The gate is also open while both resets are asserted. A core reset
       alone leaves the AR queue as it is: its remaining requests are issued
       and their data dropped, as for reads already outstanding.
     - ``small +core_resets=2`` (a core reset with a read held on AR behind a
       low ``m_axi_arready``) and the four-state check ``reset_x`` pass. The
       fabric port's unit bench queues requests behind a low
       ``m_axi_arready`` at six core resets, sees them issued and their beats
       dropped, and passes.
   * - R4
     - One table of 16 slots, weights and offsets per bank cannot serve a
       bi-predicted block whose two lists use one index for different
       pictures or weights.
     - high
     - Each bank has a table for each list (slot, weights and offsets),
       selected by list and index.
     - ``banks +bank_rewrite`` (both lists with equal indices naming different
       slots and weights) passes. The rewrite in that run changes and
       restores bank 0 once, before its first block.
   * - R5
     - The strip window of three words is too narrow at ratio 1.5. The
       second strip at 1.5 needs base samples 7 to 24, which lie in four
       words.
     - high
     - The window is wide enough for every strip from 1.5 to 2.0, four luma
       words and five CbCr words, because CbCr words interleave Cb and Cr.
     - ``ratios`` (ratio 1.5 across, 16-wide strips at every start column)
       and ``il_offsets``, bit-exact. Pass.
   * - R6
     - A block decoded during a control reset fetches reference lines from
       the reset values of the slot addresses. The lines stay tagged with
       their slot, and later blocks hit them once the registers are restored.
     - medium
     - After a control reset, software must invalidate every slot once the
       blocks decoded during the reset have left and the registers are
       written again, and before it sends further descriptors (interface,
       section Resets).
     - ``small +ctrl_reset +regtest``: every slot is invalidated after the
       reset, and the later blocks are bit-exact. Passes.
   * - C1
     - ``rst_core_n`` is low for a single cycle while beats stream, with the
       output empty, so that the combiner takes a beat in the cycle in which
       only the pin stage is in reset. The output register, reset from the
       pin flop alone, leaves reset at the edge at which the combiner enters
       it and lets out a beat of a dropped block (block 9 beat 0 at cycle
       5533 of ``small +core_resets=2 +short_reset``).
     - high
     - The output register stays in reset through both reset stages, so
       ``rec_valid`` is low at edges 2 to R + 2 and a reset pulse of any
       length drops every block in flight (interface, section Resets).
     - ``small +core_resets=2 +short_reset`` passes in the bench check on
       commit 178c8b7, as do the other nine runs. That RTL has not been laid
       out, and the same change in commit 022a077 overflowed global routing
       (run route-6).
   * - C2
     - From a random power-up state the netlist drives ``m_axi_arvalid``
       high at the first two edges of a power-on reset, before the reset
       tree reaches the AR register, and a fabric that does not wait for the
       reset to end takes the read (netlist simulation of signoff-2). AXI4
       wants ARVALID low during reset.
     - medium
     - ``m_axi_arvalid`` and ``m_axi_rready`` reset straight from the two
       pins, and the register slave's readies and valids from
       ``rst_ctrl_n``, so that they are low from edge 1 of a reset
       (interface, subsection Outputs during a reset).
     - The testbench asserts each of these outputs low at exactly those
       edges in every reset run, and its fabric ignores ARVALID only at edge
       0 of a power-on reset. The bench check passes (rec-7).
   * - C3
     - The core reset ends one ``clk_core`` edge after the control reset
       starts, so that both pins are low at a single edge, which falls
       between two ``clk_ctrl`` edges. The two pin flops are never set
       together, so ``rst_all`` stays low, the AR queue and the ID table keep
       reads that the fabric has dropped, ``m_axi_arvalid`` is 1 at edge
       R + 1, and no beat leaves after block 114 of 130 (bench-3, row S4).
     - high
     - A ``clk_core`` flop records both pins low at one edge, and it sets
       ``rst_all`` and holds ARVALID and RREADY low at the next edge, so
       that any overlap is a power-on reset, as the interface states.
     - ``edges +inval_reset +overlap_resets=2`` passes with its single-edge
       overlap (bench-fix2, sign-off's lock, design and bench checks on the
       RTL with the flop).
   * - S1
     - An ``INVALIDATE`` of slot 3 is in its clearing pass at set 100 when
       ``rst_ctrl_n`` is asserted alone. The control reset sets
       ``inval_seq`` to ``inval_done_seq``, so ``inval_busy`` reads 0, but
       the pass goes on over sets 100 to 255 with the reset slot number 0.
       Software writes ``INVALIDATE`` for slot 5 at once, and the running
       pass takes that write as its own. It clears slot 5 only in the sets
       it has not yet reached and ends with ``inval_busy`` at 0, so lines of
       slot 5 in sets 0 to 99 stay valid and later blocks hit them. An
       ``INVALIDATE`` handshaken at edge 0 of the reset starts such a pass
       too.
     - medium
     - After a control reset software waits until ``STATUS.busy`` reads 0
       before it writes the registers and ``INVALIDATE`` (interface, section
       Resets). ``busy`` stays 1 until the pass ends. The RTL is unchanged.
       A pass that stopped at the control reset, or an ``inval_busy`` that
       covered the pass, would remove the hazard, and that choice is open.
     - ``edges +inval_reset +overlap_resets=2``: slot 1 holds an older
       picture for the first 43 blocks, takes its new one and is
       invalidated, and the control reset falls in the clearing pass
       (``STATUS`` 0x14 in the cycle before it). Software waits for
       ``busy``, writes the registers, invalidates every slot and slot 1
       again, and every later block is bit-exact. That part passes in
       bench-3, and software that writes ``INVALIDATE`` at once and skips the
       rest hits stale lines of slot 1. The run as a whole fails on its
       single-edge overlap (row S4).
   * - S2
     - ``EL_PITCH`` or ``SCALE`` is written while blocks run. The temporal
       path takes the pitch at every pass, so later passes of a block read
       rows at the new pitch and earlier ones at the old, and cached lines,
       tagged by slot, row and line, keep the rows read at the old pitch for
       every later block. The upsampling path steps by the new factor in
       mid-pass. The interface restricted writes to the banks alone.
     - medium
     - The global picture registers are written only while ``STATUS.busy``
       is 0 and no descriptor is offered, and every slot is invalidated
       after a write to ``EL_PITCH`` (interface, section Registers). A
       write also drops every base window.
     - No run writes these registers while blocks run, and no check holds
       software to the rule.
   * - S3
     - The parser sends the descriptor of a 64x64 block only after the
       inverse transform has delivered all of its 3,072 residual beats. The
       residual buffer holds 1,024 residuals (512 beats) and drains only as
       the block is processed, so ``resid_ready`` stays low after about 512
       beats and neither link moves again.
     - medium
     - The parser and the inverse transform never make one link wait for a
       transfer on the other (interface, section Requests on one resource).
     - No run. The bench's link models send independently of each other.
   * - S4
     - ``rst_ctrl_n`` is asserted alone while ``rst_core_n`` is held for a
       core reset with reads outstanding. Both pins are low at one edge, so
       the fabric port clears its ID table and AR register and withdraws a
       presented read. After the reset, new reads reuse IDs whose old reads
       the fabric has not finished, and the old beats land as the new reads'
       data.
     - high
     - Both pins low at one ``clk_core`` edge make a power-on reset, so the
       SoC resets the fabric with it and overlaps the two resets at no other
       time (interface, section Resets).
     - ``edges +inval_reset +overlap_resets=2`` overlaps the resets twice
       with reads outstanding, and the fabric model drops them as at
       power-on. Both pins low for 20 ``clk_core`` edges recover bit-exact,
       with the power-on edge checks met, and a fabric left un-reset fails
       on reused IDs. Both pins low at a single edge, between two
       ``clk_ctrl`` edges, failed in bench-3 (row C3) and pass since the
       RTL records that edge.
   * - S5
     - The interface gave ``STATUS`` as 0x8 while the tag sweep after a core
       reset runs. ``busy`` is set during the sweep as well, so ``STATUS``
       reads 0x18, and a check written from the interface fails.
     - low
     - The interface gives 0x18 and names everything that ``busy`` covers.
     - No run. The register test masks bits 2 to 4 of ``STATUS``, and the
       reset runs test bit 3 alone.

Invalidate-all change
---------------------

Release 1.2 adds bit 4 of ``INVALIDATE``, which invalidates every slot in
one pass, as a metal-only ECO on the layout of release 1.1 (plan, section
Release 1.2). The plan of the change was reviewed in the same way, by a
reviewer who had no part in it, and rows E1 to E5 are the faults that stood.
Row E6 was found when the change was swept against its RTL patch for
requests that meet on ``INVALIDATE``. The runs named below are those of
release 1.2's sign-off (run record signoff-8), and the unit-bench cases are
those of the patched unit benches, which release 1.3 takes into ``tb/``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 32 23

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - The patch is taken as the whole fan-in cones of the registers that
       the change alters. The new term in the way match of the pass alters
       ``tag_we``, whose cone holds the tag compare of the lookup path
       (about 128 bit compares). Rebuilt from spares, it needs more cells of
       some kinds than the spare groups hold, and it no longer fits in the
       SRAM read cycle.
     - high
     - The patch is derived by hand at named insertion points (the four way
       matches of the pass, its write condition, the drain's fill condition
       and the new flop's load). The resynthesized patched RTL is only the
       reference of the equivalence check.
     - The patch's gate count and kinds in run record eco1-1, and the
       equivalence check of sign-off configuration ``elr_eco1`` against the
       resynthesized patched RTL.
   * - E2
     - The new bit runs from the control registers on ``clk_ctrl`` to the
       reference cache in one 709 ps core cycle, and in places its loads lie
       far from the nearest spare group (none stands in the 16 um fabric
       band). A miss found after the spares are chosen has no legal repair,
       since no cell may be moved or resized.
     - high
     - A trial patch is timed on release 1.1's database before the spares
       are chosen.
     - The trial timing in run record eco1-1, then the sign-off slack on the
       new paths by name (``elr_eco1`` sign-off, slack check, and the
       named-path report of the ECO stage).
   * - E3
     - The proof that release 1.2 equals release 1.1 while bit 4 is never
       written 1 holds ``s_axil_wdata[4]`` at 0. That hides bit 4 of other
       registers, where it is live (ARPROT, the slot addresses, the
       pitches, the weights). A proof without reset fails a correct patch
       whose new flop powers up at 1.
     - medium
     - The proof ties the new flop's data input to 0 in a proof-only copy,
       starts from the power-on reset, and leaves ``s_axil_wdata[4]`` free.
     - ``make eco1-proof`` (the equivalence step on the tied copy against
       release 1.1's RTL) and the unit-bench assertion on when the new flop
       loads (control-register unit bench, patched copy).
   * - E4
     - The base layers of the ECO's database are checked only against a
       rebuild of release 1.1. A changed synthesis input or tool would move
       every cell, while the frozen check and the layer comparison, both
       against that rebuild, still pass.
     - high
     - A committed fingerprint of release 1.1's base layers, which the ECO
       stage checks before it edits anything (plan, section Release 1.2).
     - The ECO stage stopping on a mismatch, seen once on a deliberately
       changed base (the fingerprint check's failure case).
   * - E5
     - Release 1.1 and release 1.2 share one views folder. Renewing release
       1.1's models from the ECO layout makes the rebuilt check of
       configuration ``elr`` fail, or else shows nothing to renew.
     - medium
     - Release 1.2's models are kept under their own names.
     - The views checks of both sign-off configurations.
   * - E6
     - Software written for release 1.2 writes ``EL_PITCH`` and then
       ``INVALIDATE`` with 0x10 on a release 1.1 block. Release 1.1 ignores
       bit 4 and invalidates slot 0 alone, and later blocks that use slot 2
       hit lines read at the old pitch. ``ID`` reads 0x454C5202 in both
       releases, and nothing else tells them apart.
     - medium
     - The interface states that ``ID`` is the same in both releases and
       that software which may run on a release 1.1 block keeps the 16 slot
       writes (interface, section Invalidation). The patch leaves ``ID`` as
       it is. A release number in ``ID`` would let software choose, and that
       choice was left open in release 1.2. Release 1.3 adds ``REVISION``
       in bits 7:4 of ``ID`` (interface, section Invalidation).
     - No run in release 1.2. In release 1.3 every bench run checks that
       ``REVISION`` reads 1, and the mutant ``regs_revision_reads_zero``
       is caught (Top-level testbench, section Hand-written mutants).

The sweep found no fault in the other cases below, each checked against the
patch. The pass over every slot waits for the reads of every slot
("all-pass with reads of several slots outstanding", ``burst4k
+inval_hold``). A write while a pass runs is ignored, with or without bit 4
("write while the pass runs"). Bits 3:0 reach the slot field but neither
the way match nor the drain looks at them while bit 4 is set ("bit 4 with
bits 3:0 not zero"). A core reset ends the pass, and the sweep clears every
line ("core reset in the middle of the pass"). A pass written during the
sweep starts when the sweep ends ("all-pass written during the tag sweep
after a core reset"). A control reset clears the new flop with the slot
field, so the rest of the pass clears slot 0 alone, as row S1 gives for one
slot, and software waits for ``STATUS.busy`` before its one write ("control
reset in the middle of the pass", ``test=small +ctrl_reset``). The flop
keeps its 1 after the pass over every slot ends, but only a pass uses it,
and the next accepted write loads it with the slot ("single-slot write after
an all-pass").

Full-layer revision
-------------------

Release 1.3 takes the invalidate-all change into the RTL, adds ``REVISION``
to ``ID``, and lays the block out again with release 1.1's outline, pins and
M8 and M9 straps (plan, section Release 1.3). Its plan was read for failures
at limits, errors, mode changes and budgets, and rows L1 to L5 are the
faults that stood.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 32 23

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L1
     - A per-layer fit hides the fabric bus. The first net after the port
       buffer of ``m_axi_rdata[105]`` reads 9.6 fF in the flow and 11.3 fF
       at sign-off (+17.7%, coupling along the 128-bit bus), against 3.2%
       on M7 on average, so about 6 ps stays hidden and the fabric inputs
       would read under +1 ps with a margin set from local logic.
     - high
     - The fabric port's nets are a class of their own in the correlation,
       with their own correction in the flow.
     - Run record corr-2, fabric port line; the sign-off's fabric port
       paths at SS.
   * - L2
     - A 2 ps bound on the sum of two differences cannot be met. On one
       parasitics file the sign-off reads more slack than the flow on 5,341
       endpoints, up to 67 ps, which no extraction fit changes, so the
       margin would have no defined value.
     - medium
     - The comparison is split into extraction alone and timers alone, and
       the margin is taken from the unsafe sides only.
     - Run record corr-2, its two tables.
   * - L3
     - Release 1.2's base is rebuilt from the whole flow. A calibrated
       margin or a new spare grid that lands before release 1.2's open
       checks makes make rebuild another base, the fingerprint check stops
       the ECO stage, and none of release 1.2's checks can run.
     - high
     - Release 1.2's open checks land first, with the fingerprint check
       passing on the rebuild at that commit.
     - Run record eco1-2 (the fingerprint check at its commit).
   * - L4
     - The clock tree's growth is traced on a grid that is then replaced.
       New groups go among the fabric port's and the SRAM inputs' flops,
       where a fix found on release 1.1's grid does not reach, and global
       routing is at its edge.
     - medium
     - The grid is settled first, and the growth is traced with two runs on
       one netlist, with that grid and without it, each judged at global
       routing.
     - Run records spares-1 and route-13 (the trees with and without the
       grid on release 1.3's netlist).
   * - L5
     - The SoC's IR share and straps. At 79.6 mW on release 1.1's grid the
       drops reach about 6.6 and 8.1 mV, over what the integration notes
       left to the SoC with its share, and a moved M8 strap passes a LEF
       comparison of SIZE and PIN only.
     - medium
     - Workload power and static IR drop are held to release 1.1's
       figures (77.3 mW, 6.4 mV on VDD, 7.9 mV on VSS), the straps are
       kept, and the LEF comparison covers the M8 and M9 obstructions.
     - Release record 1.3 (IR drop per rail, power, LEF comparison).

Mended revision
---------------

Release 1.4 mends three faults of release 1.3's RTL (the slot address taken
when a pass starts, the power-on reset taken from both pin flops, and
``STATUS.busy``), runs a bi-predicted inter-layer block as one pass, and is
laid out again with trees built on the extraction's estimates (plan,
sections Pass commands, Clocks and resets, and Clock tree, power and test).
Its plan was read in the same way, and rows M1 to M5 are the faults reported.
The reviewer found the one-pass block's weighting and rounding equal to the
standard's bi-prediction for default and explicit weights, its residuals,
strips, sideband, chroma order and lane counts unchanged, and the power-on
reset correct in every order and phase of one-cycle pulses.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 32 23

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M1
     - A lookup presented before a slot's address write and held until after
       the pass, because the reference queue is full, would fetch the old
       picture under a valid tag, if its address were fixed when it is
       presented.
     - medium
     - None needed. The walker reads the slot register again in every
       cycle, a held lookup included, so a lookup takes the address of the
       cycle before it is accepted. Lookups already queued in the cache are
       decided before the pass.
     - ``replace`` (``+slot_replace``), whose held reads keep the walker's
       lookups waiting across the address write: passes.
   * - M2
     - An ``INVALIDATE`` handshaken at edge 0 of a control reset with fills
       of the slot outstanding: ``inval_busy`` reads 0 after the reset, and
       ``STATUS.busy`` shows the pass only if the core's own busy covers a
       pass that waits for its fills.
     - medium
     - None in this release. The mend only adds terms to ``STATUS.busy``,
       so no case reads busy lower than release 1.3 did.
     - Not checked by a run. The ``+inval_reset`` run checks busy only
       before the reset.
   * - M3
     - A one-cycle control reset followed at once by a one-cycle core reset,
       both stages clearing at one ``clk_core`` edge while an invalidation
       is pending, swaps the two sequence values, so a pass over slot 0
       runs after the tag sweep although no invalidation was written.
     - low
     - None. No sample or read is wrong, lookups wait for about 770 cycles
       more, and ``STATUS.busy`` reads 1 meanwhile.
     - Not checked by a run. Found by reasoning on the plan.
   * - M4
     - The timing ECO judged a clock round by the flops' skew alone, so a
       round that moved an SRAM clock gate onto a loaded tap could be kept
       with that SRAM outside 60 +/- 15 ps.
     - medium
     - Each round is judged after routing on the flops' excess and the
       SRAM clocks' misses together, and taken back whole when it loses.
     - Own clock tree check on route-14.
   * - M5
     - The plan gave the ECO's SRAM gate tolerance as 8 ps against the
       flow's 12 ps, and the 64x64 row of the temporal budget gave its
       CbCr as two passes, where a 16x32 CbCr strip is 1,024 samples and
       needs four.
     - low
     - The plan gives 12 ps inside the check's 15 ps, and four passes of
       19 x 6 lines (3,408 lookups a block). The row's limit, the lanes,
       stands.
     - Not a run: the plan's text.
