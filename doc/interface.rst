Palau-ELR interface
===================

Palau-ELR (top module ``elr``) predicts and reconstructs the blocks of a
2160p enhancement layer of a scalable HEVC stream over a 1080p base layer.
Each block is predicted from the upsampled base layer, from temporal
reference pictures, or from both, then weighted, added to its residual,
clipped to 10 bits and sent to the in-loop filter. This document states what
is seen at the ports and in the registers. The rounding of every filter is
given in the plan (Palau-ELR plan, section Arithmetic), and the project's
reference model in ``model/`` implements it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 709 ps
   * - ``clk_ctrl``
     - in
     - 1
     -
     - control clock, ``clk_core`` divided by two outside the block, rising edges aligned
   * - ``rst_core_n``
     - in
     - 1
     - clk_core
     - synchronous reset of the core, active low
   * - ``rst_ctrl_n``
     - in
     - 1
     - clk_ctrl
     - synchronous reset of the register banks, active low
   * - ``desc_valid``, ``desc_ready``, ``desc_data``
     - in, out, in
     - 1, 1, 160
     - clk_core
     - descriptors from the parser
   * - ``resid_valid``, ``resid_ready``, ``resid_data``
     - in, out, in
     - 1, 1, 32
     - clk_core
     - residuals from the inverse transform
   * - ``rec_valid``, ``rec_ready``, ``rec_data``
     - out, in, out
     - 1, 1, 32
     - clk_core
     - reconstructed samples to the in-loop filter
   * - ``m_axi_ar*``
     - out (``arready`` in)
     - see below
     - clk_core
     - AXI4 read address channel
   * - ``m_axi_r*``
     - in (``rready`` out)
     - see below
     - clk_core
     - AXI4 read data channel, 128 bits
   * - ``s_axil_*``
     - mixed
     - 32-bit data, 12-bit address
     - clk_ctrl
     - AXI4-Lite register slave
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 16, 16
     - both
     - scan shift; ``scan_en`` is 0 in functional mode

The AXI4 master carries ``m_axi_araddr[31:0]``, ``m_axi_arid[4:0]``,
``m_axi_arlen[7:0]``, ``m_axi_arcache[3:0]``, ``m_axi_arprot[2:0]``,
``m_axi_arvalid``, ``m_axi_arready``, ``m_axi_rdata[127:0]``,
``m_axi_rid[4:0]``, ``m_axi_rresp[1:0]``, ``m_axi_rlast``, ``m_axi_rvalid``
and ``m_axi_rready``. ARSIZE is always 4 (16 bytes) and ARBURST always INCR,
so the two signals are left out. The AXI4-Lite slave carries ``awaddr[11:0]``,
``awprot[2:0]``, ``awvalid``, ``awready``, ``wdata[31:0]``, ``wstrb[3:0]``,
``wvalid``, ``wready``, ``bresp[1:0]``, ``bvalid``, ``bready``,
``araddr[11:0]``, ``arprot[2:0]``, ``arvalid``, ``arready``, ``rdata[31:0]``,
``rresp[1:0]``, ``rvalid`` and ``rready``, each with the prefix ``s_axil_``.

All three streaming links follow the valid/ready rules of AXI4: a transfer
takes place on a rising edge of ``clk_core`` where valid and ready are both
high, a sender never withdraws valid or changes data before the transfer,
and a sender never waits for ready before asserting valid.

Descriptors
-----------

