Palau-ELR plan
==============

Palau-ELR rebuilds the 2160p enhancement layer of a scalable HEVC stream over
a 1080p base layer. It is one flat ASAP7 macro (top module ``elr``) with 15
SRAMs and about 109,000 cells at two lanes, clocked at 1.41 GHz (709 ps) at
the SS corner. Each prediction block is predicted from the upsampled base
layer, from temporal reference pictures, or from one of each, then weighted,
added to its residual, clipped to 10 bits and sent to the in-loop filter.
Samples are 10-bit 4:2:0 and bit-exact to the reference model. Ports,
registers and the rules seen at them are given in the Palau-ELR interface.

Data flow
---------

Descriptors enter through a two-entry register slice into the descriptor
queue, which is bypassed while it is empty. Residuals enter through a second
slice into the residual buffer, which takes them ahead of their descriptor.
The block scheduler decodes the descriptor at the head of the queue, reads
the slot, weights and offsets of each list from the block's register bank,
and cuts each component block into passes. A pass covers one strip of up to
16 columns, or the part of a strip that fits half the park, and names one
list, or both lists of a bi-predicted inter-layer block. It goes to the
upsampling path when that list's inter-layer flag is set, and to the temporal
path otherwise.

The upsampling path holds the base window of the current coding tree block
(CTB, 64x64 luma samples) in one half of the base tile cache and fetches the
window of the next CTB into the other half. The position generator steps each
lane's base-layer position in 1/16 sample. The lanes share a strip window of
eight base rows loaded from the cache, and each upsampling lane filters
horizontally and then vertically. No inter-layer picture is stored.

The temporal path looks up every reference line of a pass in the 4-way
reference cache. A miss allocates a way and enters the miss table, which
merges adjacent lines of a row into one burst. The interpolation lanes filter
the lines as they are read, with the picture's edge samples replicated. The
fabric port issues the reads of both paths on the AXI4 master and steers each
returning beat by its ID to its own SRAM, way and word.

The combiner has one slice for each sample of an output beat (two, or one
with one lane; three lanes are regrouped into pairs, because the park and
``rec_`` carry two samples a cycle). It weights the samples of a pass, adds
the residuals and clips. A bi-predicted block with a temporal list runs its
list 0 pass into the park and its list 1 pass into the combiner, where the
two meet. Both lists of a bi-predicted inter-layer block take the same base
picture with zero motion, so it runs one pass, whose samples the combiner
weights as both predictions. The output
unit packs the samples into ``rec_`` beats. The register banks run on
``clk_ctrl`` and everything else on ``clk_core``.

The parameter ``LANES`` (1 to 3, planned 2) sets the number of lanes. A lane
is one upsampling lane, one interpolation lane and one combiner slice. It
gives one sample a cycle, or one every two cycles for a bi-predicted block
with a temporal list.

Size
~~~~

Synthesis gives 87,600, 109,400 and 136,100 cells for one, two and three
lanes, before scan insertion and repair. They replace the planning estimate
of 80,000 cells at two lanes, which allowed 28,000 cells for a lane and
24,000 for the shared logic. A lane takes about 22,000 cells (an upsampling
lane of 10,200, an interpolation lane of 9,500 and its combiner slice), so
the excess lies in the shared logic, which takes about 66,000. Its largest
parts are the strip window, the register banks and the reference cache with
its 64-line reference queue.

