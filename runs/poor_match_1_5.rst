Poor-match rule of release 1.6: function against release 1.5
=============================================================

Release 1.6 gives a block whose best SAD is 4,096 or more (a mean absolute
difference of 16 or more over its 256 pixels) confidence 0 and keeps its
vector. The change is held in ``eco/poor_match.patch`` against the RTL, the
model and the testbench, and ``make eco-source`` applies it with
``patch --fuzz=0`` to a copy in ``build/eco/src`` with its own
``build/eco/design.json``. The checkout's ``rtl/``, ``model/``, ``tb/`` and
``design.json`` stay those of release 1.5.

Every run below is of the checkout at commit 9d7bc62 with the patch as in the
working tree (sha256 of ``eco/poor_match.patch``
``5b240857e3c6af82d45f81197c00779723426695a4b03eea814b5014daeaf4b9``, before
the reset list was added to it). The 1.5 netlist is release 1.5's routed
``final.v`` (sha256 ``4ee4b7b5...0652``), which ``make final`` rebuilds byte
for byte.

The patch
---------

- ``rtl/lme_best.sv``: a flag register ``poor_match`` on ``clk`` with
  ``block_done`` as its enable and no reset, loaded with
  ``|best_sad[15:12]`` beside ``block_difference``, and
  ``confidence: (on_edge | poor_match) ? 8'd0 : confidence`` in the result
  vector. Its comment says that the flag is built from a spare flop on the clk
  root, hence clk with an enable rather than a clock gate.
- ``model/lme_model_pkg.sv``: ``POOR_MATCH_SAD = 4096``; the search gives
  confidence 0 from that best SAD on and keeps the vector, and keeps the best
  and runner-up SAD of its last search (``last_best_sad``,
  ``last_second_sad``) for the bench. The self-test gains a copy 16 a pixel
  off at (+6, +18), best SAD 4,096, which must give confidence 0, and the
  same copy with one pixel 15 off, best SAD 4,095, which must give 255.
- ``tb/lme_tb_pkg.sv``: ``poor_match_content`` builds a block of a given best
  SAD at a given vector: dark window texture (0 to 31), a copy of a bright
  block (from 96 above the step to 255) in it with each pixel darker by the
  sum spread over the 256 pixels, so that every other candidate puts pixels
  on the dark texture.
- ``tb/lme_tb.sv``: the extremes run ends with two 64x48 frames (lambda 60,
  3 iterations), at CONF_SHIFT 0 and 6, of copies at vectors of their own,
  none at -24 or +23, with blocks of best SAD 4,095 (block 0), 4,096
  (block 3), 8,192 (block 5), 16,384 (block 8) and 32,768 (block 11). For
  each such block the bench checks with a second matcher that the best SAD is
  exactly the sum, at the planted vector, and that the runner-up gives a
  confidence other than 0 without the rule; after the frame it checks the
  model's confidence of the block, and that the model's vertex beats change
  when the block's confidence is switched between 0 and its value without the
  rule, so that a wrong confidence changes a beat. ``+poor_match_sad=N``
  keeps the block of best SAD N alone, the others becoming copies. The run
  count stays at 12.

The blocks' runners-up in the run of ``tb/runs.txt`` (seed 10):

.. code-block:: text

   poor_match: frame 12, CONF_SHIFT 0, best SAD 4095 in block 0 (runner-up 13898, confidence 255 without the rule), 4096 in block 3 (runner-up 13746, confidence 255 without the rule), 8192 in block 5 (runner-up 14791, ...), ...
   poor_match: frame 13, CONF_SHIFT 6, best SAD 4095 in block 0 (runner-up 13240, confidence 142 without the rule), 4096 in block 3 (runner-up 14765, confidence 166 without the rule), ...

Commands
--------

.. code-block:: text

   make eco-source
   make check-poor-match-1-5
   signoff run signoff/lme.toml --only bench --out build/signoff/poor_match_try -j 4
   signoff run build/checks/poor_match/lme_poor_match.toml --only bench --out build/signoff/poor_match_patched -j 4
   signoff run build/checks/poor_match/lme_rtl_1_5_bench_patched.toml --only bench --out build/signoff/poor_match_on_1_5 -j 4
   make check-poor-match-1-5 POOR_MATCH_RTL=build/eco/src CHECKS=build/checks/poor_match/neg
   make check-poor-match-1-5 POOR_MATCH_NETLIST=build/checks/poor_match/eco_netlist/final_eco_snapshot.v CHECKS=build/checks/poor_match/eco