One descriptor describes one prediction block. Positions and sizes are in
luma samples of the enhancement picture.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 11:0
     - ``x``
     - left column of the block, a multiple of 4
   * - 23:12
     - ``y``
     - top row of the block, a multiple of 4
   * - 27:24
     - ``width_m1``
     - width in units of 4 samples, minus 1 (4 to 64)
   * - 31:28
     - ``height_m1``
     - height in units of 4 samples, minus 1 (4 to 64)
   * - 33:32
     - ``comp``
     - 1 luma only, 2 chroma only (Cb and Cr), 3 both; 0 is treated as 3
   * - 34
     - ``pred_l0``
     - list 0 is used
   * - 35
     - ``pred_l1``
     - list 1 is used
   * - 36
     - ``il_l0``
     - the list 0 reference is the inter-layer picture (motion vector ignored, taken as zero)
   * - 37
     - ``il_l1``
     - the list 1 reference is the inter-layer picture
   * - 38
     - ``resid``
     - residuals follow on the ``resid_`` link
   * - 39
     - ``bank``
     - register bank of the block's slice
   * - 43:40
     - ``ref_idx_l0``
     - list 0 reference index
   * - 47:44
     - ``ref_idx_l1``
     - list 1 reference index
   * - 63:48
     - ``mv_l0_x``
     - list 0 vector, quarter luma samples, two's complement
   * - 79:64
     - ``mv_l0_y``
     -
   * - 95:80
     - ``mv_l1_x``
     - list 1 vector
   * - 111:96
     - ``mv_l1_y``
     -
   * - 159:112
     - reserved
     - ignored

A block never crosses a multiple of 64 in x or y, as no HEVC prediction
block crosses its coding tree block. A block with both ``pred_l0`` and
``pred_l1`` set is bi-predicted. A block
with neither is processed as if ``pred_l0`` were set. The block must lie
inside the enhancement picture. Vectors may point anywhere: reference
samples outside the picture are replicated from its nearest edge sample.

The chroma block of a luma block at (x, y) of size w by h is at (x/2, y/2)
of size w/2 by h/2 in each chroma plane.

A block is an inter-layer block when every list it uses has its ``il`` flag
set. A block that uses one inter-layer list and one temporal list is a mixed
bi-predicted block and is averaged like any other bi-predicted block.

Output order
------------

Each block leaves as its luma block, then its chroma block (each only if
``comp`` selects it). A component block is cut into strips of 16 columns
from the left (the last may be narrower); the strips leave in order, and
each strip row by row, left to right. A luma block of 16 or fewer columns
therefore leaves in raster order.

The chroma block leaves Cb and Cr together, as they lie in memory: each
row of a strip is taken in pairs of columns (x, x + 1), and each pair gives
Cb(x), Cb(x + 1), Cr(x), Cr(x + 1). With two or three lanes every beat
holds one such Cb or Cr pair. Cb and Cr therefore come from the same
reference lines and base words, which the throughput relies on.

Residuals arrive in the same order. Each ``resid_data`` beat carries the
residuals of two consecutive samples of that order (two horizontally
adjacent samples of one component) as signed 16-bit values, the first one
in bits 15:0. A block with ``resid`` clear takes no residual beats,
and its residuals are zero. A block with ``resid`` set takes exactly
(samples of the selected components) / 2 beats.

Reconstructed samples
---------------------

``rec_data`` carries one or two samples of one component of one block.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 9:0
     - ``sample0``
     - the left (or only) sample
   * - 19:10
     - ``sample1``
     - the sample to the right of it, 0 when ``count`` is 1
   * - 21:20
     - ``count``
     - number of valid samples, 1 or 2
   * - 23:22
     - ``comp``
     - 0 luma, 1 Cb, 2 Cr
   * - 24
     - ``first``
     - first beat of the block
   * - 25
     - ``last``
     - last beat of the block
   * - 26
     - ``row_start``
     - first beat of a row of a strip
   * - 27
     - ``inter_layer``
     - the block is an inter-layer block
   * - 31:28
     - ``tag``
     - the block's descriptor count modulo 16, counted from 0 after a core reset

With two or three lanes every beat carries two samples. With one lane every
beat carries one. Blocks leave in descriptor order and never interleave.

Sample values: see the plan, section Arithmetic. Every sample equals the
reference model's.

Registers
---------