The planned size is 109,400 cells at two lanes (the specification's 110,000).
LANES stays 2, because one lane cannot carry the bi-predicted rate: it gives
at most one bi-predicted sample every two cycles, 500 per 1,000 cycles
against the 529 that the goal asks.

.. list-table:: Cells at two lanes
   :header-rows: 1
   :widths: 52 16 16 16

   * - Unit
     - Cells
     - Flops
     - Area (um2)
   * - upsampling lanes (two)
     - 20,338
     - 2,350
     - 3,196
   * - interpolation lanes (two)
     - 19,003
     - 3,683
     - 2,788
   * - strip window
     - 15,332
     - 4,040
     - 2,340
   * - register banks and AXI4-Lite slave
     - 10,974
     - 4,774
     - 2,160
   * - temporal walker, row fill, steps and queues
     - 10,054
     - 2,553
     - 1,604
   * - reference cache and miss table
     - 8,965
     - 2,289
     - 8,240
   * - base fetch
     - 5,338
     - 1,324
     - 781
   * - position generator, base tile cache and the rest of the upsampling path
     - 6,197
     - 1,044
     - 9,119
   * - combiner
     - 4,481
     - 1,151
     - 716
   * - block scheduler
     - 2,891
     - 438
     - 443
   * - fabric port
     - 1,640
     - 673
     - 287
   * - descriptor queue, residual buffer, park, link slices, output and top
     - 4,147
     - 1,403
     - 3,540
   * - total
     - 109,360
     - 25,722
     - 35,213

Areas include the SRAMs of a unit. A third lane adds no throughput (section
Throughput and latency), so ``LANES`` stays 2.

.. list-table:: Units
   :header-rows: 1
   :widths: 25 75

   * - Module
     - Function
   * - ``elr``
     - top: ``desc_`` and ``resid_`` slices, reset trees, path instances
   * - ``elr_ctrl_regs``
     - AXI4-Lite slave and register banks on ``clk_ctrl``, ratio check,
       invalidate command, status
   * - ``elr_desc_queue``
     - 64 descriptors in the 64x256 SRAM, bypassed when empty
   * - ``elr_resid_buf``
     - 1,024 residuals in the 256x64 SRAM
   * - ``elr_block_sched``
     - decodes descriptors, reads the bank's settings, cuts passes, runs the
       two passes of a bi-predicted block with a temporal list
   * - ``elr_il_path``
     - upsampling path: ``elr_base_fetch``, ``elr_base_cache`` (six 256x128
       SRAMs), ``elr_pos_gen``, one ``elr_upsample_lane`` per lane
   * - ``elr_tp_path``
     - temporal path: ``elr_ref_cache`` (tag SRAM, four data SRAMs, lookup
       pipeline), ``elr_miss_sched`` (16-entry miss table), one
       ``elr_interp_lane`` per lane
   * - ``elr_fabric_port``
     - AXI4 read master: pin registers, AR clock gate, AR queue, ID table,
       R slice
   * - ``elr_combiner``
     - weighting, bi-prediction average, residual add and clip, one slice
       per lane
   * - ``elr_bipred_park``
     - the first pass of a bi-predicted block with a temporal list, in two
       256x32 SRAMs
   * - ``elr_rec_out``
     - output packing and the ``rec_`` register slice
   * - ``elr_sram_*``, ``elr_clock_gate``
     - wrappers of the kit's SRAMs and clock-gate cell

Arithmetic
----------

Samples are 10 bits. ``>>`` is an arithmetic shift (rounding towards minus
infinity), ``Clip1(v)`` is ``Clip3(0, 1023, v)``, and ``Clip3(a, b, v)``
limits v to the range a to b. The formulas follow ITU-T H.265, clause 8.5.3.3
(fractional sample interpolation and weighted sample prediction) and Annex H
(resampling of the reference layer picture) for a bit depth of 10 in both
layers.

Temporal prediction
~~~~~~~~~~~~~~~~~~~

A temporal pass gives 14-bit intermediate samples ``p`` from a reference
picture of the enhancement layer's size (luma W by H, chroma W/2 by H/2).
Every reference sample position is clamped into its plane with
``Clip3(0, W - 1, x)`` and ``Clip3(0, H - 1, y)`` (chroma with W/2 and H/2),
which replicates the edge samples.

Luma: for the block sample at (xP, yP) and vector (mvx, mvy) in quarter
samples, ``xInt = xP + (mvx >> 2)``, ``xFrac = mvx & 3`` and likewise for y.
The 8-tap filter ``fL[frac][k]`` is applied to the samples at offsets -3 to
+4:

=====  =====================================
frac   fL[frac][0..7]
=====  =====================================
1      -1, 4, -10, 58, 17, -5, 1, 0
2      -1, 4, -11, 40, 40, -11, 4, -1
3      0, 1, -5, 17, 58, -10, 4, -1
=====  =====================================

* both fractions 0: ``p = R[xInt][yInt] << 4``
* ``yFrac = 0``: ``p = (sum_k fL[xFrac][k] R[xInt + k - 3][yInt]) >> 2``
* ``xFrac = 0``: ``p = (sum_k fL[yFrac][k] R[xInt][yInt + k - 3]) >> 2``
* otherwise ``h[n] = (sum_k fL[xFrac][k] R[xInt + k - 3][yInt + n - 3]) >> 2``
  for n = 0 to 7, and ``p = (sum_n fL[yFrac][n] h[n]) >> 6``

Chroma: the same vector counts in eighth samples of the chroma plane:
``xInt = xPc + (mvx >> 3)``, ``xFrac = mvx & 7``. The 4-tap filter
``fC[frac][k]`` is applied at offsets -1 to +2, with the same shifts:

=====  ====================
frac   fC[frac][0..3]
=====  ====================
1      -2, 58, 10, -2
2      -4, 54, 16, -2
3      -6, 46, 28, -4
4      -4, 36, 36, -4
5      -4, 28, 46, -6
6      -2, 16, 54, -4
7      -2, 10, 58, -2
=====  ====================

Inter-layer prediction
~~~~~~~~~~~~~~~~~~~~~~

The upsampled sample ``u`` at enhancement position (xP, yP) of a component
is computed from the base picture B of that component (luma BW by BH, chroma
BW/2 by BH/2). For chroma, the offsets of ``EL_OFFSET`` and ``BL_OFFSET``
are halved (``>> 1``) and the chroma phases are used; the scale factors are
the same for both components.

::

    addX   = -((SFx * phaseX + 8) >> 4)
    xRef16 = (((xP - elOffX) * SFx + addX + 2048) >> 12) + (blOffX << 4)
    xRef   = xRef16 >> 4
    xPhase = xRef16 & 15

and likewise for y with SFy, phaseY, elOffY and blOffY. The phases count in
1/16 sample, as the standard's PhaseHorY, PhaseVerY, PhaseHorC and PhaseVerC
do. A stream without a resample phase set uses 0 for both luma phases and the
horizontal chroma phase, and 4 (ratio 2.0) or 2 (ratio 1.5) for the vertical
chroma phase. Luma uses the 16-phase 8-tap filter ``fU`` at offsets -3 to +4,
chroma the 16-phase 4-tap filter ``fUC`` at offsets -1 to +2:

::

    t[n] = (sum_k f[xPhase][k] B[Clip3(0, BW - 1, xRef + k - a)][Clip3(0, BH - 1, yRef + n - a)]) >> 2
    u    = Clip1((sum_n f[yPhase][n] t[n] + 512) >> 10)

with a = 3 for luma and 1 for chroma.

=====  ===================================  ===================
phase  fU[phase][0..7]                      fUC[phase][0..3]
=====  ===================================  ===================
0      0, 0, 0, 64, 0, 0, 0, 0              0, 64, 0, 0
1      0, 1, -3, 63, 4, -2, 1, 0            -2, 62, 4, 0
2      -1, 2, -5, 62, 8, -3, 1, 0           -2, 58, 10, -2
3      -1, 3, -8, 60, 13, -4, 1, 0          -4, 56, 14, -2
4      -1, 4, -10, 58, 17, -5, 1, 0         -4, 54, 16, -2
5      -1, 4, -11, 52, 26, -8, 3, -1        -6, 52, 20, -2
6      -1, 3, -9, 47, 31, -10, 4, -1        -6, 46, 28, -4
7      -1, 4, -11, 45, 34, -10, 4, -1       -4, 42, 30, -4
8      -1, 4, -11, 40, 40, -11, 4, -1       -4, 36, 36, -4
9      -1, 4, -10, 34, 45, -11, 4, -1       -4, 30, 42, -4
10     -1, 4, -10, 31, 47, -9, 3, -1        -4, 28, 46, -6
11     -1, 3, -8, 26, 52, -11, 4, -1        -2, 20, 52, -6
12     0, 1, -5, 17, 58, -10, 4, -1         -2, 16, 54, -4
13     0, 1, -4, 13, 60, -8, 3, -1          -2, 14, 56, -4
14     0, 1, -3, 8, 62, -5, 2, -1           -2, 10, 58, -2
15     0, 1, -2, 4, 63, -3, 1, 0            0, 4, 62, -2
=====  ===================================  ===================

An inter-layer pass gives the intermediate ``p = u << 4``, so that it is
weighted like a temporal one.

Weighted prediction and reconstruction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Default weighting (its ``WP`` bit clear):

* uni-predicted: ``pred = Clip1((p + 8) >> 4)``
* bi-predicted: ``pred = Clip1((p0 + p1 + 16) >> 5)``

Explicit weighting, with the weight ``w`` and offset ``o`` of the list and
index in the block's bank, the component's denominator ``d`` from ``WP``,
``log2WD = d + 4`` and ``O = o << 2``:

* uni-predicted: ``pred = Clip1(((p * w + (1 << (log2WD - 1))) >> log2WD) + O)``
* bi-predicted: ``pred = Clip1((p0 * w0 + p1 * w1 + ((O0 + O1 + 1) << log2WD)) >> (log2WD + 1))``

where ``O0 + O1 + 1`` is formed from the shifted offsets ``o0 << 2`` and
``o1 << 2``, as in the standard. The reconstructed sample is
``Clip1(pred + r)`` with the signed residual r (0 without residuals).

Unit links
----------

Every unit runs on ``clk_core`` unless named otherwise, with the synchronous
active-high reset ``rst`` from the reset tree. Streams use valid and ready
with the AXI4 rules. LANES is the number of lanes.

Pass commands
~~~~~~~~~~~~~

The block scheduler cuts each component block into passes. A pass covers
one strip of the component block (16 columns or fewer), or the part of a
strip that fits half the park (512 samples), and names one list. The one
pass of a bi-predicted inter-layer block names both lists, carries their
bi-predicted weights and is never split for the park. A chroma
pass covers Cb and Cr together and gives two samples for each position, in
the order of the interface (Cb pair, then Cr pair), so it fits the park with
at most 256 positions. Coordinates are in samples of the component's plane
of the enhancement picture.

``il_cmd`` (scheduler to the upsampling path) and ``tp_cmd`` (scheduler to
the temporal path):

==================  =====  =================================================
Signal              Bits   Meaning
==================  =====  =================================================
``*_cmd_valid``     1
``*_cmd_ready``     1      from the path
``*_cmd_comp``      2      0 luma, 1 chroma (Cb and Cr)
``*_cmd_x``         12     left column of the pass
``*_cmd_y``         12     top row of the pass
``*_cmd_w``         5      columns, 2 to 16, even
``*_cmd_h``         7      rows, 1 to 64
``*_cmd_bank``      1      bank of the block
``il_cmd_ctb_x``    6      luma x >> 6 of the block (upsampling path only)
``il_cmd_ctb_y``    6      luma y >> 6 of the block (upsampling path only)
``tp_cmd_mv_x``     16     vector in quarter luma samples (temporal path only)
``tp_cmd_mv_y``     16
``tp_cmd_slot``     4      picture buffer slot of the reference
==================  =====  =================================================

Each path returns the pass's samples in raster order, LANES columns a beat:

==================  ==========  ============================================
Signal              Bits        Meaning
==================  ==========  ============================================
``*_out_valid``     1
``*_out_ready``     1           from the combiner
``il_out_sample``   10 LANES    upsampled samples u, lane 0 (leftmost) in the low bits
``tp_out_sample``   16 LANES    intermediates p - 8192 (signed), lane 0 in the low bits
``*_out_count``     2           valid lanes in the beat (fewer only at a row's end)
``*_out_last``      1           last beat of the pass
==================  ==========  ============================================

A row never shares a beat with the next row, and a beat never holds
samples of two components. A chroma pass gives, for each pair of columns,
the Cb beat and then the Cr beat (with one lane, Cb(x), Cb(x + 1), Cr(x),
Cr(x + 1) in four beats).

Fabric requests
~~~~~~~~~~~~~~~

The fabric port serves two clients, the base fetch (client 0) and the miss
scheduler (client 1). Each client numbers its own outstanding reads with a
4-bit entry, which the port turns into the AXI ID ``{client, entry}``. The
port takes a request only when that ID has no beat outstanding.

=========================  ====  ==========================================
Signal                     Bits  Meaning
=========================  ====  ==========================================
``fill_req_valid``         1     client 1 (and ``base_req_*`` for client 0)
``fill_req_ready``         1     from the port
``fill_req_addr``          32    byte address, 16-byte aligned
``fill_req_len``           4     beats minus 1 (1 to 16 beats)
``fill_req_entry``         4     the client's entry
``rbeat_valid``            1     a beat for a client; never stalled
``rbeat_client``           1
``rbeat_entry``            4
``rbeat_index``            4     beat number within the burst
``rbeat_last``             1
``rbeat_data``             128
=========================  ====  ==========================================

A client never has a burst cross a 4 KB boundary. The port copies
``AXI_ATTR`` into each request when it is queued, and sets ``read_error``
through ``read_error_pulse`` for each beat whose ``rresp`` is not OKAY.

Configuration
~~~~~~~~~~~~~

``elr_ctrl_regs`` drives the register fields as plain outputs, which the
core reads directly: paths from ``clk_ctrl`` registers to ``clk_core``
registers are synchronous with a 709 ps window. Addresses are in 16-byte
units (address bits 31:4), pitches too (bits 15:4).

================================  ===========  ===============================
Output                            Bits         Register field
================================  ===========  ===============================
``cfg_el_width``, ``_height``     13           ``EL_SIZE``
``cfg_bl_width``, ``_height``     13           ``BL_SIZE``
``cfg_scale_x``, ``_y``           16           ``SCALE``
``cfg_el_off_x``, ``_y``          14 signed    ``EL_OFFSET``
``cfg_bl_off_x``, ``_y``          14 signed    ``BL_OFFSET``
``cfg_phase_luma_x``, ``_y``      4            ``PHASE``
``cfg_phase_chroma_x``, ``_y``    4            ``PHASE``
``cfg_el_pitch``                  12           ``EL_PITCH``
``cfg_bl_pitch``                  12           ``BL_PITCH``
``cfg_slot_luma[16]``             28           ``SLOT_LUMA``
``cfg_slot_chroma[16]``           28           ``SLOT_CHROMA``
``cfg_axi_cache``                 4            ``AXI_ATTR``
``cfg_axi_prot``                  3            ``AXI_ATTR``
``cfg_ratio_error``               1            ``STATUS``
``cfg_bl_luma[2]``                28           ``BL_LUMA`` of each bank
``cfg_bl_chroma[2]``              28           ``BL_CHROMA`` of each bank
``cfg_ref_slot[2][2][16]``        4            slot by bank, list, index
``cfg_weight[2][2][16][3]``       9 signed     weight by bank, list, index, component
``cfg_offset[2][2][16][3]``       8 signed     offset by bank, list, index, component
``cfg_wp_uni[2]``, ``cfg_wp_bi``  1            ``WP`` bits 0 and 1 of each bank
``cfg_denom_luma[2]``             3            ``WP``
``cfg_denom_chroma[2]``           3            ``WP``
================================  ===========  ===============================

Unpacked arrays are flattened into packed vectors at module ports, index 0
in the low bits (``cfg_slot_luma`` is 448 bits, ``cfg_weight`` 1,728).

Events between the domains are levels, so that a clock of either rate
sees them:

* ``inval_seq`` (ctrl to core) toggles on each accepted ``INVALIDATE``
  write, and ``inval_slot`` and ``inval_all`` take bits 3:0 and 4 of the
  write at the same edge. The reference cache makes ``inval_done_seq``
  equal to it when the pass ends. ``inval_busy`` is their difference. So
  that a reset of one domain alone starts no invalidation, a control reset
  loads ``inval_seq`` from ``inval_done_seq``, and a core reset loads
  ``inval_done_seq`` from ``inval_seq`` (the tag sweep clears every line
  anyway). The reference cache reads ``inval_slot`` and ``inval_all`` at
  every word of the pass, so a pass cut by a control reset, which clears
  both, clears slot 0 for the rest of its words (Palau-ELR design review,
  row S1).
* ``read_error_event`` (core to ctrl) is high for two core cycles after each
  beat with an error response.
* ``sweep_busy`` and ``core_busy`` (core to ctrl) are levels.

Path modules
~~~~~~~~~~~~

The top ``elr`` instantiates three path modules besides the control and
output units. Their ports are fixed here; every name matches the tables
above. Widths with LANES scale with the parameter.

``elr_il_path #(LANES)``: ``clk``, ``rst``, ``scan_en``; ``il_cmd_*``
(``valid``, ``ready``, ``comp[1:0]``, ``x[11:0]``, ``y[11:0]``, ``w[4:0]``,
``h[6:0]``, ``bank``, ``ctb_x[5:0]``, ``ctb_y[5:0]``); ``il_out_*``
(``valid``, ``ready``, ``sample[10*LANES-1:0]``, ``count[1:0]``, ``last``);
``base_req_*`` (``valid``, ``ready``, ``addr[31:0]``, ``len[3:0]``,
``entry[3:0]``); ``rbeat_*`` (``valid``, ``client``, ``entry[3:0]``,
``index[3:0]``, ``last``, ``data[127:0]``); ``cfg_el_width``,
``cfg_el_height``, ``cfg_bl_width``, ``cfg_bl_height``, ``cfg_scale_x``,
``cfg_scale_y``, ``cfg_el_off_x``, ``cfg_el_off_y``, ``cfg_bl_off_x``,
``cfg_bl_off_y``, ``cfg_phase_luma_x``, ``cfg_phase_luma_y``,
``cfg_phase_chroma_x``, ``cfg_phase_chroma_y``, ``cfg_bl_pitch``,
``cfg_bl_luma[55:0]``, ``cfg_bl_chroma[55:0]``; output ``il_busy``.

``elr_tp_path #(LANES)``: ``clk``, ``rst``, ``scan_en``; ``tp_cmd_*``
(``valid``, ``ready``, ``comp[1:0]``, ``x[11:0]``, ``y[11:0]``, ``w[4:0]``,
``h[6:0]``, ``mv_x[15:0]``, ``mv_y[15:0]``, ``slot[3:0]``); ``tp_out_*``
(``valid``, ``ready``, ``sample[16*LANES-1:0]``, ``count[1:0]``, ``last``);
``fill_req_*`` (as ``base_req_*``); ``rbeat_*``; ``cfg_el_width``,
``cfg_el_height``, ``cfg_el_pitch``, ``cfg_slot_luma[447:0]``,
``cfg_slot_chroma[447:0]``; ``inval_seq``, ``inval_slot[3:0]``,
``inval_all``; outputs
``inval_done_seq``, ``sweep_busy`` and ``tp_busy``.

``elr_fabric_port``: ``clk``, ``rst``, ``rst_all`` (power-on reset),
``scan_en``; every ``m_axi_`` port of the top; ``base_req_*``,
``fill_req_*``, ``rbeat_*``; ``cfg_axi_cache[3:0]``, ``cfg_axi_prot[2:0]``;
output ``read_error_event``. The port holds the pin registers, the
``m_axi_arready`` clock gate, the AR queue, the ID table and the R slice.

``rst`` and ``rst_all`` come from the top's reset tree, two ``clk_core``
edges after the pins. A path module may add register stages to them.

Clocks and resets
-----------------

``clk_core`` (709 ps) clocks every unit except the AXI4-Lite slave and the
register banks, which run on ``clk_ctrl`` (1,418 ps). The SoC divides
``clk_core`` by two outside the block and delivers both clocks with their
rising edges aligned. Each clock is defined on its own port, and a path
between them is an ordinary synchronous path with a 709 ps window, so the
block has no synchronizer and no clock group. The ``clk_ctrl`` tree is
balanced to the insertion delay of the ``clk_core`` tree. Events between the
domains are levels held for at least two ``clk_core`` cycles (section
Configuration), so the slower clock never misses one.

Both resets are synchronous and active low. Each is caught by a flop at its
pin and passes one more register stage, so ``rst`` on ``clk_core`` and the
control reset on ``clk_ctrl`` follow their pins by exactly two rising edges
of their own clock. ``rst_all`` follows, two ``clk_core`` edges later, an edge
of ``clk_core`` that samples both pins low, and is used in the ``clk_core``
domain. A control reset that ends just before a core reset starts therefore
sets no ``rst_all``, although both pin flops are set for up to one
``clk_ctrl`` cycle. Counting as edge 1 the first edge of the reset's own
clock that samples the pin's new level:

.. list-table:: Reset latencies
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Effect
   * - 1
     - the pin flop takes the new level
   * - 2
     - the reset changes. While it is high, ``desc_ready``, ``resid_ready``
       and ``rec_valid`` (for the control reset, every ``s_axil_`` ready and
       valid) are held low, so a transfer can complete up to edge 2 after the
       pin falls and is then dropped.
   * - 3
     - after assertion, every unit's state is cleared. After release, the
       first transfer can complete on every port of that domain.

The fabric port's AR queue and ID table are on ``rst_all`` alone. The
pin registers of ``m_axi_arvalid`` and ``m_axi_rready`` also reset while both
reset pins are low, and at the edge after one that samples them both low, so
that these valids
are low from the first edge of a power-on reset, as AXI4 wants, rather than
from the third. While any of these is high the AR clock gate is held open,
so that its registers take the reset. At power-on both resets must be held for at least eight ``clk_ctrl``
cycles, which keeps ``rst_all`` high for at least ten ``clk_core`` edges.

.. list-table:: What each reset does
   :header-rows: 1
   :widths: 22 26 26 26

   * - State
     - ``rst_core_n`` alone
     - ``rst_ctrl_n`` alone
     - Both (power-on)
   * - register banks, ``STATUS``
     - kept
     - reset values
     - reset values
   * - descriptor queue, residual buffer, scheduler, lanes, combiner, park,
       output
     - cleared, blocks in flight dropped
     - keep running with the registers' reset values, and a block decoded
       meanwhile completes
     - cleared
   * - descriptor count (``rec_data`` tag)
     - restarts at 0
     - kept
     - restarts at 0
   * - base tile cache windows
     - dropped
     - dropped when the reset values differ from a bank's base settings, as
       for a register write
     - dropped
   * - reference cache tags
     - written clear, one word a cycle for 256 cycles after the reset ends.
       Temporal lookups wait for them, inter-layer blocks and ``desc_`` do
       not
     - kept
     - written clear as for a core reset
   * - miss table
     - cleared
     - kept
     - cleared
   * - AR queue, ID table, pin registers
     - kept: an AR already presented completes, queued requests are still
       issued, beats of every earlier read are accepted and dropped, and each
       ID stays busy until its last beat
     - kept
     - cleared
   * - invalidate handshake
     - ``inval_done_seq`` takes the value of ``inval_seq``, so no
       invalidation starts
     - ``inval_seq`` takes the value of ``inval_done_seq``, so no
       invalidation starts, and ``inval_slot`` and ``inval_all`` clear
     - both clear
   * - read error
     - kept: a beat of an earlier read that returns an error, and is dropped,
       still raises ``read_error_event``
     - ``STATUS.read_error`` clears
     - both clear

A core reset is the reset of the whole core video pipeline. The parser, the
inverse transform and the in-loop filter are reset with it, so each link
restarts at a block boundary. A control reset alone can
leave reference lines fetched from the reset values of the slot addresses, so
software invalidates every slot after it (Palau-ELR interface, section
Resets).

In scan shift (``scan_en`` high) the SRAM wrappers hold every chip enable
low, so shifting never writes an SRAM.

Memories
--------

All 15 SRAMs are single-port macros of the kit. Each takes one read or one
write a cycle, and its read data follows the clock edge that took the
address. The kit gives them one typical timing view (218 ps access, 50 ps
setup and hold), so every SRAM figure is an estimate, and the SRAM instances
get a 10% timing derate. ``fakeram7_64x256`` ships no usable simulation
model, so the project's own is used. Every SRAM input is driven straight from
a flop in its pin channel.

.. list-table::
   :header-rows: 1
   :widths: 24 7 19 20 30

   * - Use
     - Count
     - Macro
     - Size (um)
     - Word
   * - base tile cache
     - 6
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - eight base samples of one row
   * - reference cache data
     - 4
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - one line, one way each
   * - reference cache tags
     - 1
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - the four tags of one set
   * - bi-prediction park
     - 2
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - two parked samples
   * - residual buffer
     - 1
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - four residuals
   * - descriptor queue
     - 1
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - one descriptor and its decoded fields

The macros take 11 x 1,404.48 + 2 x 351.12 + 702.24 + 1,556.10 =
18,409.86 um2.

Base tile cache
~~~~~~~~~~~~~~~

Each half of the base tile cache holds the base window of one CTB in three
SRAMs: the even luma words, the odd luma words and the CbCr words. A word is
a 128-bit beat as read from memory, eight 16-bit containers of one base row
with the lowest address in bits 15:0, of which the lanes use bits 9:0. In
luma word n of a picture row, container k holds base column 8n + k. In CbCr
word n, containers 2j and 2j + 1 hold Cb and Cr of chroma column 4n + j.

Window rows and words outside the base picture are never fetched. The strip
window replicates the edge columns when it loads a word and clamps rows when
it reads them.

The planned address layout is below, with r the row and w the word counted
from the window's top row and left word. The base cache's RTL may set another
layout, and this table then follows it.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - SRAM
     - Address
     - Range
   * - luma even
     - {r[5:0], w[2:1]}
     - w even, r 0 to 63, w 0 to 7
   * - luma odd
     - {r[5:0], w[2:1]}
     - w odd
   * - CbCr
     - {r[4:0], w[2:0]}
     - r 0 to 31, w 0 to 7

At ratio 1.5 a CTB's window is at most 51 luma rows of 8 words and 25 CbCr
rows of 7 words (section Supported ratios), so both layouts hold it.

Reference cache
~~~~~~~~~~~~~~~

Data way w is SRAM w, and its address is the set. A word is one line, eight
containers of one row of one plane as read from memory (eight luma samples,
or four Cb and Cr pairs). The tag SRAM's address is also the set, and its
word holds the 32-bit tags of the set's four ways. The tag layout, the set
index and the rules of the lookup pipeline are given in section Reference
cache protocol.

Bi-prediction park
~~~~~~~~~~~~~~~~~~

SRAM h is half h of the park and holds one pass of up to 512 samples. Sample
i of the pass, counted in the order in which the path returns it, is in word
i >> 1, bits 15:0 for even i and bits 31:16 for odd i. Each is stored as
p - 8192 in 16-bit two's complement. Intermediates range from -16,880 to
33,247, so stored values range from -25,072 to 25,055. The first pass of a
sub-block writes one half while the combiner reads the other half for the
second pass of the sub-block before it, so no SRAM is read and written in
one cycle.

Residual buffer
~~~~~~~~~~~~~~~

The 256 words hold 1,024 residuals as a circular buffer in arrival order.
Word n holds residuals 4n to 4n + 3, residual k of the word in bits
16k + 15 to 16k, so each word holds two ``resid_data`` beats, the earlier
in bits 31:0. With both links at full rate the buffer writes a word and reads
a word every two cycles, which uses its single port fully, so reads and
writes alternate.

Descriptor queue
~~~~~~~~~~~~~~~~

Each of the 64 words holds a descriptor in bits 159:0 as received. The spare
96 bits hold fields decoded as the descriptor enters the queue or its bypass,
which keeps them out of the decode cycles of the start path. The reserved
bits 159:112 are not stored.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 163:160
     - ``tag``
     - descriptor count modulo 16 since the core reset
   * - 165:164
     - ``comp``
     - component set, with 0 replaced by 3
   * - 167:166
     - ``lists``
     - lists used, bit 0 for list 0 (a block that names neither uses list 0)
   * - 169:168
     - ``il``
     - inter-layer flag of each used list, 0 for an unused list
   * - 255:170
     -
     - 0

Residuals are used in arrival order, so no residual index is stored. While
everything behind it has drained, the residual buffer passes a beat around
its SRAM, which keeps the SRAM's two cycles out of the start path.

Throughput and latency
----------------------

2160p60 4:2:0 is 3840 x 2160 x 1.5 x 60 = 746.5 million samples a second,
or 529 samples per 1,000 cycles of 709 ps. Two lanes give 2,000 samples per
1,000 cycles for uni-predicted and inter-layer blocks and 1,000 for the
other bi-predicted blocks, while the interpolation lanes' horizontal stage gives
two results a cycle. The output link carries at most two samples a beat, so a
third lane adds no throughput.

Temporal lookups
~~~~~~~~~~~~~~~~

The tag SRAM takes one lookup a cycle and is the limit for small temporal
blocks. Lines are counted below for fractional vectors in both directions at
the worst alignment. A luma line holds eight samples, and a CbCr line four
Cb and Cr pairs. A luma pass of w by h samples reads h + 7 rows of w + 7
samples, up to ((w + 13) >> 3) + 1 lines a row. A chroma pass of w by h
reads h + 3 rows of w + 3 pairs, up to ((2w + 11) >> 3) + 1 lines a row.
Cb and Cr lie in the same lines, and the budget below counts each CbCr line
once a list. The reference cache must therefore serve the Cr pass of a list
from the lookups of its Cb pass (their sets and ways are kept, and the lines
stay in use until the Cr pass has read them).

.. list-table:: Bi-predicted blocks, every line hitting, two lanes
   :header-rows: 1
   :widths: 12 16 16 14 12 12 18

   * - Block
     - Luma lines a list
     - CbCr lines a list
     - Lookups a block
     - Samples
     - Lane cycles
     - Samples per 1,000 cycles
   * - 8x8
     - 15 x 3 = 45
     - 7 x 3 = 21
     - 132
     - 96
     - 96
     - 727 (lookups)
   * - 16x16
     - 23 x 4 = 92
     - 11 x 4 = 44
     - 272
     - 384
     - 384
     - 1,000 (lanes)
   * - 64x64
     - 8 passes of 39 x 4, 1,248
     - 4 passes of 19 x 6, 456
     - 3,408
     - 6,144
     - 6,144
     - 1,000 (lanes)

A 64x64 luma block is cut into four strips of 16 columns, and each strip into
two passes of 32 rows so that a pass fits half the park. Each 32x32 chroma
block is two strips of 16 columns.

For 8x8 blocks, 132 lookups against 96 / 0.529 = 181 cycles leave 27% of the
cycles for misses (one tag write each), window changes and pass turnarounds,
so up to 37% of lookups may miss. Were the Cr pass to repeat its lookups, an
8x8 block would take 174 and give 552 samples per 1,000 cycles, with room
for only 4% misses. The standard does not bi-predict 8x4 and 4x8 blocks.
Uni-predicted, they give at least 814 samples per 1,000 cycles.

Temporal misses
~~~~~~~~~~~~~~~

A miss costs no lane cycles as long as its fill lands before the lanes
reach its line. The first beat of a fill arrives 16 to 48 cycles after the
request at the fabric port, and the miss table, its request queue and the
port add about 8 cycles, so a line can wait up to about 60 cycles after
its lookup. The lookups of 8x8 bi-predicted blocks run at about two every
three cycles, which is the tag SRAM's rate with one miss in two, so about
40 lines must be in flight. The reference queue holds 64 lines, because the
measured rate still rises up to that depth: in the testbench's workload the
bi-predicted section gives 453 samples per 1,000 cycles with 32 lines, 520
with 48 and 537 with 64.

With 64 lines the tag SRAM is busy in 99% of the cycles of that section.
Its lookups miss in 51% of cases, of which 50% are first uses of their
line, so nearly every miss is compulsory. The victim order is kept for
each set (section Reference cache protocol), because one order shared by
all sets often evicted a line that the next block still needed, and the
section then missed in 59% of its lookups. The figure counts from the
acceptance of the section's first descriptor, so it also covers about
3,600 cycles in which the earlier blocks of the workload drain, with their
base window fetches sharing the fabric's read data. Over the section's own
blocks the rate is about 680 samples per 1,000 cycles.

Inter-layer blocks
~~~~~~~~~~~~~~~~~~

The two luma SRAMs of a window half give two words a cycle and the CbCr SRAM
one. A strip of 16 columns needs at most four luma words or five CbCr words
a base row at ratio 1.5, and three or four at 2.0. An output row of 16
columns takes eight cycles and moves the window down by at most one base row,
so once a pass runs the lanes give two samples a cycle. The slowest case is
an 8x8 block at ratio 1.5 whose windows are loaded one pass at a time with
nothing overlapped: luma 13 rows of up to three words in 26 cycles and 32
output cycles, Cb and Cr each 7 rows of three words in 21 cycles and 8
output cycles. That is 116 cycles for 96 samples, 828 per 1,000.

Start of an inter-layer block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An inter-layer block whose base window is resident and whose residuals are
waiting must give its first ``rec_valid`` within 24 cycles of its
descriptor's handshake, when the units are otherwise idle. The first beat
needs base columns for two output columns, which lie at most one base
position apart. With the filter taps that is 9 luma samples or 5 CbCr pairs a
row, at most two words at any alignment. A window fill loads these words of
every row first and the rest of the strip's words behind them, so the eight
luma rows arrive in eight cycles from the two luma SRAMs, and the four CbCr
rows in eight cycles from the CbCr SRAM. The position generator issues the
first item in the cycle in which the last of these loads lands, and the lane
then filters all eight rows of the item at once.

Cycles are counted as the testbench counts them, from the edge that completes
the descriptor's handshake to the edge at which ``rec_valid`` is first high,
and each stage from the edge at which it takes the block to the edge at which
the next stage does.

.. list-table:: Start path
   :header-rows: 1
   :widths: 70 30

   * - Stage
     - Cycles
   * - ``desc_`` pin slice
     - 1
   * - descriptor queue bypass
     - 1
   * - decode, to the ``il_cmd`` handshake
     - 1
   * - window hit and first base cache address
     - 1
   * - base cache read, to the first window row
     - 2
   * - seven more window rows
     - 7
   * - upsampling lane: item, horizontal filter in two stages, first vertical
       stage
     - 4
   * - last vertical stage, into the path's output register
     - 1
   * - combiner: products, sum, weighted shift and clip, residual and clip
     - 4
   * - ``rec_`` output slice
     - 1
   * - total, against 24
     - 23

The ``il_offsets`` run measures 23 cycles on 60 of its 64 blocks, and 19 on
four chroma blocks whose first item issues after the first four loads. The
upsampling path's share is the 15 cycles from the window hit to its output
register. Its unit bench counts from the ``il_cmd`` handshake to the edge
that raises ``il_out_valid``, one edge fewer, and fails above 14. The
testbench prints ``FIGURE il_start_cycles N``, the worst count over the
workload's qualifying blocks, and ``FIGURE bipred_samples_per_kcycle N`` over
its section of 8x8 bi-predicted blocks whose lines partly miss. The
specification's limits hold them to at most 24 and at least 529.

Supported ratios
----------------

The scale factor of each direction is base size x 65536 / enhancement size,
rounded. Ratios from 1.5 to 2.0 are supported in each direction
independently, that is factors from 32768 (2.0) to 43691 (1.5).
``STATUS.ratio_error`` is 1 while either factor lies outside that range.
While it is 1, ``desc_ready`` stays low and nothing is read, so no block
starts. A legal value written later clears it.

Over n consecutive enhancement samples the base position moves by at most
ceil((n - 1) x factor / 65536) samples. With the filter taps (seven more for
luma, three for chroma) and the worst alignment in a word, the windows are:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Window
     - Ratio 2.0
     - Ratio 1.5
     - Ratio 1.0
   * - CTB, luma (rows x words)
     - 40 x 6
     - 51 x 8
     - 71 x 10
   * - CTB, CbCr (rows x words)
     - 20 x 6
     - 25 x 7
     - 35 x 10
   * - strip of 16, luma words
     - 3
     - 4
     - 4
   * - strip of 16, CbCr words
     - 4
     - 5
     - 6

At 1.5 a CTB's luma window is 408 words, 204 in each luma SRAM of a half, and
fits the 64-row layout. At 1.0 it is 71 rows of 10 words, 710 words against
512, so ratios below 1.5 are refused. Ratios above 2.0 would fit, but no
stream of the SoC uses them and the design is verified only from 1.5 to 2.0,
so they are refused as well.

Floorplan
---------

The core is a 1.4:1 rectangle at 62% starting utilization, where utilization
counts the standard cells and SRAMs of the synthesized netlist over the core
area. At two lanes they take 35,594 um2 (17,184 um2 of cells and 18,410 um2 of
SRAMs), so the core needs 35,594 / 0.62 = 57,410 um2, or 283.5 x 202.5 um.
Rounded up to whole rows and sites it is 751 rows of 5,257 sites,
283.878 x 202.770 um (61.8%), and the die adds 3 um on every side, which
rounds to 3.024 um across and 3.240 um up and down. The outline was derived
in this way from the netlist of the RTL freeze and is frozen: the flow takes
the die (0, 0) to (289.926, 209.250) um and the core (3.024, 3.240) to
(286.902, 206.010) um as numbers, 60,667 um2 of die. Scan flops, port
buffers and repair then raise the placed utilization to about 68%.

The core must also be tall enough to stack the two SRAM tiers below: two
84 um SRAMs with their halos and the 16 um band under the north edge take
2 x 84 + 2 x 2 + 16 = 188 um. The area gives more, so it sets the height, and
the rows between the tiers are 14.9 um tall where the tiers overlap in x.

Macro arrangement
~~~~~~~~~~~~~~~~~

Every SRAM of the kit has its pins on one long edge, the west edge in R0 and
the east edge in MY. Two SRAMs face each other across a shared pin channel,
and two SRAMs back to back stand 4 um apart, so that their 2 um halos meet
and leave no row between them. A row beside a macro must be at least 14 um
long, or it gets no tap cells. Channels are therefore 18.4 um, which leaves
14.4 um of rows between the halos for the SRAMs' pin registers.

In one tier the eleven 256x128 SRAMs would need 11 x 16.72 um, six channels
and five back-to-back gaps, 314 um against a core 284 um wide, so they form
two tiers on opposite corners. The base tile cache is flush with the
south-west corner as three facing pairs (MY west of R0), in the order of its
memories: the even and odd luma SRAMs of half 0, the CbCr SRAM of half 0 with
the even luma SRAM of half 1, and the odd luma and CbCr SRAMs of half 1. The
reference cache is flush with the east edge under the 16 um band, as the tag
SRAM, whose pins face west into the lookup logic, and two facing pairs of
data ways. The band keeps the north edge free of SRAMs for the fabric port's
pin registers.

The descriptor queue stands flush with the west edge under the band and the
residual buffer one channel east of it, both with their pins facing east.
The two park SRAMs stand in R0 halfway between the south edge and the
reference cache, one channel apart, with a 20 um strip for the output slice
between them and the east edge.

.. list-table:: Macro positions at the two-lane outline (lower-left corner in the core, um)
   :header-rows: 1
   :widths: 40 14 14 12 20

   * - SRAM
     - x
     - y
     - Orient
     - Pins face
   * - base, half 0 luma even
     - 0.00
     - 0.02
     - MY
     - channel 16.72 to 35.10
   * - base, half 0 luma odd
     - 35.10
     - 0.02
     - R0
     - same channel
   * - base, half 0 CbCr
     - 55.84
     - 0.02
     - MY
     - channel 72.56 to 90.94
   * - base, half 1 luma even
     - 90.94
     - 0.02
     - R0
     - same channel
   * - base, half 1 luma odd
     - 111.67
     - 0.02
     - MY
     - channel 128.39 to 146.83
   * - base, half 1 CbCr
     - 146.83
     - 0.02
     - R0
     - same channel
   * - reference tags
     - 155.47
     - 102.89
     - R0
     - lookup logic, west
   * - reference way 0
     - 176.20
     - 102.89
     - MY
     - channel 192.92 to 211.30
   * - reference way 1
     - 211.30
     - 102.89
     - R0
     - same channel
   * - reference way 2
     - 232.04
     - 102.89
     - MY
     - channel 248.76 to 267.14
   * - reference way 3
     - 267.14
     - 102.89
     - R0
     - same channel
   * - descriptor queue
     - 0.00
     - 139.90
     - MY
     - channel 33.25 to 51.62
   * - residual buffer
     - 51.62
     - 144.74
     - MY
     - east
   * - park half 0
     - 228.74
     - 29.45
     - R0
     - combiner, west
   * - park half 1
     - 255.53
     - 29.45
     - R0
     - channel 237.10 to 255.53

The floorplan script finds the SRAMs by master and hierarchy and derives
these positions from the core outline and the settings above, on the site
and row grid. A larger core moves the east and north groups outward and
widens the rows between the tiers. Every macro is placed in R0 or MY with a
2 um halo, and the layout check finds no row beside a macro shorter than
14 um.

Pins and placement
~~~~~~~~~~~~~~~~~~

The pin placement is frozen with the outline. ``scripts/pin_plan.py``
spreads each interface evenly over a range of its edge, in the order of the
RTL's port list, bit 0 first, on the pin layer's tracks, and writes
``flow/pin_placement.tcl``, which the floorplan reads. The layout check holds
every pin to that file. Spreading the pins keeps their wires apart: the pin
placer had put the 128 read-data pins within 13 um.

.. list-table:: Pins (die coordinates, um)
   :header-rows: 1
   :widths: 34 10 10 10 36

   * - Interface
     - Pins
     - Edge
     - Layer
     - Range
   * - ``m_axi_ar*``
     - 54
     - north
     - M5
     - x 118 to 150
   * - ``m_axi_r*``
     - 138
     - north
     - M5
     - x 154 to 234
   * - ``desc_``
     - 162
     - west
     - M4
     - y 89.4 to 129.6, between the base tile cache and the descriptor queue
   * - ``resid_``
     - 34
     - west
     - M4
     - y 130.4 to 141.0
   * - ``rec_``
     - 34
     - east
     - M4
     - y 40 to 100, below the reference cache
   * - clocks and resets
     - 4
     - south
     - M5
     - x 170 to 174
   * - ``s_axil_``
     - 112
     - south
     - M5
     - x 176 to 262
   * - ``scan_``
     - 33
     - south
     - M5
     - x 264 to 284

Standard cells have no fences or regions. The SRAMs and pins fix the ends of
the data flow and the placer puts the logic between them. In the routed run
the strip window lies above the base tile cache, where its pin channels open
(run record route-1). Signals cross the SRAMs on M5 to M7, since the SRAMs
block only M1 to M4.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Layer
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - 0.018
     - row
     - rails on the cell rows
   * - M5
     - 0.12
     - 5.4
     - vertical straps, over the SRAMs too, joined to the M2 rails and to
       every SRAM's M4 supply pins
   * - M6
     - 0.288
     - 5.4
     - horizontal straps, joined to M5
   * - M7
     - 0.544
     - 21.6
     - vertical straps centred under the M9 straps, joined to M6 and M8
   * - M8
     - 1.6
     - 21.6
     - horizontal mesh
   * - M9
     - 1.6
     - 21.6
     - vertical mesh, the block's supply pins

M6 runs parallel to M8, so the M6 straps reach the mesh through the M7
straps. A via stack from M6 straight to M9 would leave M7 pads wider than the
0.64 um that M7 allows. The V6 cuts stand at a 0.078 um pitch and the V8 cuts
at 0.114 um, which the kit's via spacing needs. M8 and M9 are joined at every
crossing.

Clock tree, power and test
--------------------------

Both clocks enter on the south edge, near the west end of its pin range,
where the frozen pin placement puts them. The ``clk_core`` tree serves about 20,900
flops and the 15 SRAM clock pins. The ``clk_ctrl`` tree serves about 4,800
flops, which are the register fields of section Configuration (1,824 for each
bank and 1,079 global) and the AXI4-Lite slave. It is balanced to the
insertion delay of the ``clk_core`` tree. Each SRAM's clock passes a clock
gate of its own in the SRAM's wrapper, enabled by the access, because the
kit's SRAM views charge the clock pin on every edge whether the macro is
accessed or not. The gates are taken from the register tree about 60 ps
before the flops' mean arrival, and the flow gives each a gate cell strong
enough for the macro's 25 fF clock pin. That covers
most of their 50 ps input hold against flops, and gives 60 ps more to their
read data, the tag compare among them. The port registers are balanced to the
mean arrival, from which every port budget counts. Routing moves each SRAM
clock by a few ps of its own, so the timing ECO measures every SRAM clock on
the extracted wires, and moves the clock gate of one that misses the lead by
more than 12 ps, inside the 15 ps that the clock tree check allows, to the
tap that arrives earlier or later by the miss. A moved gate loads its new
tap, so the ECO routes and extracts each round before it judges it, with the
flops' excess over their window and the SRAM clocks' misses together, and
takes back a round that leaves more than it found. The trees are built on
wire estimates from the fitted extraction rules, and the clock nets above
the leaves are routed on M6 and M7.

Clock gates are the kit's ICG behind ``elr_clock_gate``, with ``scan_en`` as
test enable. One stops each upsampling lane, each interpolation lane, the
park and the fill path while idle, and others stop register groups that have
a write enable, the register banks among them. The AR clock gate stands at
the ``m_axi_arready`` pin with the 48 registers that it clocks beside it, so
that a single tree level lies under it and it is clocked late enough for its
enable. It is enabled by ``m_axi_arready``, and also open
while ``m_axi_arvalid`` is low, in scan shift and while ``rst_all`` is high.
Its enable is timed by a clock-gating check against its own clock arrival.

The power grid (section Power grid) ends in the M9 straps, which are the
block's supply pins. Signals use M1 to M7. The static drop must stay within
3% of the supply on each rail at the workload's power, which is 21 mV at the
typical corner's 0.70 V. The block's own drop is measured from its M9 pins,
and the SoC grid's drop adds to it, so the two share the 3% (Palau-ELR
integration notes, section Power hookup). The SRAMs count 2.0 mW for each 256x128 and 1.0
mW for each other macro, 26 mW in all (37 mA a rail), and the cells add the
workload's own power.

Cells are LVT, with SLVT on critical paths up to 32% of cells. Every flop is
a scan flop. Sixteen chains, each within one clock domain, are stitched by
location after global placement: three chains on ``clk_ctrl`` and thirteen on
``clk_core``. Once the clock trees are built, the chains are stitched again
with the flops of each leaf next to each other, because a shift between two
leaves meets their skew and needs hold buffers, and a shift within a leaf
does not. At two lanes the 4,774 and about 20,900 flops make chains of
about 1,590 and 1,610 flops, about 1% apart against the 10% allowed. The
ASAP7 scan flop has only an inverted output, so each chain inverts between
cells. In the ``shift`` mode both clock ports carry the 10 ns shift clock and
``scan_en`` is timed as a data input, so that its buffer tree meets the shift
clock and the shift paths get hold repair. In the ``func`` mode ``scan_en``
is 0.

Timing budgets
--------------

Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF. Uncertainty is
21 ps for setup and 8 ps for hold, and the derates are 5% early and late on
cells and nets and 10% on the SRAMs, which have only a typical view. Minimum
port delays are 0. Each budget counts from the mean clock arrival at the
registers, and the inside share is the period less the outside delay and
the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 30 10 14 14 32

   * - Path
     - Mode
     - Outside (ps)
     - Inside (ps)
     - Inside element
   * - ``m_axi_`` inputs
     - func
     - 461
     - 227
     - one flop at the pin, and for ``m_axi_arready`` also the AR clock
       gate's enable
   * - ``m_axi_`` outputs
     - func
     - 461
     - 227
     - one flop at the pin
   * - ``desc_``, ``resid_`` inputs
     - func
     - 320
     - 368
     - two-entry slice
   * - ``desc_ready``, ``resid_ready``
     - func
     - 320
     - 368
     - slice flop, gated by ``rst``
   * - ``rec_`` outputs
     - func
     - 285
     - 403
     - output register
   * - ``rec_ready``
     - func
     - 285
     - 403
     - enable of the output register
   * - ``s_axil_``
     - func
     - 700
     - 697
     - slave registers, on the 1,418 ps clock
   * - resets, ``scan_en``, other
     - func
     - 320
     - 368
     - pin flop
   * - every port
     - shift
     - 5,000
     - 4,979
     - on the 10 ns shift clock
   * - ``clk_ctrl`` to ``clk_core`` and back
     - func
     -
     - 688
     - ordinary register paths

An SRAM's read data appears 218 ps x 1.1 = 240 ps after its clock, which
runs 60 ps early, so 180 ps after the flops' mean arrival. The tag compare
and every other SRAM load then have about 709 - 21 - 180 - 30 = 478 ps to
the next flop. A flop that drives an SRAM input has 709 - 21 - 60 - 50 =
578 ps from its clock, less its own clock-to-output.

Position loop
~~~~~~~~~~~~~

The position accumulator is one cycle by definition and has no multicycle
path. Each cycle it adds ``LANES`` times the scale factor to each lane's
position along a row, or the vertical factor at a row's end. From the integer
carry, limited at the picture edge and by the window rows present, it decides
in the same cycle how far the window shifts, and that shift feeds its next
step. This loop sets the clock. Its registers are under
``u_il_path/u_pos_gen``, it sits beside the upsampling lanes, and every
input to it comes from a register.

At SS the loop has 709 - 21 = 688 ps, less about 80 ps of the scan flop's
clock-to-output and 30 ps of its setup, which leaves 578 ps. The 5% late
derate on the flop and 500 ps of logic takes 29 ps, and the early derate on
the capturing clock's own branch a few more, so about 45 ps are left for wire
and skew. The loop is therefore designed for at most 500 ps of logic, and
the RTL aims at 450 ps.

The project's own sign-off script prints the worst setup slack of the
position loop and of the fabric port (``u_fabric_port`` and the ``m_axi_``
ports) on lines of their own. Both must be positive, with no multicycle path
on either.

Reference cache protocol
------------------------

The reference cache holds lines of temporal reference pictures. A line is
16 bytes of one row of one plane of one picture buffer slot: eight luma
samples, or four CbCr pairs. It is named by its slot, its plane, its row
(0 to 8,191) and its line number in the row (byte offset over 16, 0 to
1,023). The tag SRAM holds one 128-bit word per set, with the tags of the
set's four ways, and data way w lives in data SRAM w at the same set. The
set of a line is ``{row[3:0], line[3:0]}``, so the sixteen lines of a row
segment and sixteen successive rows fall into different sets.

Each way's tag lies in bits ``32 w + 31`` to ``32 w`` of the tag word:

==============  ==========  ==============================================
Bits of way w   Field       Meaning
==============  ==========  ==============================================
31:23           zero        written as 0, ignored on compare
22:21           next        way 0 only: the set's round-robin position;
                            0 in the other ways
20              valid
19:16           slot        picture buffer slot
15              plane       0 luma, 1 CbCr
14:6            row         row bits 12:4
5:0             line        line bits 9:4
==============  ==========  ==============================================

A lookup hits way w when bits 20:0 of that way equal
``{1, slot, plane, row[12:4], line[9:4]}``. The tag SRAM has no write mask,
so every tag write writes all four ways of a set. A miss's tag write sets
``next`` to its victim plus one, modulo 4, and the sweep sets it to 0.

Lookup pipeline
~~~~~~~~~~~~~~~

Lookups are accepted into a short queue and decided strictly in that
order. The tag SRAM does one access per edge, loaded into its input flops
one edge before. A lookup whose set is loaded at edge n runs as follows:

========  ===============================================================
Edge      Action
========  ===============================================================
n         the lookup's set is loaded into the tag SRAM's input flops
n + 1     the tag SRAM reads the word
n+1..n+2  the four tags, the miss table and the reference queue are compared
          with the lookup, the victim is chosen and the outcome decided
n + 2     a hit or a miss enters the reference queue; a miss loads its tag
          write into the input flops and enters the miss table; a repeat
          loads the lookup's set into the input flops again
n + 3     a miss's tag write lands
========  ===============================================================

The input flops take, by priority: the sweep's write, a miss's tag write,
the invalidation pass's write or read, a repeated lookup, then the next
lookup. A lookup loaded at edge n + 1 behind one loaded at edge n is
therefore read before the older one's tag write lands.

The outcome of the compare cycle is one of:

* **repeat**, when the input flops hold a tag write to the lookup's own
  set, because that write lands after the word compared was read; also
  when the reference queue is full, or when the lookup misses and no way
  can be evicted or no miss table entry can take it. The lookup is loaded
  again at edge n + 2 and the read behind it is discarded and issued again
  after it, so the order holds.
* **hit**, when a valid tag matches. The reference records the set and way.
* **miss** otherwise. The victim is a way with no pending fill and not in
  use, an invalid way first, otherwise the first such way from the set's
  ``next`` position on. The tag word written is the word compared with the
  victim's tag and ``next`` replaced. The reference records the set and
  the victim.

A hit costs one tag cycle. A miss costs two, or three when the next lookup
is in the same set and repeats. Lookups of one block rarely share a set
back to back, because consecutive lines and rows change the set.

Miss table
~~~~~~~~~~

The miss table has 16 entries, and an entry's number is its fabric entry
(AXI ID ``{1, entry}``). An entry is one burst of one to four adjacent
lines of one row.

==============  =====  ==================================================
Field           Bits   Meaning
==============  =====  ==================================================
state           2      free, open (lines may still join), requested
slot, plane     5      of every line of the burst
row             13
first line      10     line number of the first line
address         28     byte address of the first line, bits 31:4
count           3      lines, 1 to 4
landed          3      lines whose beat has been written
ways            8      the victim way of each line, 2 bits per line
==============  =====  ==================================================

Line i of an entry has the line number first + i and lies in the set after
the one of line i - 1, since the line bits 3:0 are the set's low bits. A
missing line joins the open entry when it has the same slot, plane and row,
its line number is the entry's last plus one, the entry has fewer than four
lines and the entry's last line does not end a 4 KB page (address bits
11:4 all ones). Otherwise it takes a free entry. An entry stops taking
lines once it is requested from the fabric port.

