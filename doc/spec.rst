Latur-LME specification
=======================

Latur-LME is the local motion estimator of a video stabilizer. It receives
16x16 luma blocks with their 64x64 search windows on an AXI4-Stream input,
finds one motion vector and one confidence per block by full search,
reduces the block vectors to a vertex mesh by median filtering, smooths the
mesh with a Jacobi solver and streams the vertex motion to the warp engine.
It is one flat level named ``lme`` on ASAP7 without SLVT cells, clocked at
1.25 GHz (800 ps) at SS, 0.63 V, 100 C.

This document is the plan of record with its numeric formats, floorplan and
clocking. Ports, registers and the outcome of every conflict at a port or
memory are specified in the interface specification.

Data flow
---------

==================  =====================  ============================================================
Unit                Module                 Function
==================  =====================  ============================================================
Pixel input         ``lme_pix_in``         AXI4-Stream slave, packet rules, memory writes, jobs
Window memory       ``lme_window_mem``     8 x ``fakeregfile_128x64``, two 64x64 windows
Block memory        ``lme_block_mem``      2 x ``fakeregfile_64x64``, two 16x16 blocks
Search control      ``lme_search_ctrl``    offset, pass and row counters, read addresses, credits
Matching array      ``lme_match_array``    ``COLUMNS`` x ``lme_sad_column``, block-row copies
Candidate column    ``lme_sad_column``     operand select, 16 absolute differences, adder tree
Best tracker        ``lme_best``           minimum and runner-up, ranking, confidence
Vector buffer       ``lme_vec_buf``        2 x ``fakeram_256x64``, ring of eight block rows
Median              ``lme_median``         4x4 gather, component medians, vertex weight
Blend divider       ``lme_recip``          serial divider for the blend factor
Data-term memory    ``lme_term_mem``       1 x ``fakeram_256x128``, medians and blend factors
Solver              ``lme_solver``         Jacobi iterations, one vertex update per cycle
State memory        ``lme_state_mem``      6 x ``fakeram_256x64``, two grids of three row banks
Vertex output       ``lme_vtx_out``        FIFO and AXI4-Stream output register
Registers           ``lme_apb_regs``       APB slave, configuration in the ``pclk`` domain
Core registers      ``lme_core_regs``      interrupt status, counters and status in ``clk``
Crossing            ``lme_cdc_handshake``  request and acknowledge crossing with a payload
Synchronizer        ``lme_sync``           two-stage synchronizer of single bits
Reset synchronizer  ``lme_reset_sync``     two stages with asynchronous reset, two without
Clock gate          ``lme_clock_gate``     wrapper of ``ICGx1_ASAP7_75t_R`` with test enable
SRAM wrappers       ``lme_rf_128x64``      and ``lme_rf_64x64``, ``lme_ram_256x64``,
                                           ``lme_ram_256x128``
==================  =====================  ============================================================

Shared types are in the package ``lme_pkg``. The matching array has
``COLUMNS`` candidate columns, a parameter of the top with the values 24, 16
or 12. ``PASSES`` is 48 / ``COLUMNS``.

Throughput
----------

A block is searched over 48 vertical offsets ``dy``. For each offset the
array makes ``PASSES`` passes of 16 cycles, one block row per cycle, so a
block takes 48 x ``PASSES`` x 16 cycles: 1,536 at 24 columns, 2,304 at 16 and
3,072 at 12. The window and block memories are double buffered and the
minimum search runs behind the array, so blocks follow each other without
idle cycles while the input keeps up. The beats of a packet take 272 cycles,
and those of a frame's first packet 273, because its ``tuser`` beat is taken
alone. The input is not ready for at least two cycles after each ``tlast``
beat, so the next packet starts three cycles after it at the earliest. A
packet therefore takes far less than a block's search.

A 1920x1080 frame has 120 x 68 = 8,160 blocks, so the frame rate at 1.25 GHz
is 1.25e9 / (8,160 x 1,536) = 99.7 frames/s at 24 columns, 66.5 at 16 and
49.9 at 12. At the 1.15 GHz of releases 1.0 to 1.6 it is 91.8 frames/s at 24
columns. The median, divider and solver work of a frame overlaps the
matching of the next one. The sustained-workload run of the testbench prints
``FIGURE block_cycles N``, where N is the mean number of cycles between
consecutive block results with the input never stalled. The goal is N at most
48 x ``PASSES`` x 16 for the built ``COLUMNS``.

Pixel input
-----------

A block arrives as one packet of 272 beats of 128 bits: the 64 window rows,
four beats each, and then the 16 block rows, one beat each. Beat ``b`` below
256 holds window row ``b / 4``, pixels ``16 (b mod 4)`` to ``16 (b mod 4) +
15``. Beat ``256 + r`` holds block row ``r``. Pixel ``n`` of a beat is in
bits ``8n + 7`` to ``8n``. ``tlast`` marks the last beat of a packet and
``tuser`` the first beat of a frame. Packets arrive in raster order of the
blocks.

A frame is open from its ``tuser`` beat until it has produced
``block_cols x block_rows`` jobs. Every frame yields exactly that many block
results. The rules are:

#. Between frames (after a core reset, or after a frame's last packet) beats
   without ``tuser`` are accepted and dropped. A ``tuser`` beat opens a frame
   if ``enable`` is set, and the frame record is captured from the core's
   configuration copy at that beat. That is the copy that set ``tready`` for
   the beat, of the ``clk`` cycle before its transfer, which the beat carries
   in the input register. With ``enable`` clear, ``tready`` stays low between
   frames.
#. A packet whose ``tlast`` comes on beat 271 is good and yields a search job.
#. A packet whose ``tlast`` comes earlier is short. It yields a placeholder
   job and one error event. The next beat starts the next packet.
#. A packet with no ``tlast`` on beat 271 is long. One error event is raised
   on its 273rd beat, its beats are dropped up to and including ``tlast``, and
   it then yields a placeholder job. The next beat starts the next packet.
#. A ``tuser`` beat while a frame is open closes that frame and raises one
   error event. On a long packet's 273rd beat it raises only this rule's
   event. The partial packet, if any, and every block still missing become
   placeholder jobs. The ``tuser`` beat itself then opens the next frame
   under rule 1 (if ``enable`` is clear it is dropped).