``make check-poor-match-1-5`` runs ``eco/poor_match_1_5.sh``: the patched
extremes run with ``+poor_match_sad=N`` for each of the five sums, in the
four-state simulator (``SIMULATOR``) on the checkout's RTL, on the patched
RTL and on a copy of the patched RTL whose register loads
``best_sad >= 16'd4095`` (made by the script, one line apart), and through
``scripts/netlist_bench.sh`` (``NETLIST_SIMULATOR``) on
``POOR_MATCH_NETLIST``, by default release 1.5's ``build/lme/final.v``. A run
counts as failing only when every failure is a vertex beat of the two
poor-match frames and both frames have one; the script fails unless all 20
runs end as the table below says. Its work is in ``build/checks/poor_match``.
The two temporary sign-off configurations under ``build/checks/poor_match``
are ``signoff/lme.toml`` with ``design`` set to ``build/eco/design.json``,
and to a design.json with 1.5's RTL and the patched bench and model.

Results
-------

``make check-poor-match-1-5`` passed; its 20 runs took 133 s (netlist runs 11
to 46 s, RTL runs 1 to 2 s).

.. code-block:: text

   poor-match: 4095 on rtl_1_5: PASS as it must, run extremes: 84 vertices checked in 14 frames, 282493 cycles, 1 s
   poor-match: 4095 on netlist_1_5: PASS as it must, run extremes: 84 vertices checked in 14 frames, 282493 cycles, 11 s
   poor-match: 4095 on threshold_4095: FAIL as it must, failed vertex beats: 5 of frame 12 (CONF_SHIFT 0), 5 of frame 13 (CONF_SHIFT 6), 1 s
   poor-match:   BENCH FAIL at cycle 262560 (228426765): vertex beat of frame 12: expected 04003158f476f3d4 (0, 0) x -3116 y -2954 median -40 -30 iterations 3 parity 0 tuser 1 tlast 0, got 04003158f6c9f92c (0, 0) x -1748 y -2359 median -40 -30 iterations 3 parity 0 tuser 1 tlast 0
   poor-match: 4096 on rtl_1_5: FAIL as it must, failed vertex beats: 6 of frame 12 (CONF_SHIFT 0), 6 of frame 13 (CONF_SHIFT 6), 2 s
   poor-match:   BENCH FAIL at cycle 262560 (228426765): vertex beat of frame 12: expected 04003158f415f359 (0, 0) x -3239 y -3051 median -40 -30 iterations 3 parity 0 tuser 1 tlast 0, got 04003158f476f3d4 (0, 0) x -3116 y -2954 median -40 -30 iterations 3 parity 0 tuser 1 tlast 0
   poor-match: 4096 on netlist_1_5: FAIL as it must, failed vertex beats: 6 of frame 12 (CONF_SHIFT 0), 6 of frame 13 (CONF_SHIFT 6), 11 s
   poor-match: 8192 on rtl_1_5: FAIL as it must, failed vertex beats: 6 of frame 12 (CONF_SHIFT 0), 6 of frame 13 (CONF_SHIFT 6), 1 s
   poor-match: 8192 on netlist_1_5: FAIL as it must, failed vertex beats: 6 of frame 12 (CONF_SHIFT 0), 6 of frame 13 (CONF_SHIFT 6), 11 s
   poor-match: 16384 on rtl_1_5: FAIL as it must, failed vertex beats: 5 of frame 12 (CONF_SHIFT 0), 5 of frame 13 (CONF_SHIFT 6), 1 s
   poor-match: 16384 on netlist_1_5: FAIL as it must, failed vertex beats: 5 of frame 12 (CONF_SHIFT 0), 5 of frame 13 (CONF_SHIFT 6), 46 s
   poor-match: 32768 on rtl_1_5: FAIL as it must, failed vertex beats: 6 of frame 12 (CONF_SHIFT 0), 6 of frame 13 (CONF_SHIFT 6), 1 s
   poor-match: 32768 on netlist_1_5: FAIL as it must, failed vertex beats: 6 of frame 12 (CONF_SHIFT 0), 6 of frame 13 (CONF_SHIFT 6), 11 s
   poor-match:   BENCH FAIL at cycle 262560 (228426765): vertex beat of frame 12: expected 04003158f46df3e2 (0, 0) x -3102 y -2963 median -40 -30 iterations 3 parity 0 tuser 1 tlast 0, got 04003158f476f3d4 (0, 0) x -3116 y -2954 median -40 -30 iterations 3 parity 0 tuser 1 tlast 0
   poor-match: PASS, from 4,096 on the blocks fail on the RTL of /work/main and on final.v and pass on the patched RTL; 4,095 passes on both and fails on the threshold-4,095 copy

