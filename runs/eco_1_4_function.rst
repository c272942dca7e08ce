Edge-confidence ECO of release 1.4: function
============================================

Release 1.4 gives a block whose best vector has a component at -24 or +23
confidence 0 and keeps its vector (specification, Ranking and confidence, and
Edge-confidence ECO). The change is held in ``eco/edge_confidence.patch``
against the RTL, the model and the testbench, and ``make eco-source`` applies
it to a copy in ``build/eco/src`` with its own ``build/eco/design.json``. The
checkout is unchanged: ``make final`` of this branch rebuilt ``final.v`` and
``final.def`` of release 1.3 byte for byte, the same files as a build of
e119b2b.

The patch touches ``lme_best``, where the ``always_comb`` that builds the
result vector compares ``block_dx`` and ``block_dy`` with -24 and 23 and
gives the confidence 0 on a match, the model's search, which applies the same
rule, and the extremes run. That run already checked every vertex beat
against the model, so it needed new frames only:

- the edge frames of 1.3 at -24 and +23 stay, and now have weight 0
- four frames at -23 and +22 with weight 255, uniform and split, the corner
  of DR-1 (Design review, First review)
- a 64x48 field frame with one edge component in each corner block (dx -24,
  dx +23, dy -24, dy +23), whose vertex (0, 0) takes 9 blocks at -24 and 7 at
  -10 and so has median -48 and weight 111. The run checks that the model's
  block results of this frame are the planted vectors with confidence 255
  off the edge and 0 on it.

The model's self-test gains copies at dx -24 and dy +23, which must give
confidence 0, a copy at (+22, -23), which must give 255, and the worked case
above as a mesh (median -48, weight 111 at vertex (0, 0), 255 at (1, 0)).

Failure on release 1.3
----------------------

``make check-eco-extremes-1-3`` runs the patched extremes run in the
four-state simulator on the checkout's RTL, and through the netlist bench on
``build/lme/final.v`` after ``make final``. It passes only when both runs fail
on a vertex beat, and it took about 17 s. Both fail at the same beat with 18
failures, the six vertices of frames 2, 3 and 8 (the two split edge frames
and the field frame), and pass the uniform edge frames, as the rule says:

.. code-block:: text

   eco-extremes: fails as it must, .../eco_extremes_1_3/rtl.log
   eco-extremes:   BENCH FAIL at cycle 61097 (53153955): vertex beat of frame 2: expected 7e00285009940994 (0, 0) x 2452 y 2452 median -48 -48 iterations 64 parity 0 tuser 1 tlast 0, got 7e002850f9a1f9a1 (0, 0) x -1631 y -1631 median -48 -48 iterations 64 parity 0 tuser 1 tlast 0
   netlist-bench: extremes: FAIL, failed after 10 s, see .../eco_extremes_1_3/netlist/extremes.log
   netlist-bench: extremes:   BENCH FAIL at cycle 61097 (53153955): vertex beat of frame 2: expected 7e00285009940994 (0, 0) x 2452 y 2452 median -48 -48 iterations 64 parity 0 tuser 1 tlast 0, got 7e002850f9a1f9a1 (0, 0) x -1631 y -1631 median -48 -48 iterations 64 parity 0 tuser 1 tlast 0
   BENCH FAIL: 18 failures, first: vertex beat of frame 2: ...

The field frame's first miss on 1.3 is its vertex (0, 0), the worked case:

.. code-block:: text

   vertex beat of frame 8: expected 020005500162ef34 (0, 0) x -4300 y 354 median -48 10 iterations 2 parity 0 tuser 1 tlast 0, got 0200055001d8ec8b (0, 0) x -4981 y 472 median -48 10 iterations 2 parity 0 tuser 1 tlast 0

With ``ECO_EXTREMES_RTL=build/eco/src`` the check runs the patched RTL,
whose run passes (72 vertices in 12 frames, 243,275 cycles), and the check
fails as it must:

.. code-block:: text

   eco-extremes: passes, so the run does not tell this design from the patched one, .../eco_extremes_1_3/rtl.log
   eco-extremes: FAIL, 1 of 2 runs did not fail on a vertex beat

Sign-off runs
-------------

The function groups ran on both configurations, each with an ``--out``
folder of its own, and the mutation check on the ECO's:

.. code-block:: text

   signoff run signoff/lme.toml --only design,bench,coverage --out build/signoff/lme_function
   make eco-source
   signoff run signoff/lme_eco.toml --only design,bench,coverage --out build/signoff/eco_function
   signoff run signoff/lme_eco.toml --only mutants -j 4 --out build/signoff/eco_mutants

Both first runs passed their three groups, and the mutation check passed in
367 s. Bench seconds are Verilator's wall time of each run of the sign-off's
build, taken again one after another on a machine with a load of about 2.

===============================  ======================  ======================
Figure                           Release 1.3 RTL         Patched RTL
===============================  ======================  ======================
Bench runs passed                12 of 12                12 of 12
Extremes run                     7 frames, 42 vertices,  12 frames, 72 vertices,
                                 142,034 cycles          243,275 cycles
Extremes run, s                  1.73                    2.96
All twelve runs, s               14.6                    15.9
Line coverage                    963 of 966 (99.69%)     964 of 967 (99.69%)
Branch coverage                  355 of 357 (99.44%)     355 of 357 (99.44%)
Mutants, all                     29 of 30                29 of 30
Mutants, control logic           19 of 20                19 of 20
===============================  ======================  ======================

The mutants of release 1.3 are those of its sign-off. The draw on the patched
RTL put no mutant into the edge logic and left the survivors of 1.3, 15 (a
window macro's read enable) and 111 (a column's accumulate gate without its
reset term). Mutants 0, 23, 90 and 110 were set aside by the check's rule and
redrawn.

Mutants of the edge logic
-------------------------

Since the draw missed the new logic, twelve faults were put into a scratch
copy of the patched ``lme_best`` by hand, each alone, and the patched
extremes run was run on each in the four-state simulator. Every one fails on
a vertex beat (frames counted from 0, as the testbench counts them):

========================================================  ====================
Fault                                                     First failing frame
========================================================  ====================
``on_edge`` stuck at 0 (the rule of 1.3)                  2
``on_edge`` stuck at 1                                    6
compare with -23 for -24 on ``block_dx``                  6
compare with 22 for 23 on ``block_dx``                    6
one of the four compares left out, each in turn           8
compare with -8 for -24, or 31 for 23, on ``block_dy``    8
``block_dx`` compared with -24 in place of ``block_dy``   8
confidence bit 0 not gated                                2
========================================================  ====================

A single left-out compare is seen only in the field frame (frame 8), since
the edge frames before it have both components on the edge, and the frames at
-23 and +22 catch compares moved one step into the range.

Not run
-------

The gate-level groups of the sign-off (gatesim) and the netlist bench on the
ECO's synthesized and routed netlists wait for the ECO layout. The mutation
check was not run again on ``signoff/lme.toml``, whose RTL and bench are
unchanged. The failure on 1.3 was shown in the four-state simulator only, not
in Verilator. The memory probe and core reset checks were not run on the
patched copy.