An error event is raised as the input handles the beat that causes it, one
``clk`` cycle after the beat transfers. A ``tuser`` beat that closes a frame
is handled again as the next frame's first beat only after the closed
frame's placeholder jobs, so an error of its own packet (a ``tuser`` beat
with ``tlast`` is a short packet) is raised then.

A placeholder result has vector (0, 0) and confidence 0. Each error event
increments ``ERROR_COUNT`` and sets ``IRQ_STATUS.ERROR``. While the input
emits a closing frame's placeholder jobs, ``tready`` is low.

The frame record holds the configuration fields of ``frame_config_t`` and a
parity bit that toggles at each frame opened since reset (the first frame has
parity 0). The record travels with every job and result, so the matcher, the
median, the solver and the vertex output each use the record of their own
frame. A register write therefore takes effect at the next frame start and
never changes a frame in flight.

Matching
--------

Memory layout
~~~~~~~~~~~~~

Window macro ``m`` (0 to 7) holds pixels ``8m`` to ``8m + 7`` of every window
row, pixel ``8m + n`` in bits ``8n + 7`` to ``8n``, at address
``{buffer, row[5:0]}``. Block macro ``m`` (0 to 1) holds pixels ``8m`` to
``8m + 7`` of every block row at address ``{0, buffer, row[3:0]}``. The
pixel input writes one beat a cycle: window beat ``b`` goes to macros
``2 (b mod 4)`` and ``2 (b mod 4) + 1``. The search reads one buffer while the
pixel input writes the other.

Search order
~~~~~~~~~~~~

For ``dy`` from 0 to 47, for pass ``p`` from 0 to ``PASSES - 1``, for block
row ``r`` from 0 to 15, the search control reads window row ``dy + r`` (all
eight macros at one address, a 512-bit row) and block row ``r``. In pass
``p`` column ``c`` evaluates the candidate ``dx = PASSES * c + p``, so it only
reads window pixels ``PASSES * c`` to ``PASSES * c + PASSES + 14``.
The window and block macros are read only in these cycles, all ten in the
same cycle, so no macro of the matcher is read while the search is idle.

The candidate SAD is

    SAD(dx, dy) = sum over r, k in 0..15 of | B[r][k] - W[dy + r][dx + k] |

with B the block and W the window. It fits 16 bits (at most 65,280).

Column pipeline
~~~~~~~~~~~~~~~

Every path of the matcher is a single-cycle path.

#. Address registers drive the macros.
#. The macro read data passes the ``PASSES``-input operand select and at most
   six gates of select and buffering into the column's 16 operand registers.
   The block row is registered in one copy per group of about six columns.
#. Sixteen absolute differences are registered.
#. The adder tree spans two stages (16 to 4, 4 to 1) and gives a 12-bit row
   SAD.
#. Row SADs accumulate over 16 rows into the 16-bit candidate SAD, which is
   held for the best tracker.

Ranking and confidence
~~~~~~~~~~~~~~~~~~~~~~

Candidates are ranked by the key (SAD, ``|dx - 24| + |dy - 24|``, ``dy``,
``dx``), smallest first. The key is a total order that does not depend on
``COLUMNS`` or on the search order. The best candidate is the first in this
order, and the runner-up SAD is the SAD of the second, which equals the best
SAD where two candidates tie. The block result is the vector
(``dx - 24``, ``dy - 24``), each in -24 to 23, and the confidence

    confidence = min(255, (runner-up SAD - best SAD) >> conf_shift)

A vector with a component on the edge of the range (``dx - 24`` or
``dy - 24`` equal to -24 or 23) gets confidence 0 and keeps its vector. The
true minimum of such a block can lie outside the window, so its SAD
difference overstates the match. Only the weight changes. The median still
takes every block's vector, so a vertex whose median is an edge vector keeps
that median with the weight of its other blocks. For example, a vertex whose
16 blocks are 9 at ``dx - 24`` = -24 and 7 at -10, each with a SAD
difference that gives 255, has median x -48 (-24 pixels) and weight
7 x 255 / 16 = 111 instead of 255. A region that lies wholly on the edge
gives the same output as without the rule, because its vertices of weight 0
take the mean of neighbours that start at the same median.

A block whose best SAD is 4,096 or more, a mean absolute difference of 16 or
more over its 256 pixels, also gets confidence 0 and keeps its vector. Such a
block matched nothing well (an occlusion, a change of lighting, motion blur),
so the SAD difference to its runner-up says nothing of the match. The
threshold is fixed. A best SAD of 4,095 keeps the confidence of the formula.

A placeholder result keeps vector (0, 0) and confidence 0.

The best tracker reduces the ``COLUMNS`` held keys of a pass in a pipelined
tree that finishes within the 16 cycles of the next pass and merges them into
the running best and runner-up.

Mesh and median
---------------

The mesh has ``vertex_cols = ceil(width / 48) + 1`` by
``vertex_rows = ceil(height / 48) + 1`` vertices (41 x 24 at 1920x1080,
3 x 2 at 64x48). The frame has ``block_cols = width / 16`` by
``block_rows = ceil(height / 16)`` blocks. Vertex (i, j) lies at pixel
(48i, 48j) and takes the 16 block vectors of block columns ``3i - 2`` to
``3i + 1`` and block rows ``3j - 2`` to ``3j + 1``, each index clamped to
the frame's blocks, repeated blocks included.

For each component the 16 values are sorted, and the median is the sum of
the eighth and ninth smallest, which is their mean in half pixels (a signed
7-bit value, -48 to 46). The vertex weight ``w`` is the sum of the 16
confidences shifted right by 4 (0 to 255).

The vector buffer holds eight block rows, two vectors of 20 bits to a 64-bit
word (bits 19:0 for the even block column, bits 51:32 for the odd one, the
vector packed as in ``block_vector_t``). Vertex row j can start once block row
``min(3j + 1, block_rows - 1)`` is complete. Results are written before they
would overwrite a block row that a pending vertex row still needs only if the
search is stalled first: the search control starts a block only while it
holds a credit (four in all), and the vector buffer returns a credit as a
result leaves its queue. The single-port macros give writes priority over the
median's reads.

Blend factor and data terms
---------------------------

The update of the plan's formula

    v'(i) = (w(i) m(i) + lambda * sum of v(n)) / (w(i) + lambda n(i))

