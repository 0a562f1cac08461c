Palau-ELR design review
=======================

The plan was reviewed before any design work by reviewers who had no part in
it and who had only the requirements and the plan. They worked concrete cases
through it and recomputed its budgets, and reported only faults that they
could show with a failing case. Rows DR1 to DR14 come from that review. Rows
R1 to R6 come from a second review of the revised plan. Every finding stood,
and the plan was changed as the Fix column says.

The last column names the bench run (by its case), the flow run or the Murphi
model that covers the finding. A run marked open does not exist yet or has
not passed.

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
       window row arrives a cycle. Each row is filtered horizontally as it
       arrives, the vertical filter accumulates, and the base read starts
       from the decoded position. The start path is 21 cycles.
     - Bench run ``il_offsets`` (every block at each of the eight word
       offsets, luma-first and chroma-first, asserts 24 cycles or fewer) and
       the workload's figure ``il_start_cycles``. Open.
   * - DR2
     - Two lanes on a 16x16 inter-layer block at ratio 2.0, each with its
       own 8x8 window, need 24 words per output row against two a cycle, so
       each lane gives a quarter of a sample a cycle.
     - high
     - The lanes share one strip window of eight base rows that moves down
       one base row at a time, and blocks are walked in strips 16 samples
       wide.
     - ``workload`` (two samples a cycle in its inter-layer section) and
       ``il_offsets``. Open.
   * - DR3
     - A bi-predicted block over a reference row alternating 0 and 1023 with
       half-sample vectors in both directions gives intermediates from
       -16,880 to 33,247, which a 14-bit park cannot hold.
     - high
     - The park holds p - 8192 in 16 bits (-25,072 to 25,055).
     - ``bipred_extremes``, bit-exact with the model. Open.
   * - DR4
     - Picture n uses bank 0, where index 0 names picture A, and picture n+1
       uses bank 1, where index 0 names picture B. Tags that hold the
       reference index let B's lookups hit A's lines. A CbCr line at the
       coordinates of a luma line also hits.
     - high
     - Tags hold the picture buffer slot and the plane. Each bank maps list
       and index to a slot, and a slot invalidate clears the slot's lines
       once its pending fills have landed.
     - ``banks`` (alternating banks with equal indices naming different
       slots, luma and CbCr lines at equal coordinates, a slot replaced and
       invalidated between pictures) and the Murphi message model. Open.
   * - DR5
     - An 8x8 bi-predicted block needs 132 lookups for 96 samples. With the
       pending bit in the tag word each miss costs four tag cycles, and
       2160p60 fails once more than 12% of lookups miss.
     - medium
     - Pending state is kept in the miss table, which every lookup compares,
       so a miss costs one tag write and up to 37% of lookups may miss. The
       tag budget is derived for each block size.
     - ``workload``: figure ``bipred_samples_per_kcycle`` of at least 529
       over 8x8 blocks whose lines partly miss. Open.
   * - DR6
     - A burst merged from lines 254 to 256 of a luma row with a 7,680-byte
       pitch crosses a 4 KB boundary, which AXI4 forbids. About 4,000 such
       points lie in each plane.
     - high
     - Fills and base fetches are split where address bit 12 changes.
     - ``burst4k`` (row 0, x 2032 to 2063) and the testbench's check of
       every AR in every run. Open.
   * - DR7
     - A fill outstanding at a core reset leaves its way pending in the tag
       SRAM, which no reset reaches, and the next block that needs the line
       waits forever. At power-on the tags are unknown.
     - high
     - After every core reset the 256 tag words are written clear, one a
       cycle, and temporal lookups wait for the sweep. Pending state lives in
       the miss table, which the reset clears.
     - ``reset_core`` (a core reset with fills outstanding, then a temporal
       block in the first cycle after it), the four-state reset simulation
       (no unknown on ``m_axi_arvalid``) and the Murphi message model. Open.
   * - DR8
     - A core reset alone in mid-block drops 20 of 48 residual beats. The
       inverse transform, which is not reset, sends the other 28, and every
       later block is shifted.
     - medium
     - ``rst_core_n`` alone is the reset of the core clock's video pipeline.
       The parser, the inverse transform and the in-loop filter are reset
       with the block, so every link restarts at a block boundary.
     - ``reset_core`` (the link models are reset with the block, and every
       later block is bit-exact). Open.
   * - DR9
     - While ``m_axi_arready`` is low, a control reset or a register write
       changes ``m_axi_arcache`` under a presented request. A reset picture
       width of 0 makes Clip3(0, W - 1, x) give -1 and an address below the
       plane.
     - medium
     - Each AR entry carries its own ARCACHE and ARPROT, copied when the
       request is queued. The register reset values describe a legal picture
       (3840x2160 over 1920x1080, ratio 2.0).
     - ``reset_ctrl`` (a control reset and a register write with
       ``m_axi_arready`` held low) and the testbench's AXI assertions in
       every run. Open.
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
     - ``stalls_errors`` (random ``arready`` and ``rec_ready`` stalls, with
       assertions against repeated and withdrawn transfers) and the gating
       check of sign-off's timing on that gate. Open.
   * - DR11
     - Eleven 16.72 um SRAMs in one north tier with 12 um pin channels need
       256 um plus halos, against a core 255 um wide, and the lower tier
       cannot take one.
     - high
     - The large SRAMs form two tiers, the reference cache in the north-east
       corner and the base tile cache in the south-west corner. Pin channels
       are 20 um wide, so that every row beside a macro is at least 14 um
       long (the 12 um channels first planned left 8 um). The cell area was
       re-estimated at 12,090 um2 with scan flops of 0.36 um2 (plan, section
       Floorplan).
     - Flow run ``floorplan`` with its picture, and the floorplan check
       (utilization, macro overlap and orientation, row widths, pin sides).
       Open.
   * - DR12
     - At ``LANES`` = 3 a ``rec_`` beat needs 36 bits, and the park takes 42
       bits a cycle through a 32-bit port, so the third lane adds no
       throughput.
     - medium
     - ``rec_`` carries at most two samples a beat. ``LANES`` = 3 stays legal
       but is not used to reach the cell count.
     - Elaboration and a short simulation at ``LANES`` = 1 and 3, outside
       the bench, which cannot override parameters. Open.
   * - DR13
     - The interpolation lane's 15 horizontal rows for 8 output rows give
       545 samples per 1,000 cycles for 8x8 bi-predicted blocks, not the
       1,000 assumed.
     - medium
     - The horizontal stage gives two results a cycle. The tag SRAM then
       bounds 8x8 bi-predicted blocks at 727 samples per 1,000 cycles, a 27%
       margin over 2160p60.
     - ``workload``: its 8x8 bi-predicted section and figure
       ``bipred_samples_per_kcycle``. Open.
   * - DR14
     - At ratio 1.0 the luma window of a CTB is 71 rows of 10 words, 710
       words, against 512 in each half of the base cache.
     - medium
     - Ratios from 1.5 to 2.0 are supported. A scale factor outside 32768 to
       43691 sets ``STATUS.ratio_error``, and no descriptor is accepted.
     - ``ratios`` (scale factors for 1.0 and 1.49 give the error status, no
       read and no hang, and a legal ratio then recovers). Open.
   * - R1
     - A block bi-predicted from one temporal and one inter-layer reference
       cannot be described, and the combiner has no way to average an
       upsampled pass with a temporal one.
     - high
     - Each list has its own inter-layer flag in the descriptor (``il_l0``,
       ``il_l1``). Either pass of such a block takes its samples from the
       upsampling lanes (u << 4), into the park or into the combiner.
     - ``banks`` and ``bipred_extremes`` (mixed blocks in both list orders),
       bit-exact with the model. Open.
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
     - Murphi model of the lookup pipeline (the hazard without the rule, a
       pass with it), and its counterexample as a bench case. Open.
   * - R3
     - The clock gate of the AR output register and queue read pointer is
       closed while ``m_axi_arready`` is low, so a synchronous reset never
       reaches the registers behind it and ``m_axi_arvalid`` can stay
       unknown after power-on.
     - high
     - The gate is also open while both resets are asserted. A core reset
       alone leaves the AR queue as it is: its remaining requests are issued
       and their data dropped, as for reads already outstanding.
     - ``reset_core`` (a core reset with requests queued behind a low
       ``m_axi_arready``, which are issued and whose beats are dropped) and
       the four-state reset simulation. Open.
   * - R4
     - One table of 16 slots, weights and offsets per bank cannot serve a
       bi-predicted block whose two lists use one index for different
       pictures or weights.
     - high
     - Each bank has a table for each list (slot, weights and offsets),
       selected by list and index.
     - ``banks`` (both lists with equal indices naming different slots and
       weights). Open.
   * - R5
     - The strip window of three words is too narrow at ratio 1.5. The
       second strip at 1.5 needs base samples 7 to 24, which lie in four
       words.
     - high
     - The window is wide enough for every strip from 1.5 to 2.0, four luma
       words and five CbCr words, because CbCr words interleave Cb and Cr.
     - ``ratios`` (16-wide strips at 1.5 that need four words) and
       ``il_offsets``. Open.
   * - R6
     - A block decoded during a control reset fetches reference lines from
       the reset values of the slot addresses. The lines stay tagged with
       their slot, and later blocks hit them once the registers are restored.
     - medium
     - After a control reset, software must invalidate every slot once the
       blocks decoded during the reset have left and the registers are
       written again, and before it sends further descriptors (interface,
       section Resets).
     - ``reset_ctrl`` (every slot invalidated after the reset, later blocks
       bit-exact). Open.