The register file lies on ``clk_ctrl``. Addresses are byte addresses; every
register is 32 bits wide and word aligned. Bits not listed read as 0 and
ignore writes. ``wstrb`` selects the bytes written. Reads and writes of an
address that no register uses complete with OKAY, read 0 and change nothing.

.. list-table:: Global registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x454C5212 with two lanes
     - 31:8 block identifier 0x454C52; 7:4 ``REVISION``, 1 in this release (section Invalidation); 3:0 lane count
   * - 0x004
     - ``STATUS``
     - RO, W1C
     - 0x18 while the tag sweep after a core reset runs, then 0
     - 0 ``ratio_error``; 1 ``read_error`` (W1C); 2 ``inval_busy``; 3 ``sweep_busy``; 4 ``busy`` (a descriptor taken and its block not yet left, a base window fetch, an invalidation or the tag sweep). Each bit shows the block's state as it stood at most five ``clk_core`` edges before the read's handshake.
   * - 0x008
     - ``AXI_ATTR``
     - RW
     - 0x0000_0002
     - 3:0 ARCACHE, 6:4 ARPROT of every read
   * - 0x00C
     - ``INVALIDATE``
     - WO
     -
     - 3:0 slot, 4 all; a write starts the invalidation of the slot's lines, or with bit 4 set of every slot's lines, and a write with ``wstrb[0]`` clear is ignored; reads 0
   * - 0x010
     - ``EL_SIZE``
     - RW
     - 3840, 2160
     - 12:0 width, 28:16 height of the enhancement luma picture, width and height at most 4096
   * - 0x014
     - ``BL_SIZE``
     - RW
     - 1920, 1080
     - 12:0 width, 28:16 height of the base luma picture
   * - 0x018
     - ``SCALE``
     - RW
     - 32768, 32768
     - 15:0 horizontal, 31:16 vertical scale factor (base size times 65536 over enhancement size, rounded)
   * - 0x01C
     - ``EL_OFFSET``
     - RW
     - 0, 0
     - 13:0 left, 29:16 top offset of the scaled base region in the enhancement picture, luma samples, signed
   * - 0x020
     - ``BL_OFFSET``
     - RW
     - 0, 0
     - 13:0 left, 29:16 top offset of the reference region in the base picture, luma samples, signed
   * - 0x024
     - ``PHASE``
     - RW
     - 0, 0, 0, 4
     - 3:0 luma horizontal, 7:4 luma vertical, 11:8 chroma horizontal, 15:12 chroma vertical phase, in 1/16 sample
   * - 0x028
     - ``EL_PITCH``
     - RW
     - 7680
     - 15:4 line pitch of the enhancement pictures in bytes (both planes)
   * - 0x02C
     - ``BL_PITCH``
     - RW
     - 3840
     - 15:4 line pitch of the base pictures in bytes (both planes)
   * - 0x080 + 8 s
     - ``SLOT_LUMA[s]``
     - RW
     - 0x1000_0000 + 0x0200_0000 s
     - 31:4 luma plane address of picture buffer slot s (0 to 15)
   * - 0x084 + 8 s
     - ``SLOT_CHROMA[s]``
     - RW
     - 0x1100_0000 + 0x0200_0000 s
     - 31:4 CbCr plane address of slot s

``ratio_error`` is 1 while either scale factor lies outside 32768 to 43691
(ratios from 2.0 to 1.5). A factor outside that range is stored and reads
back as written, and a ratio of 1.0 (65536) does not fit the field. While
the flag is 1, no descriptor is accepted (``desc_ready`` stays low) and
nothing is read. While ``ratio_error`` is 1, ``SCALE`` may be written with a
descriptor offered.