over the ``n(i)`` neighbours is computed in the equal form

    v'(i) = a(i) + b(i) (m(i) - a(i)),   a(i) = (sum of v(n)) / n(i),
    b(i) = w(i) / (w(i) + lambda n(i))

so that a vertex of weight 0 takes exactly the mean of its neighbours and a
mesh of equal states stays unchanged. ``n(i)`` is 2, 3 or 4. The blend
factor is an unsigned 18-bit fraction with 17 fraction bits:

    b = 0                                           if w = 0
    b = floor(w * 2^17 / (w + lambda * n))         otherwise

so ``b`` lies in 0 to 2^17 (2^17 only with lambda 0). The divider in
``lme_recip`` computes it serially. The data-term entry of a vertex is 32
bits: bits 6:0 the median x, 13:7 the median y, 31:14 the blend factor. Four
entries share a 128-bit word, packed in raster order across row ends (vertex
``v = j * vertex_cols + i`` in word ``v >> 2``, bits ``32 (v mod 4) + 31`` to
``32 (v mod 4)``), 246 words at 41x24. The macro has no write mask, so the
median assembles a whole word before writing it. The last word of a frame
has zeros in its unused entries.

The error of the factor is below 2^-17, so a vertex moves at most
6,144 x 2^-17, less than 0.05 of a state unit, from the exact update in one
iteration.

Solver
------

The state of a vertex is two signed 16-bit components in units of 1/256
pixel. The median stage writes each vertex's median times 128 as its initial
state into grid A. Iteration ``k`` (0 to ``iterations - 1``) reads grid
``k mod 2`` (A is 0) and writes the other grid, except the last iteration,
whose results go only to the vertex output. For each component:

=====  ============================================================
Step   Operation
=====  ============================================================
sum    sum of the neighbours' states, signed 18 bits
a      n = 4: ``(sum + 2) >>> 2``; n = 2: ``(sum + 1) >>> 1``;
       n = 3: ``(sum * 21846 + 32768) >>> 16``
d      ``128 * median - a``, signed 18 bits
t      ``(b * d + 65536) >>> 17``
new    ``a + t``
=====  ============================================================

``>>>`` is an arithmetic shift right (rounding toward minus infinity after
the added half). The n = 3 mean is exact for equal neighbours below 16,384
in magnitude. The new state lies between ``a`` and the scaled median, so it
cannot overflow.

Each grid has three banks (row mod 3), one ``fakeram_256x64`` each. Vertex
(i, j) is at address ``(j / 3) * 21 + (i >> 1)`` of bank ``j mod 3``, bits
31:0 for even ``i`` and 63:32 for odd ``i``, with x in the low half of the
32 bits. Word ``m`` of a row holds the pair of vertices 2m and 2m + 1, and
pairs are written as whole words.

Schedule
~~~~~~~~

The iterations run as a row wavefront. The solver visits the vertices in
raster order, one slot a cycle, row after row and iteration after iteration,
with no gap between iterations. A row of ``vertex_cols`` vertices takes
``vertex_cols`` slots rounded up to an even number, the odd row's padding slot
included: 42 slots at 41 columns, so an iteration at 41 x 24 takes 1,008
slots for 984 updates. Each pair of slots (vertices 2m and 2m + 1 of row
``j``) makes these reads from the grid of its own iteration:

=========  =========================================  ==============================
Slot       Read                                       Bank
=========  =========================================  ==============================
2m         word m of rows j - 1 and j + 1             up and down lanes
2m + 1     word m + 1 of row j; at the row's last     middle lane; next row's middle
           pair, word 0 of the next row to visit      lane
=========  =========================================  ==============================

Rows ``j - 1`` and ``j + 1`` are skipped outside the mesh. The next row to
visit after the last row is row 0 of the next iteration, in that iteration's
grid, and the last pair of the last iteration reads nothing in its second
slot. A frame starts with one fill slot that reads word 0 of row 0 in grid A
before the first pair.

The rate is one slot a cycle, so an odd row's padding slot costs a cycle:
at 41 x 24 the solver makes 984 updates in 1,008 cycles.

The three rows are in three different banks, so no bank is read twice in one
cycle, and within a row each bank is read every second cycle. The last pair of
a row reads the down lane's bank in two consecutive cycles (its last word,
then word 0 of the same row as the next middle lane). The macros take a read
every cycle, so this costs nothing. Reading every lane in the odd slot instead
would keep one read a bank every second cycle, but the even vertex's last read
would then come two cycles before its pair partner's, and the pair's write
would be 11 cycles after it.

The window holds the middle lane's two newest words and one word of each side
lane. The even vertex 2m takes its left and right neighbours from the high
halves of words m - 1 and m and its upper and lower neighbours from the low
halves of the side words. The odd vertex takes the low halves of words m and
m + 1 and the high halves of the side words. A vertex in column 0 or in the
last column takes zero for its missing left or right neighbour, and the side
lanes load zero in the first and last rows, so a missing neighbour adds
nothing to the sum.

Every update carries through the pipeline its iteration's grid, the
last-iteration flag, its data-term address and its write word (bank and
address). The data-term entry is read when the update leaves the sum stage.
An update of an iteration other than the last writes its pair's word to the
other grid when the pair's second vertex leaves the pipeline, or at once for
a row's odd last vertex, whose word holds zero in its high half. An update of
the last iteration writes nothing and leaves as an output beat. Updates of two
iterations are in flight at each boundary, and each one uses its own flags,
so no update of an earlier iteration leaves as a beat and none goes unwritten.

Hold
~~~~

The pipeline has no stall, so a write never waits. Instead a pair is held at
its first slot, before either of its reads is made, while any of these holds:

- A write lands on the edge of one of its reads in the same bank of the same
  grid.
- A word that it reads has a write still in flight that has not yet reached
  the bank, whichever iteration made the update. The word 0 that a row's last
  pair reads for the next row counts as one of the pair's reads, and at the
  last row it belongs to the next iteration's grid, which the current
  iteration writes.
- In the last iteration, the vertex output has fewer free entries than the
  pair has vertices.

Once a pair starts, its two slots follow in consecutive cycles. A hold
therefore never delays an update after its last read, and a write and a read
of one bank never share a cycle. The rules wait only for writes already in
the pipeline or for accepted beats, so they cannot deadlock.

Holds come from the last rows' writes of one iteration meeting the first
rows' reads of the next. With 9 or more columns, each iteration boundary is
held for this many cycles:

