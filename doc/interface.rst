Latur-LME interface
===================

Latur-LME (level ``lme``) has a pixel stream input from the ISP's DMA, a
vertex stream output to the warp engine, an APB slave for configuration and
status, and an interrupt. This document gives what is seen at the ports and
registers, and the outcome wherever requests can meet on one address or
resource. Numeric formats are those of the specification.

Ports
-----

==========================  ===  =====  ======  =====  ============================================
Port                        Dir  Width  Clock   Edge   Function
==========================  ===  =====  ======  =====  ============================================
``clk``                     in   1              south  core clock, 800 ps
``rst_n``                   in   1              south  core reset, asserted low, asynchronous
``s_axis_pix_tdata``        in   128    clk     west   16 pixels, pixel n in bits 8n+7:8n
``s_axis_pix_tvalid``       in   1      clk     west   beat valid
``s_axis_pix_tlast``        in   1      clk     west   last beat of a packet
``s_axis_pix_tuser``        in   1      clk     west   first beat of a frame
``s_axis_pix_tready``       out  1      clk     west   beat accepted when high with ``tvalid``
``m_axis_vtx_tdata``        out  64     clk     east   one vertex
``m_axis_vtx_tvalid``       out  1      clk     east   beat valid
``m_axis_vtx_tlast``        out  1      clk     east   last vertex of a frame
``m_axis_vtx_tuser``        out  1      clk     east   first vertex of a frame
``m_axis_vtx_tready``       in   1      clk     east   the warp engine takes the beat
``pclk``                    in   1              north  APB clock, 10 ns
``presetn``                 in   1              north  APB reset, asserted low, asynchronous
``apb_paddr``               in   12     pclk    north  byte address, bits 1:0 ignored
``apb_psel``                in   1      pclk    north  select
``apb_penable``             in   1      pclk    north  access phase
``apb_pwrite``              in   1      pclk    north  write
``apb_pwdata``              in   32     pclk    north  write data
``apb_prdata``              out  32     pclk    north  read data, valid with ``apb_pready``
``apb_pready``              out  1      pclk    north  transfer complete
``apb_pslverr``             out  1      pclk    north  transfer failed, valid with ``apb_pready``
``irq``                     out  1      clk     north  interrupt, asserted high, from a register
``scan_en``                 in   1              south  scan shift enable, 0 in function
``scan_in``                 in   12             south  scan chain inputs
``scan_out``                out  12             south  scan chain outputs
==========================  ===  =====  ======  =====  ============================================

Both streams follow AXI4-Stream: a beat transfers on a rising edge where
``tvalid`` and ``tready`` are both high, and a master holds a beat stable
until it transfers. A core reset is the one exception (see Where requests
meet). ``s_axis_pix_tready`` and ``m_axis_vtx_tvalid`` come
from registers and do not depend combinationally on any input.

Pixel stream
------------

A block is one packet of 272 beats: 64 window rows of four beats, then the
16 block rows of one beat. Beat ``b`` below 256 holds window row ``b / 4``,
pixels ``16 (b mod 4)`` to ``16 (b mod 4) + 15``. Beat ``256 + r`` holds
block row ``r``. Packets come in raster order of the frame's blocks. The
block at column ``bx`` and row ``by`` is compared with window pixel
(x, y) = (``dx + k``, ``dy + r``) for block pixel (k, r), where the window's
pixel (24, 24) lies over the block's pixel (0, 0) at zero motion.

Between frames the input accepts and drops beats until a ``tuser`` beat.
That beat opens a frame if ``CTRL.ENABLE`` is set. With ``ENABLE`` clear,
``tready`` is low between frames. Packet and frame errors follow the rules of
the specification (section Pixel input): a wrong-length packet yields a
placeholder result at its place and the next packet follows it, and a
``tuser`` in an open frame closes it with placeholders and opens the next.
Every frame yields exactly ``ceil(width / 16) * ceil(height / 16)`` block
results and one mesh.

Vertex stream
-------------

