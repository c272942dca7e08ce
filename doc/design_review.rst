Design review
=============

The plan was reviewed twice before design work, by reviewers who had only the
requirements and the plan. Each row below is a fault that they showed with a
failing case, the fix now in the specification, and the bench run or flow run
that covers it. Bench runs are named by their plusargs (Latur-LME
verification, section Runs).

First review
------------

=====  ====================================================  ========  ==============================================================  ============================
ID     Failing case                                          Severity  Fix                                                             Covered by
=====  ====================================================  ========  ==============================================================  ============================
DR-1   Weight 255 times median -46 (every block at -23)      critical  The entry stores the factors (medians and the blend factor),    ``test=extremes``
       needs 15 bits per product, so two products and a                packed across row ends in 246 words and written as whole
       reciprocal do not fit the 32-bit vertex slot.                   words.
DR-2   A gated bank with enable 0 gets no edge during a      critical  Every clock gate's enable includes the domain's synchronous     ``test=core_reset``,
       16-cycle reset, so ``m_axis_vtx_tvalid`` stays high             reset.                                                          ``test=apb_reset``,
       and stale vertices leave after it.                                                                                              four-state simulation
DR-3   A 1280x720 frame followed by a 1920x1080 one waits    critical  A frame record captured at ``tuser`` travels with the frame,    ``test=frames``
       for a block row that never comes, because one                   and each stage uses the record of its own frame.
       configuration serves two frames in flight.
DR-4   A bad packet in block row 66 of a 1080p frame leaves  critical  Every frame yields exactly its number of results, with          ``test=errors``
       8,159 results, and the frame never ends.                        placeholders for bad packets and missing blocks.
DR-5   ``rst_n`` falls just after an edge and the DMA        major     The handshake outputs are gated by the synchronous reset, so    ``test=core_reset``,
       counts a beat that reset then loses.                            no beat completes from the third edge after assertion.          ``test=apb_reset``
DR-6   With one iteration after reset, vertex (1, 1) reads   major     The median writes each vertex's median as its initial state     ``test=iterations``
       never-written grid words.                                       into grid A.
DR-7   A flat block ties all 2,304 SADs, so the corner       major     Candidates are ranked by SAD, displacement, ``dy`` and ``dx``,  ``test=ties``
       vector (-24, -24) wins, and ties depend on                      a total order.
       ``COLUMNS``.
DR-8   At 16 columns a correct design misses a fixed goal    minor     The goal is 48 x ``PASSES`` x 16 for the built ``COLUMNS``,     ``test=workload``, the trial
       of 1,536 cycles, and the sizing rule compared a                 and the count compared with 80,000 is the placed one.           netlist record
       synthesized count with a final one.
DR-9   At 16 columns two columns span four window macros     minor     The plan says so, and those columns are centred over their      not built: 24 columns, three
       (about 45 um of select wiring).                                 span.                                                           macros a column
=====  ====================================================  ========  ==============================================================  ============================

A vector on the edge of the range has confidence 0 (specification, Ranking
and confidence), so weight 255 needs blocks one pixel inside it, and the
weight-255 corner of DR-1 lies at vectors -23 and +22 (medians -46 and +44).
The extremes run keeps its frames at -24 and +23, which now have weight 0.
Releases up to 1.3 have no edge rule, and their extremes run has the
weight-255 corner at -24 and +23 (medians -48 and +46).

Second review
-------------

The second review found four more cases. Each was accepted and fixed in the
specification before the RTL.

=====  ====================================================  ========  ==============================================================  ============================
ID     Failing case                                          Severity  Fix                                                             Covered by
=====  ====================================================  ========  ==============================================================  ============================
R2-1   With weight 0, lambda 3 and every state at 20         major     The update is computed as ``a + b (m - a)`` with the blend      ``test=iterations``,
       pixels, a 10-bit reciprocal of 1/12 grows the state             factor ``b = w / (w + lambda n)`` in 18 bits and an exact mean  ``test=extremes``
       by 0.8% per iteration, to about 33 pixels after 64.             of the neighbours, so equal states stay equal.
R2-2   After a core reset alone the core's configuration     major     The configuration crosses continuously, and the pixel input     ``test=core_reset``,
       copy is cleared and nothing resends it, so the first            holds ``tready`` low after a core reset until a snapshot has    ``test=apb_reset``
       frame after reset has the wrong size.                           arrived. An APB reset sends its defaults the same way.