=============  ==================  ==================
Rows mod 3     Odd column count    Even column count
=============  ==================  ==================
0              0                   0
1              1                   0
2              2                   1
=============  ==================  ==================

At 41 x 24 nothing is held. At 41 x 23 (1920 x 1056) pair 0 of row 0 meets a
lower-lane write and pair 3 meets the write of the odd last vertex, so an
iteration takes 968 cycles. At 41 x 16 (1920 x 720) one cycle is held, and at
40 x 16 (1280 x 720) none. Narrower meshes are held more, and on the smallest
an iteration is shorter than the pipeline, so the next iteration waits for
the words that it reads: an iteration at 3 x 2 takes 14 or 21 cycles for its
8 slots.

A back-pressured output stalls the solver in the last iteration through the
third rule. The output has 16 entries, and the solver keeps a count of them
that it takes when a pair starts and gets back as beats are accepted. An
entry comes back 13 or 14 cycles after its pair starts when the output is
ready, so the count holds the solver only under back-pressure.

Frame
~~~~~

The solver starts when the median has written the frame's data terms and
initial states, and releases the data-term memory and both grids when the
last update of its last iteration has left the pipeline. The next frame's
median starts only after that. Each frame pays one pipeline fill: from the
fill slot to the acceptance of the last beat, a frame of ``iterations``
iterations without back-pressure takes ``iterations`` times the slots of an
iteration, plus the held cycles, plus at most 16 cycles: 64 x 1,008 + 16 =
64,528 at 41 x 24 with 64 iterations. Release 1.0 took 1,066 cycles an
iteration at 41 x 24: 44 slots a row, with a preamble and an idle slot in
each, and a drain of 10 cycles after each iteration.

Vertex output
-------------

The last iteration's results stream out in raster order, one vertex a beat,
``tuser`` on vertex (0, 0) and ``tlast`` on the last vertex.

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
63       frame parity
=======  ==========================================

When the last vertex of a frame is accepted, ``FRAME_COUNT`` increments and
``IRQ_STATUS.FRAME_DONE`` is set.

Clocks, resets and crossings
----------------------------

=======  ======  ================================  =============
Clock    Port    Mode ``func``                     Mode ``shift``
=======  ======  ================================  =============
clk      clk     0.800 ns                          10 ns
pclk     pclk    10 ns, asynchronous to ``clk``    10 ns
=======  ======  ================================  =============

The speed grade is ``clk`` at 800 ps (1.25 GHz) at SS, 0.63 V, 100 C for
setup, with hold at FF. ``clk`` has 25 ps of setup and 10 ps of hold
uncertainty, and every cell and net has 5% OCV derates (Timing budgets).
``pclk`` and the scan shift clocks stay at 100 MHz. The port budgets stay in
ps as in releases 1.0 to 1.6, because the delays of the DMA and of the warp
engine outside the block do not shrink with the core clock. The bounds on the
reset pins and on the crossings are one ``clk`` period, and follow it. The
throughput is 1,536 cycles a block (Throughput).

A layout closed at 800 ps also serves 1.15 GHz (869 ps). At the longer period
every setup and recovery check gains 69 ps, and so do the port paths, whose
budgets are fixed in ps. The one-period bounds on the resets and crossings
grow by the same 69 ps, and no hold check depends on the period.

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each pin
clears a two-stage synchronizer with asynchronous reset in its own domain.
The synchronizer output passes two more flops without reset, and the last of
them gives the domain's synchronous reset and gates its handshake output
(``s_axis_pix_tready`` and ``m_axis_vtx_tvalid`` in ``clk``, ``apb_pready``
in ``pclk``). Port outputs therefore change only after a clock edge. From the
third rising edge after the pin falls no beat or access completes, and the
domain leaves reset on the fourth rising edge after the pin rises. The first
two flops of each reset synchronizer and both flops of each two-stage
synchronizer have asynchronous resets. The two retiming flops after a reset
synchronizer have none, since they carry the reset itself. All of them stay out
of the scan chains. The registers of the APB domain and the control registers of the core domain
have a synchronous reset, because the kit's scan flops have no asynchronous
one. The core domain's datapath registers listed below have no reset.

A core-domain register goes without reset only where every read of it after a
core reset, from any reachable state, is qualified by a condition of
reset-keeping registers alone that implies a write since the reset. A read in
the cycle that writes the register does not count as after the write, and a
read that is masked only by another register without reset does not qualify.
Valid flags, counters, state machines, pointers, credits, frame and
configuration records with the copies of them that control logic reads in
queues and result registers, status, the interrupt state, the crossings (but for the access
response) and every register that drives a port of ``lme`` keep their resets, so no output of
the block is unknown after a reset. So does a register that another
reset-keeping register loads from before it is written. A registered memory
address that is loaded on every edge from reset-keeping counters is not a
pointer. The vertex port is driven by the output register ``out_beat``, which
keeps its reset. The FIFO entries behind it hold beats, whose parity and
iteration fields are payload that no control logic reads. Every scan chain
ends on a register that keeps its reset, so ``scan_out`` is known after a
reset in function mode too.

=================  ==========================================  ==========================================
Unit               Registers without reset                     Read only under
=================  ==========================================  ==========================================
``u_pix_in``       ``held_data``, ``held_last``,               ``handle_beat``, set by the accept that
                   ``held_user``                               loads them
``u_pix_in``       ``job_placeholder``, ``job_buffer``,        ``job_valid``, set by the push that loads
                   ``job_first``, ``job_last``                 them
access crossing    ``response_data``                           the ``pclk`` side's synchronized
                                                               acknowledge, which rises only after the
                                                               capture that loads it. It keeps its value
                                                               through a core reset, so that an access
                                                               whose acknowledge the ``pclk`` side has
                                                               seen takes that access's response
``u_match_array``  ``stage_first``, ``stage_last``,            ``stage_valid`` of the same read, since
                   ``candidate_last``                          they shift on every edge
``u_match_array``  block-row copies (``copy``)                 ``stage_valid[2]``, one edge after
                                                               ``stage_valid[1]`` loaded them
each column        ``select``, ``operand``, ``difference``,    the next stage's ``stage_valid``, one edge
                   ``partial_sum``, ``row_pair``,              after the stage that loads them
                   ``row_first``, ``row_last``