One vertex a beat, in raster order, ``tuser`` on vertex (0, 0) and ``tlast``
on the last.

=======  ==========================================
Bits     Field
=======  ==========================================
15:0     x motion, signed, 1/256 pixel
31:16    y motion, signed, 1/256 pixel
38:32    median x, signed, half pixels
45:39    median y, signed, half pixels
51:46    vertex column i
56:52    vertex row j
62:57    iterations - 1 of the frame
63       frame parity, 0 for the first frame after a core reset
=======  ==========================================

Registers
---------

The APB slave decodes ``apb_paddr[11:2]``. Registers at 0x000 to 0x01C live
in the ``pclk`` domain. An access to them completes in its first access cycle
(no wait states). Registers at 0x020 to 0x030 live in the ``clk`` domain, and
an access to them completes when the core has answered, with three or four
wait states. Other addresses read 0 and ignore writes, without error or wait
states.
Reserved bits read 0.

=======  ===============  ======  ==========  ====================================================
Offset   Name             Access  Reset       Fields
=======  ===============  ======  ==========  ====================================================
0x000    ``CTRL``         RW      0x0         bit 0 ``ENABLE``: open frames at ``tuser``
0x004    ``WIDTH``        RW      1920        bits 10:0, frame width in pixels
0x008    ``HEIGHT``       RW      1080        bits 10:0, frame height in pixels
0x00C    ``LAMBDA``       RW      8           bits 7:0, smoothing weight lambda
0x010    ``ITERATIONS``   RW      32          bits 6:0, solver iterations
0x014    ``CONF_SHIFT``   RW      4           bits 3:0, confidence shift
0x01C    ``ID``           RO      0x4C4D4501  block identifier
0x020    ``IRQ_STATUS``   RW1C    0x0         bit 0 ``ERROR``, bit 1 ``FRAME_DONE``
0x024    ``IRQ_ENABLE``   RW      0x0         bits 1:0, enables of the status bits
0x028    ``ERROR_COUNT``  RO      0x0         bits 15:0, error events, saturating
0x02C    ``FRAME_COUNT``  RO      0x0         bits 15:0, meshes sent, wrapping
0x030    ``STATUS``       RO      0x0         bit 0 configuration valid in the core, bit 1 frame
                                              open at the input, bit 2 search busy (a good
                                              block's window is being read), bit 3 solver busy
                                              (from the solver's start of a frame until it
                                              releases the grids)
=======  ===============  ======  ==========  ====================================================

A write to ``WIDTH`` stores the whole 32-bit write value, unsigned, clamped to
64 to 1920 and rounded down to a multiple of 16, so 0x1000 stores 1920. A
write to ``HEIGHT`` stores it clamped to 48 to 1080, and one to
``ITERATIONS`` clamped to 1 to 64. Reads return the stored value.
``irq`` is the registered OR of the bits of ``IRQ_STATUS`` AND ``IRQ_ENABLE``. The core
registers are cleared by a core reset only.

An error event sets ``IRQ_STATUS.ERROR`` and counts in ``ERROR_COUNT`` on the
second ``clk`` edge after its beat transfers. The error of a closing ``tuser``
beat's own packet comes later, when that beat opens the next frame
(specification, Pixel input). The transfer of a frame's last vertex sets
``FRAME_DONE`` and counts in ``FRAME_COUNT`` on the next ``clk`` edge.
``irq`` follows one edge after ``IRQ_STATUS``.

``CONF_SHIFT`` scales the confidence of each block, and a vertex's weight in
the solver is the mean confidence of its 16 blocks, rounded down
(specification, Ranking and confidence). A block whose vector has ``dx`` or
``dy`` at -24 or +23, the edge of the search range, gets confidence 0 whatever
``CONF_SHIFT`` holds, and its vector still takes part in the vertex median.
The rule came with release 1.4, as an ECO, and is in the RTL from release
1.5. Releases up to 1.3 give such a block the confidence of its SAD
difference.

Where requests meet
-------------------

==================================================  ==========================================================
Case                                                Outcome
==================================================  ==========================================================
Configuration write against a frame start           The frame uses the core copy that set ``tready`` for its
                                                    ``tuser`` beat, the copy of the ``clk`` cycle before the
                                                    beat's transfer cycle. A beat that transfers while a
                                                    write of ``ENABLE`` = 0 reaches the copy still opens its
                                                    frame. A write reaches the copy at most six ``pclk``
                                                    cycles, the length of a snapshot round, and three ``clk``
                                                    cycles after it completes, so a frame opened before then
                                                    uses the old value. A ``tuser`` beat that closes an open
                                                    frame keeps that copy, although its frame opens only
                                                    after the closed frame's placeholder jobs.
Two fields written in separate writes               Each reaches the core in its own snapshot. A frame opened
                                                    between them sees the first change only.
``IRQ_STATUS`` clear against a new event            In the same ``clk`` cycle the event wins and the bit
                                                    stays set.
Core register access during a core reset            Completes at once with ``apb_pslverr`` high and
                                                    ``apb_prdata`` 0. A write is lost. This holds from the
                                                    second or third rising ``pclk`` edge after ``rst_n``
                                                    falls, when the ``pclk`` copy of the core state falls,
                                                    until four to five ``pclk`` cycles after the core has left
                                                    reset, while its state passes the synchronizer. An access
                                                    whose setup phase starts on the first rising ``pclk`` edge
                                                    after ``rst_n`` rises always ends with ``apb_pslverr``, at
                                                    once if ``rst_n`` was low for at least three ``pclk``
                                                    cycles.
Core register access when a core reset starts       Completes either with its result or with ``apb_pslverr``.
during it                                           The order is free. An access that starts after ``rst_n``
                                                    falls but before the ``pclk`` copy of the core state has
                                                    fallen ends with ``apb_pslverr`` after at most two wait
                                                    states. Its write still takes effect if the core has left
                                                    reset when the request reaches it, which can happen when
                                                    ``rst_n`` is low for less than three ``pclk`` cycles.
Any APB access during an APB reset                  ``apb_pready`` stays low, so it completes after the reset
                                                    ends, as a new transfer.
APB reset alone                                     Registers return to their reset values, and these reach
                                                    the core by the next snapshot. Frames in flight keep their
                                                    records.
Core reset alone                                    Valid flags, counters, state, pointers, frame records, the
                                                    interrupt state, core registers and the core configuration
                                                    copy return to their reset values, with four search
                                                    credits. The datapath registers that the specification
                                                    lists without reset keep old or unknown values until
                                                    written, and no output shows them, since each is read only
                                                    under a valid or state that the reset clears and only a
                                                    later write sets. No beat transfers from the third ``clk``
                                                    edge after ``rst_n`` falls. A waiting vertex beat is
                                                    withdrawn, the rest of its frame is dropped without
                                                    ``tlast``, and the next frame starts with ``tuser``. After
                                                    reset, ``tready`` rises only once a configuration snapshot
                                                    has arrived. With ``CTRL.ENABLE`` set it rises within 12
                                                    ``pclk`` cycles after ``rst_n`` rises. Beats offered in
                                                    the first cycle after reset wait.
Vector buffer write against median read             The write wins. The read is issued in a later cycle.
Median's initial state write against solver reads   Never in one cycle. The median of a frame starts only after
                                                    the solver has finished reading the previous frame's
                                                    grids and data terms.
State bank write against read                       Never in one cycle. A read waits while a write lands on its
                                                    edge in the same bank, or while a write to its word is
                                                    still in flight, from either iteration.
Data-term memory                                    Written only by the median and read only by the solver of
                                                    the same frame, after the median has finished.
Window and block memories                           The pixel input writes one buffer while the search reads
                                                    the other. A buffer is written again only after the search
                                                    has released it. Only a complete packet holds its buffer
                                                    busy, so a placeholder job holds none and releases none.
==================================================  ==========================================================