A line is pending from its allocation until its beat is written into its
data way. The lookup compares the queried set against every entry's
pending lines and gives, for each of the four ways, whether a fill is
pending. A second compare does the same for the set and way of the oldest
reference.

Fills
~~~~~

Beats of one entry arrive in order, and the beat's index selects the line,
so beat i is written to line i's set and way. Fills have the data SRAM's
port before the lanes' reads. A line stops pending at the edge at which its
beat is written, and the entry becomes free with its last beat.

The lanes read the references in order. The oldest reference is read only
when no miss table entry holds its set and way as a pending line. A way is
in use from the decision that puts it in the reference queue until its data
SRAM read has happened, so no other line can be allocated to it in that
time, and a pending line with its set and way is always the reference's own
fill. The reference queue gives a place back to the lookups in the cycle
after its read.

Invalidation and sweep
~~~~~~~~~~~~~~~~~~~~~~

When an ``INVALIDATE`` command arrives (``inval_seq`` differs from
``inval_done_seq``) the cache stops accepting lookups. The pass starts when
no lookup is undecided, no tag read or write is in the input flops or the
compare cycle, and no fill of the slot is pending. It then reads each of
the 256 words and writes it back with the slot's ways made invalid, where
any was valid. ``inval_done_seq`` takes ``inval_seq`` after the last word,
and lookups resume. A way cleared by the pass but still in use keeps its
data until it is read, because the victim choice excludes ways in use
whatever their tags say.