.. list-table:: Bank registers (bank b at 0x400 + 0x400 b)
   :header-rows: 1

   * - Offset
     - Name
     - Reset
     - Fields
   * - 0x000 + 16 i
     - ``L0_SLOT[i]``
     - i
     - 3:0 slot of list 0 index i (0 to 15)
   * - 0x004 + 16 i
     - ``L0_WEIGHT_Y[i]``
     - 0
     - 8:0 luma weight (signed), 23:16 luma offset (signed)
   * - 0x008 + 16 i
     - ``L0_WEIGHT_CB[i]``
     - 0
     - 8:0 Cb weight, 23:16 Cb offset
   * - 0x00C + 16 i
     - ``L0_WEIGHT_CR[i]``
     - 0
     - 8:0 Cr weight, 23:16 Cr offset
   * - 0x100 + 16 i
     - ``L1_SLOT[i]`` and weights
     - i
     - as list 0
   * - 0x200
     - ``WP``
     - 0
     - 0 explicit weights for uni-predicted blocks; 1 for bi-predicted blocks; 6:4 luma log2 denominator; 10:8 chroma log2 denominator
   * - 0x204
     - ``BL_LUMA``
     - 0x0800_0000 + 0x0080_0000 b
     - 31:4 base picture luma plane address
   * - 0x208
     - ``BL_CHROMA``
     - 0x0840_0000 + 0x0080_0000 b
     - 31:4 base picture CbCr plane address

A bank may be written while blocks that name it are in flight, with the
outcomes given in section Requests on one resource. The global picture
registers (``EL_SIZE`` to ``BL_PITCH``) are read by every block while it
runs, so software writes them only while ``STATUS.busy`` is 0 and no
descriptor is offered. A cached reference line holds its row as read at the
pitch of that time, so after a write to ``EL_PITCH`` software also
invalidates every slot. It does so with one ``INVALIDATE`` write with bit 4
set where ``ID.REVISION`` reads 1 or more, and with 16 slot writes where it
reads 0 (section Invalidation). ``AXI_ATTR`` may be written at any time.

Slots name pictures for both banks, so a reference line cached for a slot
stays true whichever bank names it. When software puts another picture into
a slot it writes the slot's addresses, then writes ``INVALIDATE``, and sends
descriptors that use the new picture only after ``inval_busy`` reads 0.

Register access rules
~~~~~~~~~~~~~~~~~~~~~

A write completes when both the address and the data have been taken. The
slave takes them together, in the cycle after it sees both valids, and
answers with OKAY. One read and one write are outstanding at most, so the
slave takes the next write only after the response of the last one has been
taken, and likewise for reads.

Invalidation
~~~~~~~~~~~~

A write to ``INVALIDATE`` sets ``inval_busy``. With bit 4 at 0 it
invalidates the slot in bits 3:0, and with bit 4 at 1 it invalidates every
slot and bits 3:0 are ignored. From that write, temporal lookups of every
slot wait, while inter-layer blocks go on. The lookups already taken are
completed, and once no read of a slot being invalidated is outstanding, the
block clears every cached line of those slots in one pass over the tags.
``inval_busy`` then clears and the lookups resume. The pass takes three
``clk_core`` cycles for each of the 256 tag sets, however many slots it
clears, so one write with bit 4 does the work of 16 slot writes in about the
time of one. The 16 slot writes, each after ``inval_busy`` has cleared,
remain valid. An invalidation written during the tag sweep after a core
reset starts when the sweep ends.

Bit 4 was added in release 1.2, and releases 1.0 and 1.1 ignore it and
invalidate the slot in bits 3:0. Those three releases read ``ID`` as
0x454C5202 with two lanes, and release 1.3 is the first to set
``ID.REVISION``. Software reads that field before it relies on bit 4:

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - ``REVISION``
     - Releases
     - Invalidation of every slot
   * - 0
     - 1.0, 1.1, 1.2
     - 16 slot writes, each after ``inval_busy`` has cleared. Release 1.2
       has bit 4 but cannot be told apart from release 1.1, which ignores
       it, so a write with bit 4 set can leave the other slots valid.
   * - 1 or more
     - 1.3 (reads 1)
     - One write with bit 4 set, or the 16 slot writes.

Picture memory
--------------