each column        ``candidate_sad``                           ``candidate_valid``
``u_best``         merge tree ``held``                         the level's ``valid``, loaded with it
``u_best``         ``best_sad``, ``best_distance``,            the merge counters, whose first pass of a
                   ``best_offset``, ``best_code``,             block takes the new candidate whatever is
                   ``best_second``                             stored
``u_best``         ``block_difference``, ``block_dx``,         ``block_pending``, set by the edge that
                   ``block_dy``, ``poor_match``                loads them
``u_best``         queue entries' placeholder, first and last  the queue pointers, and ``result_valid``
                   flags; the result's vector, first and last  loaded with the result
``u_vec_buf``      queued vectors and first flags              ``queue_count``
``u_vec_buf``      ``read_bank``                               the median's ``arrival``, set by the grant
                                                               that loads it
``u_vec_buf``      ``even_vector``                             an odd ``column``, which follows the even
                                                               column that loads it
``u_vec_buf``      ``write_bank``, ``write_address``,          ``write_valid``, loaded with them
                   ``write_pair``
``u_median``       ``read_slot``, ``read_word``,               a read grant, two edges after a reset at
                   ``gather_half``                             the earliest; they load on every edge
``u_median``       ``arrival_half``                            ``arrival``, loaded with it
``u_median``       ``term_held``                               ``term_slot``, which counts the entries of
                                                               the current data-term word across row
                                                               ends. Unused entries of a frame's last
                                                               word are zero by logic
``u_median``       ``even_medians``                            an odd ``column``
divider            ``weight_zero``, ``divisor``,               ``busy`` and the median's state, which
                   ``remainder``, ``blend``                    reaches STORE only after a division
``u_vtx_out``      FIFO entries                                the FIFO's count and pointers
``u_solver``       pair plan fields, read addresses and grid,  the valid bit of the plan word or pipeline
                   pipeline word fields, captured banks,       stage that they travel with, or the
                   neighbour words (``up_word``,               capture flags
                   ``down_word``), the sum,
                   third, mean, delta, product and partial
                   stages, the data-term read address, slot
                   and select, ``update_x``, ``update_y``,
                   ``state_medians``
``u_state_mem``    ``data_grid``                               the capture flags
=================  ==========================================  ==========================================

Four banks that are written before any use keep their resets. A stale value
in three of them is masked only by a register without reset: the columns'
``accumulator`` (behind ``row_first``), and the solver's ``middle_previous``
(behind the stage's first-column flag) and ``held_state`` (behind its odd
flag). The solver's ``middle_newest`` is shifted into ``middle_previous`` by
the fill before it is written. The median's ``sort_x``, ``sort_y`` and ``confidence_sum`` keep theirs,
since the first vertex after a reset reads them before STORE clears them.

Every register bank with an enable is clocked through ``lme_clock_gate``, and
``scan_en`` drives every gate's test enable. Where a bank keeps its reset, the
gate's enable includes the domain's synchronous reset, so the bank is clocked
during reset. A gate whose registers all go without reset has no reset term,
and its registers hold their values through a reset.