With ``inval_all`` set (``INVALIDATE`` bit 4) the pass waits until no fill
of any slot is pending, makes every valid way invalid, and writes back every
word, also one that held no valid way. The extra writes are not seen at the
ports. A word takes a read, a cycle for the SRAM's output and a write,
whether or not it is written, so a pass of either kind takes 768 cycles
once it starts.

After every core reset the sweep writes all 256 words to zero, one a cycle,
and lookups wait for it. The sweep also ends any invalidation, so the core
reset sets ``inval_done_seq`` to ``inval_seq``.

Core reset and fabric IDs
~~~~~~~~~~~~~~~~~~~~~~~~~

The fabric port marks an ID busy when it accepts a request and frees it
with that read's last beat, and takes no request for a busy ID. A core
reset clears the lookups, the reference queue and the miss table. The
port, whose ID table only a power-on reset clears, marks every busy ID
stale at the core reset, including the ID of a read presented on AR, which
completes its handshake. Requests queued in the port and not yet presented
are still issued, since the AR queue's read pointer is on the AR clock gate
and not on the core reset; their IDs are stale from the start. Every beat of a stale ID is dropped before
``rbeat_valid``, and the last one clears both marks. A beat held in the R
pin slice across the reset is dropped the same way, and any register
between that check and ``rbeat_valid`` is cleared by the core reset. So the
miss table never receives a beat that it did not ask for, and a new read
with a reused entry number waits until the old read's last beat is back.

