Core reset check on a large frame
=================================

The core reset check of release 1.3 resets the core alone in 13 states, loads
the registers without reset after each reset and compares every output with
the model (Latur-LME verification, section Core reset check). Its frames were
64x48, whose three block rows never wrap the vector buffer's ring of eight
and whose 3 x 2 mesh leaves one row in each grid bank and the third bank of
each grid unused. An unknown value that reached a macro without reaching an
output was not found.

The check now takes its frame from plusargs and has a second target, ``make
check-reset-wide``, which runs the four-state x run on 256x208 frames (16 x 13
blocks, 7 x 6 vertices). There every whole frame writes its block rows 8 to 12
over ring slots of the same frame, and every grid bank holds two vertex rows
(address 21 and above is the second row group). In the x run of both targets
the bench reads the pins of all 19 macros at every rising edge after each
reset has ended, and fails where an enable is unknown, an enabled port has an
unknown address, or an enabled write carries unknown data or mask. The RTL is
the one frozen at 45f6a79, and every run below is on it.

Runs
----

``make check-reset`` is the part in CI. ``make check-reset-wide`` runs its
three seeds one after another, each with the simulator's four threads and a
limit of 300 s, and ``make signoff`` runs it with the other checks. Times are
wall-clock on the build machine, measured by the script for each run.

==========================  =======  ====  ======  =========  ==========  =========  =====  =======
Target                      Frame    Seed  Fill    Cycles     Port reads  Port       Time   Verdict
                                                                          writes
==========================  =======  ====  ======  =========  ==========  =========  =====  =======
``make check-reset``        64x48    1     zeros   333,218    not read    not read   21 s   PASS
``make check-reset``        64x48    1     ones    333,218    not read    not read   24 s   PASS
``make check-reset``        64x48    1     random  333,218    not read    not read   24 s   PASS
``make check-reset``        64x48    1     x       333,218    2,989,889   110,413    5 s    PASS
``make check-reset-wide``   256x208  1     x       5,047,114  47,646,918  1,695,012  34 s   PASS
``make check-reset-wide``   256x208  2     x       5,047,804  47,651,765  1,694,823  44 s   PASS
``make check-reset-wide``   256x208  3     x       5,047,746  47,650,842  1,695,021  35 s   PASS
==========================  =======  ====  ======  =========  ==========  =========  =====  =======

Every run makes 13 resets, the power-on reset among them. The x runs check
the pins in every cycle but the 1,227 (64x48) and 1,185 to 1,236 (256x208)
spent in core resets and before the end of the power-on reset. No pin was unknown in any run, so the
specification names no word that an enabled write may leave unknown, and the
check excepts none. ``make check-reset`` took 26 to 28 s in two runs, against
23 to 27 s for the check before these changes, run twice on the same machine
from a copy of the previous commit. ``make check-reset-wide`` took 116 s in
all. The verdicts of the wide runs, and of the x run in CI, read:

.. code-block:: text

   reset: PASS, fill x, seed 1, frame 256x208: 13 core resets, 359 registers loaded and 160 that keep their reset checked at each of 13 reset ends, 14 on pclk after the APB reset, 507 vertex beats in 12 frames and 159 APB accesses compared, memory ports of 19 macros checked in 5045929 cycles with 47646918 reads and 1695012 writes, 0 unknown, 76 vector buffer rows past the eighth, 2996 grid accesses beyond the first row group, 5047114 cycles (34 s)
   reset: PASS, fill x, seed 2, frame 256x208: 13 core resets, [...] 509 vertex beats in 12 frames and 159 APB accesses compared, memory ports of 19 macros checked in 5046568 cycles with 47651765 reads and 1694823 writes, 0 unknown, 76 vector buffer rows past the eighth, 2858 grid accesses beyond the first row group, 5047804 cycles (44 s)
   reset: PASS, fill x, seed 3, frame 256x208: 13 core resets, [...] 507 vertex beats in 12 frames and 159 APB accesses compared, memory ports of 19 macros checked in 5046539 cycles with 47650842 reads and 1695021 writes, 0 unknown, 76 vector buffer rows past the eighth, 2939 grid accesses beyond the first row group, 5047746 cycles (35 s)
   reset: PASS, fill x, seed 1, frame 64x48: 13 core resets, [...] memory ports of 19 macros checked in 331991 cycles with 2989889 reads and 110413 writes, 0 unknown, 0 vector buffer rows past the eighth, 0 grid accesses beyond the first row group, 333218 cycles (4 s)

Enabled accesses by macro in the wide run of seed 1 (the eight window macros
differ by a few writes, the figures are those of bank 0):

==============================  ==========  =======
Macros                          Reads       Writes
==============================  ==========  =======
``u_window_mem.u_bank0`` to 7   4,762,925   199,157
``u_block_mem.u_bank0`` and 1   4,762,925   49,728
``u_vec_buf.u_bank0``           6,188       856
``u_vec_buf.u_bank1``           4,233       793
``u_term_mem.u_bank0``          2,867       170
``u_state_mem.u_grid_a_bank0``  760         320
``u_state_mem.u_grid_a_bank1``  908         320
``u_state_mem.u_grid_a_bank2``  754         317
``u_state_mem.u_grid_b_bank0``  614         248
``u_state_mem.u_grid_b_bank1``  734         248
``u_state_mem.u_grid_b_bank2``  610         248
==============================  ==========  =======

In the 64x48 x run ``u_grid_a_bank2`` and ``u_grid_b_bank2`` have no access,
as the 3 x 2 mesh gives, and every other macro has reads and writes.