Pictures lie in memory as planar 4:2:0: a luma plane, then an interleaved
CbCr plane, each at its own address with the pitch of its layer. Each sample
is a 16-bit little-endian word with the value in bits 9:0; bits 15:10 are
ignored. The luma sample (x, y) is at plane + y pitch + 2 x, and the chroma
pair (x, y) at plane + y pitch + 4 x (Cb) and 2 bytes higher (Cr). A 128-bit
beat carries eight words, the lowest address in bits 15:0.

Fabric reads
------------

Every read is an INCR burst of 16-byte beats, 1 to 16 beats long, that never
crosses a 4 KB boundary. The block never reads outside the planes of the
pictures that the registers describe. ``m_axi_arcache`` and
``m_axi_arprot`` are the values of ``AXI_ATTR`` when the read was queued. A
presented read keeps its address, ID, length and attributes until
``m_axi_arready``, and it is never withdrawn. An ID is used by one
outstanding read at a time. ``m_axi_rready`` may be low at times. An
``rresp`` other than OKAY sets ``read_error``, also on a beat that the block
drops after a core reset, and the data of that beat is used as returned.

Requests on one resource
------------------------

Where two requests meet on one register, reference line, read ID or link,
the outcome is the one below. Edges are rising edges of the clock of the
ports concerned.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - A read and a write of one register, handshaken at the same
       ``clk_ctrl`` edge
     - Both complete. The read returns the value from before the write, and
       a read handshaken at a later edge returns the new value.
   * - A write of 1 to ``read_error`` and a new error response at the
       same edge
     - The error wins, and ``read_error`` stays 1. An error response taken up
       to three ``clk_core`` edges before the write's handshake also wins.
   * - A bank register written while a block that names the bank is in
       flight
     - The block takes the slots, weights, offsets and ``WP`` of its bank
       together, at one edge between its descriptor's handshake and its
       first ``rec_`` beat. It sees every write handshaken before that edge
       and none after it. A block whose descriptor is taken after the
       write's response sees the new value.
   * - ``BL_LUMA`` or ``BL_CHROMA`` written while base windows of the bank
       are held or being fetched
     - Every window fetched from the old address is dropped. Reads already
       issued for it complete, and their data is not used. A block whose
       descriptor is taken after the write's response uses the new picture,
       and a block in flight may take each sample from either picture. A
       write of the value already held keeps the bank's windows, so a new
       base picture must lie at another address than the one it replaces.
   * - A global picture register written while ``STATUS.busy`` is 1
     - Not allowed (section Registers). Every base window is dropped, and
       the samples of the blocks in flight are not defined.
   * - ``SLOT_LUMA`` or ``SLOT_CHROMA`` written while blocks use the slot
     - Lines cached for the slot keep the old picture until the slot is
       invalidated. A block whose lookups fall between the address write and
       the end of the invalidation may take lines of either picture.
   * - ``INVALIDATE`` while reads of lines of the slot are outstanding
     - The clearing pass waits for every outstanding read of the slot, so no
       line of the slot is valid when ``inval_busy`` clears. Reads of other
       slots go on during the pass.
   * - ``INVALIDATE`` with bit 4 while reads of several slots are
       outstanding
     - The clearing pass waits for every outstanding read of every slot, so
       no line is valid when ``inval_busy`` clears.
   * - ``INVALIDATE`` with bit 4 and bits 3:0 not zero
     - Bits 3:0 are ignored, and every slot is invalidated.
   * - ``INVALIDATE`` written while ``inval_busy`` is 1
     - The write completes with OKAY and is ignored, with or without bit 4.
       A write with bit 4 during the pass of one slot therefore leaves the
       lines of the other slots valid, and a slot write during a pass with
       bit 4 starts no pass after it.
   * - A core reset or a control reset during a pass with bit 4
     - As for the pass of one slot (section Resets, subsection Transfers at
       a reset).
   * - ``AXI_ATTR`` written while reads are queued or presented
     - A presented read keeps its attributes. Up to four reads presented
       after the write, counting one already presented, may carry the old
       value, and every later read carries the new one.
   * - Two lookups of one reference line that both miss, or a lookup of a
       line whose read is outstanding
     - One fabric read fetches the line, and both lookups take its data.
   * - A read returning into a cache set while other lines of that set are
       looked up
     - Every lookup takes its own line. A line is not replaced while a
       lookup that found or fetched it has not read it, so a miss in a set
       whose four ways are all held waits until one of them is read.
       Lookups are completed in the order in which they were taken.
   * - Reads with different IDs
     - Their beats may return in any order and interleave at any beat. Each
       beat is steered by its ID, and the beats of one ID must return in
       order.
   * - ``desc_`` and ``resid_``
     - The block holds ``desc_ready`` low while its descriptor queue is
       full, which can last until residuals of earlier blocks arrive, and
       ``resid_ready`` low while its residual buffer is full, which can last
       until descriptors of earlier blocks arrive. The parser and the
       inverse transform must therefore never make one link wait for a
       transfer on the other.