Software replaces the picture in a slot by writing the slot's addresses
and then ``INVALIDATE``, and sends descriptors that use the new picture
only after ``inval_busy`` reads 0. A block that looks up the slot between
the address write and the end of the pass may see lines of either picture.
The temporal walker keeps each pass's lines as offsets in the plane and adds
the slot's address register to each lookup as it is issued, so the lookups
that resume after the pass, those of a pass already under way included, read
the new picture.

Rules
~~~~~

The RTL must follow these rules. Each is needed for the models to pass,
except where a rule is marked as implied.

#. Lookups are decided in the order accepted. A repeat discards the read
   behind it, which is issued again afterwards.
#. A lookup whose set has a tag write in the input flops during its compare
   cycle repeats. It neither hits nor allocates on that word.
#. A victim never has a pending fill and is never in use. The first part
   is implied by the second, because a pending line is in use until its
   data is read and that read waits for the fill, but it costs little.
#. A hit on a way with a pending fill waits for that fill before its data
   read, as given under Fills.
#. A burst never crosses a 4 KB page, and no line joins a requested entry.
#. The port takes a request only for an ID with no read outstanding, and
   after a core reset drops every beat of a read issued before it.
#. The invalidation pass starts only on an empty lookup pipeline with no
   fill of the slot pending (of any slot, with ``inval_all``), and no lookup
   is issued until it ends.