Resets on the large frame
~~~~~~~~~~~~~~~~~~~~~~~~~

The 13 resets fall in the states of the check, and each prints what it met.
On the large frame reset 5 waits until the vector buffer has written the ninth
block row of the frame, and reset 7 until the solver has read beyond the
first row group. In all three seeds reset 5 cut the frame after 146 of its 208
jobs with 9 block rows written, and reset 7 came with all 42 vertices
pending:

.. code-block:: text

   reset: core reset 5 in mid-frame at cycle 1637187: frame open 1 with 146 jobs, beat 0, search 1, median 1, solver 0, closing 0, pixel beat waiting 1, vertex beat waiting 0, 0 vertices pending, 9 block rows in the vector buffer, 0 grid reads beyond the first row group
   reset: core reset 7 in mid-solve at cycle 2346049: frame open 0 with 208 jobs, beat 0, search 0, median 0, solver 1, closing 0, pixel beat waiting 0, vertex beat waiting 0, 42 vertices pending, 13 block rows in the vector buffer, 230 grid reads beyond the first row group

=====  ============================================  =====================  ========================
Reset  State                                         Seeds 1, 2, 3: jobs    Grid reads beyond the
                                                     or vertices pending    first group
=====  ============================================  =====================  ========================
3      Mid-block                                     2 jobs, beat 145, 79,  0
                                                     160
5      Mid-frame, ring wrapped                       146 jobs, 9 rows       0
6      Median gathering                              33 jobs                0
7      Mid-solve                                     42 vertices            230, 130, 192
8      Vertex output                                 39, 38, 39 vertices    130, 129, 129
9      Vertex beat waiting                           42 vertices            129
10     Closed frame emitting placeholders            42 vertices            0
=====  ============================================  =====================  ========================

Failures on bad inputs
----------------------

``+inject=held_data`` forces the pixel input's ``held_data`` unknown at the
first window write after core reset 2 and releases it a cycle later. The
write is beat 0 of the one-beat packet that follows reset 2, which yields a
placeholder, so the unknown window row is never searched and every vertex
beat still matches. Only the memory port check fails the run, and the
simulation exits with status 1:

.. code-block:: text

   $ make check-reset RESET_FILLS=x RESET_PLUSARGS=+inject=held_data
   reset: held_data of the pixel input forced unknown at cycle 20584, in a window write
   reset: error at cycle 20584 (17908515): memory port: u_window_mem.u_bank0 write data is xxxxxxxxxxxxxxxx in an enabled write to 00
   reset: error at cycle 20584 (17908515): memory port: u_window_mem.u_bank1 write data is xxxxxxxxxxxxxxxx in an enabled write to 00
   reset: FAIL, fill x, seed 1, frame 64x48: 13 core resets, [...] memory ports of 19 macros checked in 331991 cycles with 2989889 reads and 110413 writes, 2 unknown, [...] 333218 cycles, 2 failures, first: memory port: u_window_mem.u_bank0 write data is xxxxxxxxxxxxxxxx in an enabled write to 00 (exit 1, 3 s)
   reset: FAIL, 1 of 1 runs failed
   make: *** [scripts/checks.mk:30: check-reset] Error 1

A large-frame run on a frame that cannot wrap fails its counts and the states
of resets 5 and 7. The time limit was seen to stop a run as well:

.. code-block:: text

   $ make check-reset-wide RESET_WIDE_FRAME=64x48 RESET_WIDE_SEEDS=1
   reset: error at cycle 99873 (86889945): bench: the core reset in mid-frame did not meet that state
   reset: error at cycle 165781 (144229905): bench: the core reset in mid-solve did not meet that state
   reset: error at cycle 333218 (289900095): large frame: 0 vector buffer rows past the eighth and 0 grid accesses beyond the first row group
   reset wide: FAIL, 1 of 1 runs on a 64x48 frame failed

   $ make check-reset-wide RESET_WIDE_TIME_LIMIT=5 RESET_WIDE_SEEDS=1
   reset: FAIL, fill x stopped at the time limit of 5 s, see [...]/reset_wide/seed_1/x.log
   reset wide: FAIL, 1 of 1 runs on a 256x208 frame failed

Not covered
-----------

- The pins are checked in the RTL simulation only. An ``if`` or ``case`` on
  an unknown select takes one branch there, so an unknown select that feeds a
  pin through such a statement (the grid address select of ``lme_state_mem``,
  the data-term word assembly of the median) can show a known value. No
  netlist is checked.
- The cycles of a core reset, from the edge at which it is active to its end,
  are not checked, nor those before the power-on reset ends.
- Read data is not judged at the macros. An unknown read reaches a check only
  where it changes an output.
- Data and address pins while their port is disabled may be unknown, as the
  rule allows.
- The bad input was put only into the window write data. Unknown enables,
  addresses, masks and the other macros' data were not injected.
- The CI frame leaves the third bank of each grid unused, so in CI those two
  macros are checked only for known enables.
- The large frame is run in four states only, without the zeros, ones and
  random loads, and with three seeds. The ring's column words 8 to 63 (frames
  wider than 256 pixels) and a third row group in the grid banks (more than 6
  vertex rows) are not reached.
- On the large frame reset 5 always falls after the ninth block row (146 jobs
  in every seed), because the added delay is shorter than a block, so a reset
  after a later wrapped row is not made. The other resets fall in the first
  rows of their frames, as on the small frame.
- Only 24 columns are built.
