Equivalence of the poor-match ECO of release 1.6
=================================================

These runs are of commit 6ecac28 with ``tools/eco.mk``, the renaming step of
``tools/equiv.sh`` and the include of ``tools/eco.mk`` in the working tree.
The ECO's routed netlist ``build/eco/final.v`` (sha256 ``cf99845d64407cff...``)
was taken as built, and every make call had ``-o final -o eco``. The RTL of
the patched copy is the final one: no file under ``build/eco/src/rtl`` changed
after the synthesis below, while the bench part of the patch went on changing.

``make eco-synth`` synthesized the patched copy with the release's synthesis
script in 7.6 s, into 50,772 cells, 14,161 registers and 17,801.7 um2
(release 1.5: 50,370, 14,160 and 17,777.1). The synthesis script asks for 8
threads, so the call was held to four cores with ``taskset -c 0-3``.

The proof and the pairing
-------------------------

``make equiv-eco`` proved ``build/eco/final.v`` equal to the patched RTL in
11 s (exit 0), in the job of release 1.5's ``make equiv``: free registers,
``scan_en`` held at 0, no glitch or crossing rule, and the 19 macros compared
at their pins. The synthesis stages guided the search.

The spare flop ``spare_x3y4_flop0`` holds ``poor_match`` under another name,
and the stages guide the equivalence tool only where every register of the
synthesis record is found by name in the netlist. Without a setting the same
job ended with no answer (exit 2) after 92 s, with none of 59,894 compare
points decided through the stages. The tool's own pairing hint, which tied the
spare's QN net to the complement of the RTL's flag, was read, but the job
still ended with exit 2 after 87 s. The equivalence script therefore gives the
spare flop, in its copy of the netlist, the record's name of the flag's
register. The record reads that register at QN, inverted, as the spare's QN
is. The pair is one line in a file under ``tools/``, which only the ECO's
targets pass. The renaming step fails with exit 1 before any proof when the
listed instance is missing or the new name is taken, and both were seen.

Release 1.5's job, run by the edited script with the arguments of
``make equiv`` into ``build/eco/equiv_release_1_5``, wrote the same job file as
``make equiv`` and passed in 11 s.

The fault
---------

``make equiv-eco-fault`` writes ``build/eco/equiv_fault/final.v``, a copy whose
``spare_x3y4_ao0`` has A2 on ``_014097_`` (not block_done) and B2 on
``eco_block_done``, and checks the swap before the proof. The equivalence tool
ran and did not prove the copy. It named no difference, but ended with no
answer (exit 2) after 88 s, as the unpaired job did, because the flag's
register of the record no longer matches the spare. The target passes when
the tool ran and did not prove the copy, and fails on a proof (exit 0) or when
the script stops before the tool:

.. code-block:: text

   equiv: the swapped select is not proved, as it must not be

The tool's own verdict lines of every job above are kept in
``tools/equiv_eco_excerpt.txt``.

A first form of the target required exit 1, a named difference, and failed on
this copy. So the fault shows that the project's target refuses the swapped
select, not that the tool finds where it differs.

Sign-off checks
---------------

``signoff run signoff/lme_eco.toml --only equiv,rtl --out build/signoff/eco_equiv -j 2``
took 171 s with the synthesized netlist above as ``files.synth``. The
configuration needed no change.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 40 s
   PASS  rtl          7 of 7 items passed, 167 s
           note: not a full proof: 32 of 44898 compare points rest on 20000 random cycles (u_best.g_level[1].g_merge.held[0][16], u_best.g_level[1].g_merge.held[10][19], u_best.g_level[1].g_merge.held[10][20] and 29 more)
   SIGNOFF PARTIAL lme_eco (not signed off): 2 passed; not run: lock, design, bench, ...

The equiv check proved 14,196 of 14,196 next states against the synthesized
netlist. Both checks note that they compare with ``scan_en`` at 0 and leave out
the 12 scan outputs.

======================================  ==================  ========
Run                                     Result              Time
======================================  ==================  ========
``make eco-synth``                      netlist written     7.6 s
``make equiv-eco``                      proved (exit 0)     11 s
same job, no pairing                    no answer (exit 2)  92 s
same job, the tool's pairing hint       no answer (exit 2)  87 s
``make equiv-eco-fault``                not proved (exit    88 s
                                        2), target passed
release 1.5's job                       proved (exit 0)     11 s
sign-off equiv                          PASS                40 s
sign-off rtl                            PASS                167 s
======================================  ==================  ========

Open
----

- The swapped select gives no answer rather than a difference, so the fault
  target shows a refused proof, not a counterexample.
- The stages guide the proof only through the pairing by name. The one fault
  tried in the ECO's logic ended as no answer, so the check shows no
  difference to read, only a missing proof.
- 32 compare points of the rtl check rest on random cycles, as in release 1.4.
- Glitches, clock crossings and scan shift are left to the other checks.
- ``make equiv`` itself was not run into ``build/lme/equiv``. Its script and
  arguments were run into another folder.