The order of fill requests, the choice between joining an open entry and
taking a free one, and the round-robin start are free. The deadlock check
assumes that an open entry is requested in bounded time, so an open entry
must not wait for a line to join while no lookup is being decided. Letting lookups go
on while the invalidation waits for fills keeps the data correct, but the
wait could then go on without end, so lookups stop at the command.

Model check
~~~~~~~~~~~

Two Murphi models in ``model/murphi`` check the protocol, and ``make
model`` runs them with ``model/murphi/run.sh``, which fails on any error.
Each model checks ownership (one fill per way and per line, and a pending
line keeps its tag), data (each reference reads its own line, and after an
invalidation the new picture), order (beats in order within an entry,
references read in lookup order) and deadlock (from every state all work
can drain). The message model has each unit step as one rule, and a beat
or request that its receiver does not expect is an error. The pipeline
model has one rule per clock edge, with the tag SRAM, its input flops, the
compare cycle, the miss table, the reference queue, fill landing and the
data read.

==================  ==============================================  =========  ======  ========
Run                 Size                                            States     Time    Result
==================  ==============================================  =========  ======  ========
message             2 sets of 2 ways, 3 lines of one row with a     1,798,526  58 s    pass
                    page end after the second, 1 slot, 2 entries,
                    bursts of 2, 2 references