R2-3   Dropping until ``tuser`` after any error discards     major     Dropping until ``tuser`` happens only between frames. A         ``test=errors``
       the 8,059 good blocks after one bad packet and can              wrong-length packet yields a placeholder and the next packet
       discard the next frame too.                                     follows. A ``tuser`` in an open frame closes it and opens the
                                                                       next.
R2-4   The reset synchronizer's output falls with the pin    major     Each reset synchronizer has two more flops without reset.       ``test=core_reset``,
       and pulls ``tready``, ``tvalid`` and ``pready`` low             Their output is the domain's synchronous reset and gates the    ``test=apb_reset``
       inside a running neighbour's setup window.                      handshakes, so port outputs change only after an edge.
=====  ====================================================  ========  ==============================================================  ============================

R2-4 changes the outcome of DR-5: a beat can still complete on the first and
second edges after ``rst_n`` falls, and the specification and the bench now
state the third edge.

Review of the wavefront schedule
--------------------------------

The solver's schedule of release 1.1 (see Solver in the specification) was
reviewed before its RTL by two reviewers who had only the requirements and
the specification. Both checked it cycle by cycle by hand and with a small
cycle model of their own over every mesh size. Each finding was accepted and
fixed in the specification before the RTL was written.

=====  ====================================================  ========  ==============================================================  ============================
ID     Failing case                                          Severity  Fix                                                             Covered by
=====  ====================================================  ========  ==============================================================  ============================
W-1    At 3 x 2 the last pair of iteration 0 reads word 0    major     A pair is held while any write to a word that it reads is in    smallest-mesh run, memory
       of row 0 for iteration 1 at edge 8, but iteration 0             flight, whichever iteration made it, and the next row's word    probes (stale read)
       writes that word at edge 11. The hold counted only              0 counts as one of the last pair's reads.
       writes of an earlier iteration, so the read was
       stale.
W-2    At 41 x 23 an iteration boundary is held for two      minor     The held cycles are given per boundary by rows mod 3 and        runs at 24, 23 and 16 rows
       cycles, not one, and 41 x 16 is held for one. The               column parity for 9 or more columns, with the cases at
       claims about which sizes hold were wrong.                       41 x 24, 41 x 23, 41 x 16, 40 x 16 and 3 x 2.
W-3    The interface specification still said that an        minor     The row now gives the hold rules.                               memory probes
       iteration reads only after the previous one's
       writes have completed.
W-4    The loop is 10 cycles only from the last read, and    minor     The specification gives both figures, and the table every       memory probes (every update,
       the table left out the last vertex of an even row               case with its earliest read. From the earliest read the loop    both figures)
       and column 0.                                                   is not met, and the open items list it.
W-5    At 41 columns 984 updates take 1,008 cycles, not one  minor     The rate is stated as one slot a cycle, with the padding        solve figure at 41 x 24
       update per cycle.                                               slot's cost.
W-6    The 16 output entries were not shown to be enough     minor     An entry comes back 13 or 14 cycles after its pair starts, so   solve figure at 41 x 24
       for a full-rate solve.                                          the count holds only under back-pressure.
W-7    The last pair of the last iteration had a read with   minor     That slot makes no read.                                        memory probes
       no row to read.
=====  ====================================================  ========  ==============================================================  ============================

Review of the datapath resets
-----------------------------