Resets meet transfers as given in section Resets. Everything else is free:
the order of reads, their lengths and IDs, which adjacent lines share a
burst, which way a fetched line replaces, and when a base window is fetched
ahead of its blocks.

Resets
------

Both resets are synchronous and active low, each on its own clock. Edge 0
is the first rising edge of that clock at which the pin is sampled low, and
edge R the first at which it is sampled high again. The state of the domain
is cleared at edges 2 to R + 1, and its ports take transfers again from edge
R + 2 (subsection Outputs during a reset). A pulse of any length has this
full effect, a single cycle (R = 1) included.

``rst_core_n`` alone resets the video pipeline: the descriptor queue,
residual buffer, lanes, combiner, output and the caches' state. Blocks in
flight are dropped. The parser, the inverse transform and the in-loop filter
are reset with it, so the links restart at a block boundary. A read already
presented on AR completes its handshake, and reads already queued inside the
block are still issued. Beats of reads issued before the reset are accepted
and dropped, and their IDs are not reused until their last beat has
returned, so the fabric must answer every read across a core reset. After
the reset the reference cache's tags are cleared, one set a cycle (256
cycles, ``sweep_busy``). Temporal lookups wait for the sweep, while
descriptors and inter-layer blocks do not.

``rst_ctrl_n`` alone returns every register to its reset value and holds
every ``s_axil_`` ready and valid low. The core goes on. A block decoded
meanwhile uses the reset values and completes, and a block in flight at the
reset completes with samples that are defined only if the registers it uses
already held their reset values.

After a control reset, software must invalidate every slot before it sends
further descriptors. It waits until ``STATUS.busy`` reads 0, so that the
blocks decoded while the reset was held have left and an invalidation cut by
the reset has ended. It then writes the registers again and invalidates every
slot, with one ``INVALIDATE`` write with bit 4 set where ``ID.REVISION``
reads 1 or more and with 16 slot writes where it reads 0 (section
Invalidation), and waits until ``inval_busy`` has cleared. Reference lines
fetched for those blocks came from the reset values of the slot addresses,
and later blocks would otherwise hit them.

Both pins sampled low at one rising edge of ``clk_core`` make a power-on
reset, whatever the length of either pulse. It also clears the fabric port's
pin registers and its table of outstanding IDs and drops every read in
flight, so the fabric, the link partners and the register master must be
reset with it, and the two resets may overlap only then. At power-on both
resets must be held for at least 8 cycles of ``clk_ctrl``.

Outputs during a reset
~~~~~~~~~~~~~~~~~~~~~~

Each output valid and ready below is driven by a flop. Edge 0 is the first
rising edge of the output's clock at which its reset is sampled asserted,
and edge R the first at which it is sampled released. The output is low at
every rising edge in the range given, so a partner that samples it there
sees it low. The AXI valids reset straight from the pins, because AXI4 wants
them low during reset. The link handshakes follow the pin flop.