pipeline            1 set of 2 ways, 2 lines, 2 entries,            618,156    38 s    pass
                    2 references, 2 lookups queued
pipeline, 2 sets    2 sets of 2 ways, 3 lines (two in one set),     4,172,210  56 s    pass
                    2 entries, 1 reference, 2 lookups queued,
                    without the deadlock check
==================  ==============================================  =========  ======  ========

The run script also breaks one rule at a time and requires the expected
failure: beats of stale IDs delivered, a way in use evicted, the pass
started with fills pending, an ID reused while busy, a burst across a page
end, and the pipeline without rules 2 and 7 or without rule 7.

The pipeline model with only the plan's stalls fails in three ways:

* Two lookups of one missing line read at edges 1 and 2. The first
  allocates way 1 and writes its tag at edge 3. The second compares the old
  word, finds no tag and no pending fill in its ways, and allocates way 0
  for the same line. Its write at edge 4 drops the first tag.
* Lookups A and B of two lines of one set read at edges 1 and 2, both miss.
  A takes way 1 and its word lands at edge 3. B sees way 1 pending, takes
  way 0, and writes its own old copy at edge 4, so way 1 is invalid again
  while A's fill is in flight.
* With rule 2 alone, the pass starts in the cycle in which a lookup of the
  slot is still being compared. The lookup allocates, and the pass reads
  the word before that write lands and writes it back cleared, so the line
  is filled into a way without its tag.