A core reset alone returns every core register that keeps a reset to its
reset value (valid flags, counters, state machines, pointers, frame records,
the core's configuration copy and the interrupt state are cleared, the search
credits return to four and the solver's free output entries to 16), holds
``s_axis_pix_tready`` and ``m_axis_vtx_tvalid`` low, and leaves the APB
registers as they are. The datapath registers without reset keep their old or
unknown values. No output shows them, because each is read only under a valid
or state that the reset clears and only a later write sets. A beat waiting at
the vertex port is withdrawn without a transfer, the rest of its frame is
dropped without ``tlast``, and the next frame starts with ``tuser``. An APB
access that needs the core domain during a core reset completes at once with
``apb_pslverr`` once the ``pclk`` side's copy of the core state has fallen.
``rst_n`` clears the first two stages of that copy's synchronizer at once, so
a pulse shorter than a ``pclk`` period is seen too. Two more ``pclk`` stages
without the clear follow, so every ``pclk`` register sees one value of the
copy at each edge. The copy falls on the second or third ``pclk`` edge after
``rst_n`` falls, and rises on the fourth or fifth ``pclk`` edge after the
core leaves reset.
A core-register request that is outstanding when the core resets is dropped
when the access ends with ``apb_pslverr``, and the core side ignores a request
that is already up when it leaves reset and carries out one that rises after it
has left reset, even if its access then ends with ``apb_pslverr``. An APB reset
alone restores the register defaults and holds ``apb_pready`` low. The core
finishes the frames in flight with their own records.

The configuration crosses to the core through a request and acknowledge
handshake that runs continuously: the APB side holds a snapshot of the
configuration stable while it requests, and starts the next request when the
acknowledge has returned to 0. A round takes six ``pclk`` cycles. The
core's copy is valid from the first snapshot after a core reset, and
``s_axis_pix_tready`` stays low until then. After an APB reset the defaults
reach the core in the same way. Fields written in separate APB writes may
reach the core in different snapshots, so a frame that opens between two
writes uses the first field with the old value of the second. Accesses to the
core registers use a second handshake carrying address, write data and the
read response. The core's reset state reaches ``pclk`` through the four-stage
synchronizer above.

Timing budgets
--------------

Sign-off is at SS (0.63 V, 100 C) for setup and FF for hold, with 5% OCV
derates on cells and nets, early and late, and 10% on the macros, which have
only a typical view. Setup uncertainty is 25 ps on ``clk`` and 300 ps on
``pclk``, hold uncertainty 10 ps. Port budgets count from the mean clock
arrival at the registers. Every input is driven by ``BUFx4_ASAP7_75t_R`` and
every output drives 10 fF.

====================  ======  ===========  ============
Ports                 Mode    Input delay  Output delay
====================  ======  ===========  ============
``s_axis_pix_*``      func    350 ps       390 ps
``m_axis_vtx_*``      func    390 ps       430 ps
``apb_*``             func    4.5 ns       4.5 ns
``irq``               func                 430 ps
every port            shift   4.5 ns       4.5 ns
====================  ======  ===========  ============

Window read path
~~~~~~~~~~~~~~~~

The window read path starts at the macro clock and ends at a column's
operand register. Of the 800 ps period, the macro access takes 218 ps, 240 ps
with the 10% derate, uncertainty 25 ps and the register's setup about 25 ps.
That leaves about 510 ps for wire, the operand select and at most six gates
of buffering. The macros are clocked 70 ps ahead of the registers, which
starts the read path earlier. The advance is sized by the macros' inputs.
Their 50 ps hold then needs almost no buffers, and the registers that drive
their address, enable and data pins, the pixel capture registers among them,
still reach them with at least 20 ps of setup at SS.

At 800 ps the advance stays 70 ps. The paths into the macros' inputs lose
the 69 ps of the shorter period, and on the 800 ps layout they keep +43.6 ps
of setup at SS, so the advance could grow by about 20 ps before they reach
the 20 ps target. A smaller advance would give back hold at the macros'
inputs, which the 70 ps leave with one hold buffer (into the data-term
memory), and the window read path does not need more. The tree places each
macro's clock pin 60 to 75 ps ahead of the mean arrival at the registers
that read it (``make check-clocks``).

Solver loop
~~~~~~~~~~~

An update is written at most 10 cycles after its last state read, counted
from the read's macro edge to the write's macro edge. The stages are the
window registers, the sum, the n = 3 multiply in two stages, the difference,
the blend products in 3-bit slices of ``b``, their sum in two halves, and the
rounding and add into the state registers, which drive the bank's write port
directly.

====================  =====================  ===============  ======================
Update                Last state read        Cycles to write  Earliest read, cycles
====================  =====================  ===============  ======================
even vertex           side words, slot 2m    10               13 (word m - 1), 11 in
                                                              column 0 (word 0)
odd vertex            word m + 1, slot 2m+1  9                11 (word m)
last vertex of an     side words, slot 2m    9                12 (word m - 1)
odd row (even)
last vertex of an     side words, slot 2m    10               11 (word m)
even row (odd)
====================  =====================  ===============  ======================

A pair's updates need three words of their own row's single-port bank
(m - 1, m and m + 1), which cannot all be read within one cycle of each other,
so the earlier words wait in the window. The earliest-read figure grows by the
cycles of any hold after the pair's first middle word was read. The memory
probes (``make check-memory``) measure at most 10 cycles from the last read in
every run of the bench, and at most 16 from the earliest read in the sustained
workload run and 20 in the other runs. The last read sets how closely an
update can follow the updates that it depends on, and so the iteration rate
of 1,008 cycles at 41 x 24.

The requirement's solver loop (Known risks) is at most 10 cycles from a
vertex's state read. Counted from the earliest read it is not met, and the
open items (``signoff/pending``, key ``check-memory``) list it with these
figures.

Floorplan
---------

The die is a rectangle twice as wide as it is tall, sized for 66%
utilization (cells, taps and macros over the core). The macro area is fixed:

===================  =====  ===============  =========
Macro                Count  Size (um)        Area (um2)
===================  =====  ===============  =========
fakeregfile_128x64   8      8.36 x 33.6      2,247
fakeregfile_64x64    2      8.36 x 28.0      468
fakeram_256x64       8      16.72 x 42.0     5,618
fakeram_256x128      1      16.72 x 84.0     1,404
Total                19                      9,738
===================  =====  ===============  =========

With the plan's first estimate of 15,000 um2 of cells the core is
(15,000 + 9,738) / 0.66 = 37,480 um2, about 274 x 137 um. The outline is fixed
at each RTL freeze from the synthesized netlist by the floorplan script, and
the flow then holds its row count. At the freeze of release 1.3 (commit
45f6a79) the script reads 8,265.6 um2 of cells, adds 1,030.8 um2 for the scan
flops, which are 25% larger than the 4,123.6 um2 of flops that they replace,
and estimates 155.7 um2 of taps. With the macros that is 19,189.8 um2, so 66%
needs a core of 29,075 um2. The die keeps four rows of margin on each side, and
its height is rounded to whole rows of 0.27 um and its width to twice that:

===============================  ==================
Outline                          Value
===============================  ==================
Rows                             453
Die                              244.62 x 122.31 um
Core                             242.46 x 120.15 um
Die area                         29,919.5 um2
Die-area goal                    at most 29,920 um2
Utilization after the floorplan  66 %
===============================  ==================

After the floorplan of 1.3, with the scan flops, taps and end caps in place,
cells and macros filled 66.05% of the core. The die-area goal of release 1.3,
at most 29,920 um2, is that of the 453 rows. Releases 1.0 to 1.2 used 457 rows
(246.78 x 123.39 um) under a goal of at most 30,451 um2. The planned size of
about 80,000 cells is corrected to the measured one: 50,704 synthesized cells
at the freeze of 1.3, against 57,928 at 1.2.

Release 1.5 declares a new RTL freeze at commit 4445d0b, because the edge rule
of Ranking and confidence moved from release 1.4's ECO patch into the RTL. The
freeze keeps the 453-row outline, since the die is the locked goal and the
chip's abstract. On the netlist of that freeze (50,370 synthesized cells) the
floorplan script reads 8,237.2 um2 of cells and 1,030.8 um2 more for the scan
flops, and after the floorplan cells and macros fill 65.96% of the core.
``make check-floorplan`` holds the row count and 66% within half a point. The
spare cells are placed after global placement (see Spare cells) and are not
counted here.

The vector buffer does not fit between the matcher and the solver at
mid-height, so it sits at the north edge beside grid B. The floorplan follows
the data from west to east:

- The pixel input sits at the west edge by its pins.
- The two block macros and then the eight window macros form one row along
  the south edge in pixel order, mirrored in pairs so that two macros share
  each pin channel.
- The matching columns stand above the window row in the same order, so that
  column c is above the macros that hold its pixels. The block-row copies run
  along the row, and the best tracker sits at its east end.
- The vector buffer macros, the median and the divider sit in the middle.
- The solver's seven macros form two rows east of the middle, grid A and the
  data-term memory along the south edge and grid B along the north edge, with
  the solver between them and the vertex output at the east edge.
- The registers and crossings sit under the APB pins at the north edge.

Power, clock tree and test
--------------------------

Signals use M1 to M7, and M8 and M9 carry only power. The grid runs from the
M1 rails through straps on M5 to M7 to a mesh on M8 and M9, with M5 straps
over every macro to reach its M4 pins. Static IR drop is at most 3% on each
rail, with the macros at 2.0 mW per 128x64, 1.2 mW per 64x64, 1.5 mW per
256x64 and 2.5 mW per 256x128. M8 and M9 carry no signal, so their straps are
2.0 um wide (the layers' maximum) at a 6.0 um pitch for the two rails, at
the wide-metal spacing of 1.0 um. The straps below them are 0.216 um on M5
and 0.544 um on M6, both at a 5.4 um pitch, and 0.544 um on M7 at 10.8 um.
The M9 straps run north to south. Sign-off
feeds each rail under the bumps that a parent would place over the block:
16 um bumps of each rail every 42 um across and 61 um up (rows at 31 um and
92 um from the south edge), each feeding the rail's M9 straps under it at
three points 6 um apart. Feeding the whole length of every strap would hide
the drop in the block's own mesh. The drop of the parent's bumps and grid
comes on top and is the parent's share of the limit.

The sign-off drop analysis adds each macro's power from the list above to the
power that its Liberty view already gives, so it draws more macro current than
this specification states (8.5 mW instead of 2.0 mW per 128x64 in sign-off
run 6). The measured drop is therefore conservative. The figures above name
no clock, and the sign-off adds them unchanged to the macros' own Liberty
power at the constraints' period, while the standard cells run the workload
at that period. Figures that scale with the clock would be 1.25/1.15 times
larger at 800 ps. Static drop is linear in the currents, and scaling every
current by that factor bounds scaling the macro figures alone, so the drop
with scaled figures is at most the sign-off's drop times 1.087.

The technology is built at run time from the
installed ASAP7 kit with every SLVT library, LEF and GDS left out. RVT and LVT
are both used.

The ``clk`` tree starts at the south pin, with clock gates as its branch
points. The tree is built with two targets of skew. The macros are clocked
70 ps ahead of the registers (see Window read path), and the 131 pixel
capture registers of ``pix_in`` 10 ps ahead of the mean arrival, which lowers
the hold repair on the stream inputs and keeps them within the port-register
skew that sign-off allows. The ``pclk`` tree serves the register block alone.
RVT cells are the rule. After routing, every LVT cell that the repairs chose
goes back to RVT where setup at SS keeps 36 ps in the flow's timing, as in
releases 1.1 and 1.2. Release 1.3 lowered the guard to 22 ps, the 20 ps
target plus the flow's largest optimism against sign-off on its layout. On
that layout the lower guard saved 0.030 mW of the standard cells' 42.63 mW at
TT and gave up 13.8 ps of register-path and 19.9 ps of input-port setup margin
(Vt guard of release 1.3), so release 1.5 keeps the margin.

Full scan uses 12 chains balanced to within one flop. Flops are swapped to
the kit's scan flops after the floorplan and stitched by their places after
global placement, which detailed placement then only legalizes. Until
release 1.4 the chains were stitched on the first global placement, which
places no pins. In each chain the flops on one clock net, behind one clock
gate or on one root, follow one another. The chain that holds the ``pclk``
registers carries them as one run between two lockup latches, and starts and
ends on ``clk`` flops. Every chain ends on a register that keeps its reset,
which the stitching swaps in where the order would end on one without.
``scan_en``
drives the clock gates' test enables and gets its own buffer tree. The scan
ports stand in the RTL with ``scan_out`` tied low until stitching, and each
scan input and output gets a buffer beside its pin.

Spare cells
-----------

The layout keeps islands of spare cells over the standard-cell area, so that a
late fix can be made in the metal layers alone. A metal-only ECO routes on M2
to M7 and reaches the cells' M1 pins through V1, so the cells, the M1 layer
and the base layers keep their masks. Spares are layout cells outside the RTL.
They serve the late-fix process, not the function or the size, and every cell
figure of the documents gives them apart from the logic.

The mix follows the fixes that a spare island must serve:

=================================  ===========================================
Late fix                           Spares used
=================================  ===========================================
Invert a control bit               INV, or XOR2 and XNOR2 for a bit inverted
                                   under a condition
Gate a control bit                 AND2, OR2, NAND2 or NOR2
Qualify an enable                  AND2, or AOI21 and OAI21 for an enable with
                                   a set or clear term
Select between two register        AO22 with an INV on the select
inputs
Add one register stage             a scan flop, with an INV for its inverted
                                   output and a BUF for hold or drive
=================================  ===========================================

Each island holds these cells, all RVT. Every gate input and each flop's D
input is on one of the island's two tie cells, which drive nothing else, and
no spare output is connected but a flop's scan output:

.. spare mix begin

======  ====================  =====  ======
Cell    Master                Count  Inputs
======  ====================  =====  ======
flop    SDFHx1_ASAP7_75t_R    2      tielo
xor     XOR2x1_ASAP7_75t_R    1      tielo
xnor    XNOR2x1_ASAP7_75t_R   1      tielo
ao      AO22x1_ASAP7_75t_R    1      tielo
aoi     AOI21x1_ASAP7_75t_R   1      tiehi
oai     OAI21x1_ASAP7_75t_R   1      tielo
nand    NAND2x1_ASAP7_75t_R   2      tiehi
nor     NOR2x1_ASAP7_75t_R    2      tielo
and     AND2x2_ASAP7_75t_R    1      tiehi
or      OR2x2_ASAP7_75t_R     1      tielo
buf     BUFx2_ASAP7_75t_R     2      tielo
inv     INVx1_ASAP7_75t_R     2      tiehi
tiehi   TIEHIx1_ASAP7_75t_R   1      \-
tielo   TIELOx1_ASAP7_75t_R   1      \-
======  ====================  =====  ======

.. spare mix end

The 19 cells of an island take 157 sites, 2.29 um2, packed into three rows of
53 sites (2.86 x 0.81 um). The spare flops are scan flops with D on the tie
cell, the clock pin on the ``clk`` root and SE on ``scan_en``. They are
created before the chains are stitched and are stitched with the other flops,
so that a register added by an ECO is already scanned and already on the
clock tree, which the ECO then leaves as it is. The 12 chains stay balanced
within one flop.

A metal-only ECO takes its cells from the island nearest the logic that it
changes. It moves each input that it uses from the tie net to its new source,
connects the output, and leaves the unused cells on their ties. A gate's
inputs and output are then rewired on M2 and up, and the tie net keeps its
remaining loads. A register stage takes a spare flop's D and its QN, through
one of the island's inverters where the true value is needed. The flop's clock
and scan connections stay as they are, so its QN keeps driving the next scan
link as well, and the chains, the tree and the scan test keep their length and
order. The ECO is then checked as any layout change is: equivalence of the
routed netlist with the changed RTL, the testbench on the netlist, and the
sign-off run.

An island is named by its place and its cells by the island and the cell
(``spare_x3y1_nand0``). Every logic cell must lie within 30 um, Manhattan
from its centre to an island's centre, so that a fix reaches a spare with a
short wire. The islands stand in three sets:

- A grid over the core. A grid of pitches p and q keeps every point within
  (p + q) / 2 of a grid point. The pitches add up to at most 52 um, which
  keeps 4 um of the reach for an island's snap to free sites and for the
  cells beside a macro whose grid point moved. The fewest points that do so
  on the 242.46 x 120.15 um core are 9 x 5, at pitches of 26.94 and 24.03 um.
  A point that falls on a macro or its halo moves to the nearest free place.
  With pitches adding up to 56 um (8 x 5 points) the farthest cell stood
  29.5 um from an island.
- The far end of each channel between macros. A gap of up to 20 um between two
  macros that face each other is a channel, and its far end is the end at the
  core's edge. Each channel longer than 30 um gets an island at its far end.
  Ten channels do: those between the window macros 0 and 1, 2 and 3, 4 and 5,
  and 6 and 7, between window macro 7 and grid A's first macro, between grid
  A's first two macros, between grid A and the data-term memory, between the
  two vector-buffer macros, between the vector buffer and grid B, and between
  grid B's first two macros.
- One more island at each control unit, at the centre of its registers after
  global placement: the APB registers, the search control, the best tracker,
  the solver control (its visit position and pair plan) and the vertex output.

That gives 60 islands, 1,140 cells and 137.3 um2, 1.4% of the logic cell area
against the 2% allowed. The islands go in after global placement and before
the chains are stitched, on sites outside the macros and their halos, and are
held FIRM and dont_touch, so that no later legalization, repair or fill moves,
resizes or removes them. The flops are free of dont_touch only while the clock
tree is built. ``make check-spares`` reads the routed database and holds it
to this section and the table below. The table is generated:

.. spare islands begin

.. generated by make spare-table from the routed layout

======  =======  =============  =============
Island  Kind     Centre x (um)  Centre y (um)
======  =======  =============  =============
x0y0    grid     21.411         13.095
x1y0    grid     46.197         13.095
x2y0    grid     71.253         13.095
x3y0    grid     96.309         13.095
x4y0    grid     122.337        13.095
x5y0    grid     148.905        13.095
x6y0    grid     173.961        13.095
x7y0    grid     214.569        13.095
x8y0    grid     239.301        13.095
x0y1    grid     14.553         37.125
x1y1    grid     41.499         38.205
x2y1    grid     68.445         38.205
x3y1    grid     96.309         37.125
x4y1    grid     122.337        37.125
x5y1    grid     148.905        37.125
x6y1    grid     173.961        37.125
x7y1    grid     203.121        46.575
x8y1    grid     239.301        37.125
x0y2    grid     14.553         61.155
x1y2    grid     41.499         61.155
x2y2    grid     68.445         61.155
x3y2    grid     95.391         61.155
x4y2    grid     122.337        61.155
x5y2    grid     149.229        61.155
x6y2    grid     177.255        61.155
x7y2    grid     203.121        61.155
x8y2    grid     239.301        61.155
x0y3    grid     14.553         85.185
x1y3    grid     41.499         85.185
x2y3    grid     68.445         85.185
x3y3    grid     95.391         85.185
x4y3    grid     123.093        85.185
x5y3    grid     148.905        85.185
x6y3    grid     173.961        85.185
x7y3    grid     203.121        75.195
x8y3    grid     230.067        88.695
x0y4    grid     14.553         109.215
x1y4    grid     41.499         109.215
x2y4    grid     68.445         109.215
x3y4    grid     95.391         109.215
x4y4    grid     123.093        109.215
x5y4    grid     148.905        109.215
x6y4    grid     173.961        109.215
x7y4    grid     214.569        109.215
x8y4    grid     230.067        109.215
ch0     channel  46.791         2.025
ch1     channel  71.847         2.025
ch2     channel  96.903         2.025
ch3     channel  121.959        2.025
ch4     channel  123.687        119.745
ch5     channel  143.505        2.025
ch6     channel  148.527        119.745
ch7     channel  173.367        2.025
ch8     channel  173.367        119.745
ch9     channel  215.001        2.025
apb     unit     70.821         117.045
search  unit     56.349         38.205
best    unit     93.987         88.155
solver  unit     196.155        71.145
vtx     unit     232.929        97.065
======  =======  =============  =============

.. spare islands end

Unit interfaces
---------------

All signals are in the ``clk`` domain unless stated, active high, and use the
types of ``lme_pkg``. ``core_reset`` is the synchronous core reset and
``test_enable`` is ``scan_en``.

=========================  =====================  ===================================================
Signal                     From, to               Meaning
=========================  =====================  ===================================================
``window_write``           pix_in, window_mem     write a beat; ``window_buffer``, ``window_row[5:0]``,
                                                  ``window_beat[1:0]``, ``window_data[127:0]``
``block_write``            pix_in, block_mem      write a block row; ``block_buffer``,
                                                  ``block_row[3:0]``, ``block_data[127:0]``
``job_valid``, ``job``     pix_in, search_ctrl    ``search_job_t``, taken when ``job_ready``
``job_ready``              search_ctrl, pix_in    the search control takes the job this cycle
``buffer_release``         search_ctrl, pix_in    pulse, with ``release_buffer``: the last read of a
                                                  searched buffer has been issued
``result_valid``,          best, vec_buf          ``block_result_t``, one result a pulse, in job
``result``                                        order; never refused
``credit_return``          vec_buf, search_ctrl   pulse: a result has left the vector buffer's queue
``error_event``            pix_in, core_regs      pulse: one error event
``frame_done``             vtx_out, core_regs     pulse: the last vertex of a frame was accepted
``config_valid``,          core_regs, pix_in      the core's configuration copy
``core_config``,
``core_enable``
=========================  =====================  ===================================================

The search control takes a job only while it holds a credit. A placeholder
job consumes a credit and produces its result behind any earlier result.