.. list-table::
   :header-rows: 1
   :widths: 30 14 26 30

   * - Output
     - Clock
     - Reset
     - Low at edges
   * - ``m_axi_arvalid``, ``m_axi_rready``
     - ``clk_core``
     - both pins (power-on)
     - 1 to R + 1
   * - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``,
       ``s_axil_bvalid``, ``s_axil_rvalid``
     - ``clk_ctrl``
     - ``rst_ctrl_n``
     - 1 to R + 1
   * - ``desc_ready``, ``resid_ready``
     - ``clk_core``
     - ``rst_core_n``
     - 2 to R + 1
   * - ``rec_valid``
     - ``clk_core``
     - ``rst_core_n``
     - 2 to R + 2

For the power-on row, edges count on ``clk_core`` from the first edge at
which both pins are sampled low, and R is the first at which either is
sampled high. A core reset alone leaves ``m_axi_arvalid`` and
``m_axi_rready`` as they are: a presented read keeps ARVALID high until its
handshake, queued reads are still issued, and ``m_axi_rready`` stays high so
that their beats are taken and dropped.

At edge 0 of a power-on reset every output holds whatever the flops powered
up with. The fabric and the link partners share the power-on reset, so they
must ignore the block's valids and readies at that edge, and must not present
a valid of their own before edge R.

Transfers at a reset
~~~~~~~~~~~~~~~~~~~~

Edges count as in the subsection above.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Transfer
     - Outcome
   * - ``desc_`` and ``resid_`` at a core reset
     - A descriptor or residual beat taken at edge 0 or 1 is dropped with
       the blocks in flight. None is taken at edges 2 to R + 1.
   * - ``rec_`` at a core reset
     - A beat not taken by edge 1 is withdrawn without a handshake, and the
       in-loop filter, reset with the block, discards it.
       The first beat after the reset belongs to the first descriptor taken
       after it and carries tag 0.
   * - ``s_axil_`` at a control reset
     - A request handshaken at edge 0 gets no response, a response not taken
       by edge 0 is lost, and a write handshaken at edge 0 does not survive
       the reset. The register master, or the interconnect in front of the
       block, must therefore be reset with ``rst_ctrl_n`` or have no request
       outstanding.
   * - ``INVALIDATE`` at a core reset
     - The invalidation ends and ``inval_busy`` clears, with or without bit
       4, since the tag sweep clears every line.
   * - ``INVALIDATE`` at a control reset
     - ``inval_busy`` reads 0 from the reset, but a pass already running
       goes on, and ``STATUS.busy`` stays 1 until it ends. For the rest of
       its sets the pass clears only the lines of slot 0, with or without
       bit 4. An ``INVALIDATE`` taken after the reset and before the pass
       ends is applied only to the sets that the pass has not yet reached,
       and ends with it. An ``INVALIDATE`` handshaken at edge 0 can start
       such a pass. The invalidation is
       therefore not complete, and software repeats it once ``STATUS.busy``
       reads 0 (section Resets).
   * - The other domain's ports
     - A core reset alone leaves the ``s_axil_`` slave working, and a
       control reset alone leaves the links and the fabric port working.

Throughput and latency
----------------------

With two lanes and every link ready, a block gives up to two samples a
cycle, or one when it is bi-predicted and not an inter-layer block; rows,
strips and passes cost a few
cycles between them. The sustained rate is held to the specification's goal:
at least 529 output samples per 1,000 cycles on 8x8 bi-predicted blocks sent
in decoding order with every link ready, up to about half of the looked-up
lines missing, and fabric reads answered 16 to 48 cycles after their request,
counted from the first descriptor's handshake to the last beat. An
inter-layer block whose base window is resident and whose residuals are
waiting gives its first ``rec_valid`` within 24 cycles of its descriptor's
handshake, when the block is otherwise idle.