With all rules, both models pass.

What the models leave out: lines of more than one slot and both planes,
bursts of three and four lines, 16 entries and 64 references, the base
fetch client and AR arbitration, a queue of requests in the port behind the
presented one, read errors, and a core reset in the pipeline model (the
sweep there runs at power-on only). The pipeline model has a one-line
entry per miss and a fixed victim order, and a hit on a pending line
records that line's entry, where the RTL looks for the oldest reference's
set and way in the miss table. Both wait for the same fill, since a way in
use takes no other line. At two sets it runs with one reference and
without the deadlock check, whose second pass took longer than five
minutes there. With two references it explored 70 million states
without finishing in five minutes. The pass with ``inval_all`` is not
modelled apart. At one slot it waits for the same fills and clears the same
ways as the slot's pass, and its other writes put back the word just read
while no lookup runs and no fill is pending.

Testbench cases
~~~~~~~~~~~~~~~

Each counterexample is a case of the reference cache's testbench:

#. Two lookups of one missing line on consecutive cycles. One fill request,
   one valid tag for the line, and both return its data.
#. Lookups of two missing lines of one set on consecutive cycles, with the
   set's ways empty, then again with the ways valid and free to evict. Both
   tags are present after the second write, and each lookup and a later
   hit return their own line.
#. ``INVALIDATE`` in the cycle in which a lookup of the slot misses, and
   again with the fabric holding back the slot's beats. The pass starts
   after the last beat, no beat lands in a way without its tag, and lookups
   after ``inval_busy`` clears read the slot's new addresses.
#. A core reset with reads outstanding, a beat in the R pin slice and an AR
   presented with ``m_axi_arready`` low, then a temporal block in the
   first cycle after the sweep. Old beats are dropped, no ID is reissued
   before its last old beat, and the block's samples are correct.
#. A set whose four ways are all in use by queued references, and a fifth
   line of that set missing. The lookup waits, and every reference returns
   its own line.
#. Misses on lines 255 to 257 of a luma row at a 7,680-byte pitch with the
   fabric idle. No burst crosses the 4 KB page end.

Release 1.2
-----------

Release 1.2 adds bit 4 of ``INVALIDATE``, which invalidates every slot in
one pass (section Invalidation and sweep). With bit 4 never written 1 the
block behaves exactly as release 1.1. The change is made as a metal-only ECO
on the signed-off layout of release 1.1.

Release 1.1's RTL and flow stay as they are, so that make rebuilds its
database. The RTL change is a patch in ``eco/`` that make applies to a copy,
and the ECO is a script on the rebuilt database. The base layers of release
1.1 are frozen: every cell, spare cell and macro keeps its master and its
place, and only metal and via layers change. The ECO stage first compares
the rebuilt base layers with a committed fingerprint of release 1.1's and
stops on a mismatch, because a changed synthesis input or tool would
otherwise move every cell unseen (Palau-ELR design review, row E4).

The function is built from release 1.1's spare cells (Palau-ELR integration
notes, section Spare cells). A spare flop holds ``inval_all`` beside the
slot field on ``clk_ctrl`` and is loaded and cleared as that field is. It
joins the nearest ``clk_ctrl`` scan chain, so that scan stays full. A few
spare gates insert ``inval_all`` into the pass's four way matches, its write
condition and the drain's fill condition. The patch is derived by hand at
these named points, and the resynthesized patched RTL serves only as the
reference of its equivalence check, because the whole fan-in cone of the
tag write enable holds the lookup's tag compare (design review, row E1).
``inval_all`` crosses from ``clk_ctrl`` to the reference cache in one
709 ps window, as the slot field does, and some of its loads lie far from
the nearest spare group, so a trial patch is timed on release 1.1's database
before the spares are chosen (design review, row E2).

Release 1.2 has its own sign-off configuration, ``elr_eco1``, with the same
limits, a ``[frozen]`` table and its own targets, and its hand-off models
carry their own names beside release 1.1's (design review, row E5).
Equivalence with release 1.1 while bit 4 is never written 1 is proved on a
proof-only copy in which the new flop's data input is tied to 0, from the
power-on reset and with ``s_axil_wdata[4]`` free, since bit 4 is live in
other registers (design review, row E3). The ECO's run records give its
cells, wiring and slacks.

Release 1.3
-----------

Release 1.3 is a full-layer revision that takes release 1.2's change into
the RTL itself. The patch of release 1.2 is applied to ``rtl/`` as it
stands, with the same signals and the same logic (``inval_all`` in the
control registers, the pass's way matches, its write condition and the
drain's fill condition), so at its ports and registers release 1.3 behaves
as release 1.2 in every cycle, apart from the value read from ``ID``.

Because ``ID`` reads 0x454C5202 with two lanes in releases 1.0 to 1.2,
software cannot tell whether bit 4 of ``INVALIDATE`` exists (Palau-ELR
design review, row E6). Release 1.3 puts a revision number in bits 7:4 of ``ID``, which read 0
in every earlier release, and sets it to 1. The number is a constant of the
control registers, next to the block identifier and the lane count, and
adds no flop. What software does with each value is given in the Palau-ELR
interface, section Invalidation.

The layout is built again on every layer from the changed RTL, with the
outline, pins and M8/M9 supply straps of release 1.1, so that the SoC places
the macro as before.