The patched RTL passed all five runs, and the threshold-4,095 copy passed the
four from 4,096 on. Each cell is the extremes run with that block alone; FAIL
is a failure on vertex beats of both poor-match frames (CONF_SHIFT 0 and 6),
and nothing else:

==========  ========  ===========  ===========  ===============
best SAD    1.5 RTL   1.5 netlist  patched RTL  threshold 4,095
==========  ========  ===========  ===========  ===============
4,095       pass      pass         pass         FAIL
4,096       FAIL      FAIL         pass         pass
8,192       FAIL      FAIL         pass         pass
16,384      FAIL      FAIL         pass         pass
32,768      FAIL      FAIL         pass         pass
==========  ========  ===========  ===========  ===============

With ``POOR_MATCH_RTL=build/eco/src`` the check runs the patched RTL in the
1.5 RTL column, whose runs from 4,096 on pass, and it fails as it must:

.. code-block:: text

   poor-match:   4096 PASS(!) FAIL PASS PASS
   poor-match: FAIL, 4 of 20 runs did not end as they must

With ``POOR_MATCH_NETLIST`` set to a copy of the ECO's routed netlist
``build/eco/final.v`` (sha256 ``cf99845d...a0b7``), all five blocks pass on
it, and the check fails as it must in that column
(``4096 FAIL PASS(!) PASS PASS`` and likewise to 32,768).

In Verilator, the sign-off's simulator, the patched bench and model on 1.5's
RTL fail the extremes run alone, at the same beat as in the four-state
simulator, and pass the 11 other runs:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 75 s
   BENCH FAIL at cycle 262560 (228426765): vertex beat of frame 12: expected 04003158f4a7f317 (0, 0) x -3305 y -2905 median -40 -30 iterations 3 parity 0 tuser 1 tlast 0, got 04003158f476f3d4 (0, 0) x -3116 y -2954 median -40 -30 iterations 3 parity 0 tuser 1 tlast 0

So no other run of the bench holds a block of best SAD 4,096 or more with a
confidence other than 0: the rule is tested by the two new frames alone.

Bench time
----------

The sign-off's bench in Verilator, 12 runs, before (``signoff/lme.toml``) and
after (the patched copy); both passed 16 of 16 items with
``bench_block_cycles`` 1536 and ``bench_iteration_cycles`` 1008:

=====================  ============  ============
                       1.5           patched
=====================  ============  ============
cycles, all runs       1,325,377     1,364,595
extremes run, cycles   243,275       282,493
extremes run, s        2.86          3.25
rtl_simulation_s       15.86         16.23
=====================  ============  ============

The two frames add 39,218 cycles (3.0%) and about 0.4 s of simulation; the
check's own time, with Verilator's build, was 67 s and 73 s.

The patched copy also passed ``make check-memory check-xprop
SOURCE_ROOT=build/eco/src CHECKS=build/checks/poor_match/eco_checks``
(memory: 12 runs, extremes 14 frames; xprop: PASS).

What the runs leave out
-----------------------

- The enable of ``poor_match`` cannot be seen at the ports: a block's result
  is emitted in the cycle after ``block_done``, before ``best_sad`` can
  change, so a copy of the patched RTL that loads the flag in every cycle
  passed all 12 runs. Its shape is held by the equivalence of the ECO's
  netlist with the patched RTL, not by the bench; a mutation of that enable
  in the sign-off's mutation check would survive.
- Copies loading ``|best_sad[15:13]`` or ``|best_sad[14:12]`` fail the
  blocks of 4,096 and of 32,768 alone, as each sum sets one bit.
- The blocks are built, not natural images, and come from one seed.