The amended reset rules of release 1.3 (Clocks, resets and crossings in the
specification, and the interface's row for a core reset alone) were reviewed
before the RTL changed, by two reviewers who had only the requirements and the
amended specification. Each finding was accepted and fixed in the
specification, and RR-A5 and RR-A7 also changed the design. Findings that the
RTL already met needed only new wording.

======  ====================================================  ========  ==============================================================  ============================
ID      Failing case                                          Severity  Fix                                                             Covered by
======  ====================================================  ========  ==============================================================  ============================
RR-A1   At power-on the vertex FIFO entries are X, and a      major     The specification names ``out_beat``, the reset-keeping output  ``make check-xprop``, ``make
        FIFO whose head drives the port would show X on                 register that drives the port, and says that the entries'       check-reset``
        ``tdata``, ``tlast`` and ``tuser``. The beats'                  parity and iteration fields are payload that no control logic
        parity and iteration bits are copies of the frame               reads. The RTL already had that register.
        record.
RR-A2   A single-beat first packet gives a placeholder for    major     Only a complete packet holds its buffer busy, so a placeholder  ``make check-reset``
        buffer 0, and no rule releases a buffer that was                holds and releases none. The interface row says so. The RTL     (single-beat first packet),
        never searched, so the input could wait for it for              already worked this way.                                        ``test=errors``
        ever.
RR-A3   A ``rst_n`` pulse of 2 ns falls between two ``pclk``  major     The ``pclk`` side's copy of the core state is cleared           ``make check-reset``,
        edges, the APB side never sees it, and an access on             asynchronously by ``rst_n`` and released through two ``pclk``   ``test=core_reset``
        the first edge after it completes with its result.              flops, as in the RTL. The specification now says so.
RR-A4   The search credits and the solver's free output       minor     A core reset returns each kept register to its reset value,     ``test=core_reset``
        entries cannot be cleared by a reset, or nothing                and the specification gives the credits (four) and the free
        starts.                                                         entries (16).
RR-A5   The fill shifts ``middle_newest`` into the reset-     minor     ``middle_newest`` keeps its reset. The rule now also keeps      ``make check-reset``
        keeping ``middle_previous`` before ``middle_newest``            every register that a reset-keeping register loads from before
        is written, so the kept register is unknown after               it is written.
        the fill.
RR-A6   The synchronizer was described both as four flops     minor     Two flops with asynchronous reset and two retiming flops        ``test=core_reset`` (third-
        with asynchronous reset and as two with and two                 without, which carry the reset itself.                          edge figure)
        without.
RR-A7   ``scan_out`` is the last flop of its chain in         minor     The stitching moves the last reset-keeping flop of each chain   ``make check-floorplan``,
        function mode as well, and a chain ordered by clock             on the end's clock to its end, and the floorplan check fails a  ``make check-scan``
        gate can end on an operand register without reset.              chain that ends on a register without reset.
RR-A8   The interface row said the registers are read under   minor     The row is reworded, the withdrawn beat is stated as the one    ``test=core_reset``, ``make
        a cleared valid, left out credits and the interrupt             exception to holding a beat, and the next frame starts with     check-reset``
        state, and did not say that a waiting vertex beat is            ``tuser``.
        withdrawn.
RR-A9   At 41 columns data-term word 10 holds vertex (40, 0)  minor     ``term_slot`` counts the entries of the current word across     ``test=sizes``, ``make
        and (0, 1) to (2, 1), so a slot count per row does              row ends, and unused entries of the last word are zero by       check-reset``
        not cover entry 0.                                              logic.
RR-A10  One section returned a credit as a result is written  minor     Both say as it leaves the queue, as in the RTL.                 ``test=traffic``
        and the unit table as it leaves the queue.
RR-A11  ``irq`` read as the OR of ``IRQ_STATUS`` and          minor     The OR of the bits of ``IRQ_STATUS`` AND ``IRQ_ENABLE``.        ``test=registers``
        ``IRQ_ENABLE``, high whenever an enable bit is set.             Citations are by title.
        The documents cited each other by file name.
RR-B1   As RR-A1.                                             major     As RR-A1.                                                       as RR-A1
RR-B2   As RR-A3, with ``rst_n`` low from 0.2 to 5.0 ns.      major     As RR-A3.                                                       as RR-A3
RR-B3   A core-register write outstanding when the core       major     The ``pclk`` side drops the request when it ends the access     ``test=core_reset``, ``make
        resets could be taken by the core after it leaves               with ``apb_pslverr``, and the core side ignores a request that  check-reset``
        reset, although the access ended with                           is already up when it leaves reset, as in the RTL.
        ``apb_pslverr``.
RR-B4   As RR-A4.                                             minor     As RR-A4.                                                       as RR-A4
RR-B5   As RR-A9, and unused entries of a 3 x 2 frame's last  minor     As RR-A9.                                                       as RR-A9
        word could come from ``term_held``.
RR-B6   As RR-A7 and RR-A6.                                   minor     As RR-A7 and RR-A6.                                             as RR-A7
RR-B7   As RR-A8, the waiting vertex beat.                    minor     As RR-A8.                                                       as RR-A8
RR-B8   As RR-A2.                                             minor     As RR-A2.                                                       as RR-A2
RR-B9   As RR-A11, ``irq``.                                   minor     As RR-A11.                                                      as RR-A11
======  ====================================================  ========  ==============================================================  ============================

Finding P-3 of the review of the recovery order feared that dropping the reset
term from a column's row gate, which also clocks ``row_first`` and
``row_last``, would leave those flags stale after a reset in mid-block. That
case cannot occur. Both flags are loaded from the matching array's stage flags
on every row edge, and the accumulator and the candidate gate read them only
while ``stage_valid`` (the accumulate enable) is high. ``stage_valid`` keeps its
reset and rises only one edge after the row gate has loaded fresh flags, so
both flags lose their reset with the row gate's term.

Edge confidence
---------------

An edge vector gets confidence 0 (specification, Ranking and confidence).
Release 1.4 brought the rule as an ECO on the layout of 1.3, and release 1.5
has it in the RTL. The first row is the case that the rule addresses and the
second the case that it puts at risk.

=====  ====================================================  ========  ==============================================================  ============================
ID     Failing case                                          Severity  Fix                                                             Covered by
=====  ====================================================  ========  ==============================================================  ============================
ECO-1  A block whose true minimum lies outside the window    major     An edge vector gets confidence 0 and keeps its vector. The      ``test=extremes`` (field
       finds its best at dx = -24 with a SAD difference                median still takes it and the weight counts only the other      frame) on the RTL and the
       that gives confidence 255, so its vertex is pulled              blocks: 9 blocks at -24 and 7 at -10, all of confidence 255     netlists
       to the edge of the range with full weight.                      before the rule, give median -48 and weight 111, not 255.
ECO-2  A region that moves beyond the range everywhere has   minor     None needed. Its vertices start at the same median and take     ``test=extremes`` (uniform
       weight 0 at every vertex and could lose its motion.             the mean of their neighbours, so the output equals that of      frames at -24 and +23)
                                                                       1.3.
=====  ====================================================  ========  ==============================================================  ============================

Spare cells
-----------

The spare islands of release 1.5 (specification, Spare cells) guard against
the failing cases below. Each case was shown on a layout of this block, the
first by the ECO of release 1.4 and the others on the first layout with
spare islands and on damaged copies of it (runs record Spare-cell check).

=====  ====================================================  ========  ==============================================================  ============================
ID     Failing case                                          Severity  Fix                                                             Covered by
=====  ====================================================  ========  ==============================================================  ============================
SP-1   A late fix needs a gate that the layout lacks. The    major     Islands of 19 RVT spare cells (15 gates, two scan flops and     ``make check-spares``
       ECO of release 1.4 put 14 new cells on freed fill               two tie cells) stand over the standard-cell area,               (island list, mix, FIRM and
       sites, which changes the base layers, so a fix                  FIRM and dont_touch, so that a fix is routed on M2 to M7 and    dont_touch, RVT, reach)
       made that way after tape-out needs a full mask                  reaches the cells' M1 pins through V1.
       set.
SP-2   An island lacks one kind of cell                      minor     Every island holds the whole mix, which follows from the late   ``make check-spares`` (mix),
       (``spare_x2y2_xor0`` removed), so a fix that needs              fixes, and the check compares each island with the mix table.   ``make
       an XOR2 there has to reach a farther island.                                                                                    check-spares-faults``
SP-3   A channel between macros has no island at its far     minor     Every channel longer than 30 um gets an island at its far end,  ``make check-spares``
       end (island ch0 removed from the routed layout).                and the check compares the islands with the specification's     (island list), ``make
                                                                       table. Without ch0 the reach still holds on this floorplan,     check-spares-faults``
                                                                       because the cells near it have another island within 30 um.
SP-4   A spare flop outside the scan chains is an unscanned  minor     The spare flops are created before the chains are stitched and  ``make check-spares``
       register once an ECO uses it, and one stitched in               are stitched with the other flops, so an ECO leaves the chains  (chain list, scan inputs),
       later changes the chains and their balance. The                 and the clock tree as they are. The check holds every spare     ``make
       copy without ch0 leaves its two flops in the chain              flop to the chain list and every spare scan input to a driver.  check-spares-faults``,
       list and the scan input of ``spare_ch1_flop0``                                                                                  ``make check-scan``
       floating.
SP-5   The unit islands are placed after the global          minor     The islands and the scan stitching follow the global placement  ``make check-spares``
       placement that ignores the pins, before the units               with the pins, so each unit island stands at the centre of its  (island centres)
       have settled. In an earlier layout the APB island               unit's registers as placed.
       stood at (146.529, 9.855) um by the south edge, far
       from the APB registers under their pins at the
       north edge (77.463, 118.395 um).
=====  ====================================================  ========  ==============================================================  ============================

Poor-match confidence
---------------------

A block whose best SAD is 4,096 or more gets confidence 0 (specification,
Ranking and confidence). Release 1.6 brought the rule as a metal-only ECO on
the layout of 1.5, and release 1.7 has it in the RTL. The first row is the
case that the rule addresses and the second the boundary that it must keep,
each shown on release 1.5 by the extremes run with that block alone (runs
record Poor-match rule of release 1.6).

=====  ====================================================  ========  ==============================================================  ============================
ID     Failing case                                          Severity  Fix                                                             Covered by
=====  ====================================================  ========  ==============================================================  ============================
PM-1   A block of best SAD 4,096 (16 a pixel) gets           major     A best SAD of 4,096 or more gives confidence 0 and keeps the    ``test=extremes`` (frames 12
       confidence 255 at CONF_SHIFT 0 (runner-up 13,746)               vector. On 1.5's RTL and routed netlist the block fails six     and 13) on the RTL and the
       and 166 at CONF_SHIFT 6 (runner-up 14,765), so a                vertex beats of each frame, and with the rule it passes. The    netlists
       vertex takes a match that fits nothing with full                blocks of 8,192, 16,384 and 32,768 fail and pass alike.
       weight.
PM-2   A rule that cut at 4,095 would clear a block of best  minor     The threshold is 4,096 exactly, the OR of ``best_sad[15:12]``.  ``test=extremes`` (frames 12
       SAD 4,095 (runner-up 13,898, confidence 255), whose             The 4,095 block passes on 1.5 and with the rule, and fails      and 13) on the RTL and the
       mean difference is just under 16.                               five vertex beats of each frame on a copy whose register        netlists
                                                                       loads ``best_sad >= 4095``.
=====  ====================================================  ========  ==============================================================  ============================

Speed grade of 1.25 GHz
-----------------------

Release 1.7 closes the block at 800 ps on the outline and pins of release
1.6 (specification, Clocks, resets and crossings). The plan was reviewed
again for the risks of the shorter period. Each row gives the case that
would fail and the run that settles it: the trial at 800 ps (runs record
Trial at 800 ps) and the record run of 1.7, sign-off run 26.

=====  ====================================================  ========  ==============================================================  ============================
ID     Failing case                                          Severity  Fix                                                             Covered by
=====  ====================================================  ========  ==============================================================  ============================
SG-1   The port budgets stay in ps, so at 800 ps a pixel     major     The budgets stay, because the DMA's and the warp engine's       sign-off slack and clocks
       input keeps 350 ps outside and loses all 69 ps of               delays do not shrink with the clock. The flow repairs the       (inputs +44.7 ps, outputs
       the shorter period inside the block, where it had               port paths with the others, and the capture registers keep      +77.5 ps, port skew)
       +43.1 ps at 869 ps in release 1.5.                              their 10 ps advance.
SG-2   A path that the layout cannot close needs an RTL      major     The trial closed every class at global routing with at least    ``make trial-report``,
       change, and the changes together may add only about             +33.5 ps, so the RTL has no change beyond the poor-match        ``make check-floorplan``
       150 um2, or utilization after the floorplan leaves              rule. Utilization after the floorplan is 66.24%, of which       (66.24%)
       66% +/- 0.5 on the fixed die (65.96% in 1.6).                   synthesis at 800 ps gave about 78 um2 of larger cells.
SG-3   A new floorplan run moves a pin or changes the die    critical  ``[frozen]`` compares ports, pins, pin order and outline with   sign-off frozen (4 of 4)
       or core, and the block no longer drops into the                 a DEF of 1.6's die, rows, macros and pins, written from 1.6's
       ISP top.                                                        final DEF by ``scripts/outline_def.py``.
SG-4   A register retimed by hand, or merged by synthesis,   major     No register was retimed, synthesis keeps every register under   ``make equiv``, sign-off
       leaves the routed netlist unequal to the RTL or                 its name, and the routed netlist is proven against the RTL.     equiv and rtl
       unpaired in the proof.
=====  ====================================================  ========  ==============================================================  ============================
