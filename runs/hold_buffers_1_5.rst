Hold buffers of release 1.5
===========================

The first layouts of release 1.5 held between 1,758 and 2,108 hold buffers
(``hold<N>``) against the target of at most 2,000, and the count moved by
hundreds between layouts that differed by a few cells. Layout 4c1ebef, whose
scan outputs had just gained their port buffers, held 2,108.

Cause
-----

The flow repairs hold twice, after the clock tree and after global routing.
On 4c1ebef the first step added 895 buffers and the second 1,216. Before the
second step no end missed hold by more than 2.5 ps and 72 ends lay under the
15 ps margin, yet it added more buffers than the first. A trial build of the
same commit with a hold margin of 10 ps shows why. The repair after global
routing reached +10.3 ps of worst hold slack in 297 buffers, and then added
927 more with no change in the worst slack or the count of failing ends:

.. code-block:: text

           9 |      82 |     297 |            0 |    +0.1% |  10.280 |   0.000 | u_match_array.g_group\[3\].copy\[47\]$_DFF_P_/SI
          19 |     494 |    1201 |            0 |    +0.5% |  10.280 |   0.000 | u_match_array.g_group\[3\].copy\[47\]$_DFF_P_/SI
       final |     499 |    1224 |            0 |    +0.5% |  10.280 |   0.000 | u_match_array.g_group\[3\].copy\[47\]$_DFF_P_/SI

The layout tool's hold repair keeps slack in hand at ends that already meet
the margin, and those buffers went mostly to the pixel capture registers
(536 on ``u_pix_in`` D inputs on 4c1ebef) and the best tracker (423). Lowering
the margin did not help, because the padding comes on top of it.

Fix
---

Both repair steps now mend only the ends that miss the margin (the option is
named in the tools README, section Layout). The margin stays at 15 ps.

=====================================  ========  ==========  ============  =============
Layout                                 Hold      Flow hold   Sign-off      Sign-off
                                       buffers               hold at FF    setup at SS
=====================================  ========  ==========  ============  =============
d8ce508, 40 islands                    1,758     +12.6 ps    +12.8 ps      +38.2 ps
6a94ca7, 60 islands                    1,803     +11.5 ps    not run       not run
4c1ebef, scan output buffers           2,108     +12.1 ps    not run       not run
4c1ebef, hold margin 12 ps (trial)     1,935     +10.6 ps    not run       not run
4c1ebef, hold margin 10 ps (trial)     1,932     +9.1 ps     not run       not run
be3c298 and 760e455, ends that miss    1,009     +12.2 ps    +11.9 ps      +38.1 ps
=====================================  ========  ==========  ============  =============

Every layout was built by ``make final`` at eight threads. The flow hold is
the worst hold slack of the flow's final report, and the sign-off figures come
from ``signoff run signoff/lme.toml --only timing,power`` (runs table rows 48
and 53). The hold buffers are counted by instance name in the final database.
These layouts were built without the Vt recovery stage (runs table, note
under the table). That stage runs after routing and the hold repairs, so it
adds no hold buffer and can only slow a path down, and the counts stand. The
fix gave up 0.9 ps of sign-off hold margin against the 40-island layout
and 0.8 ps against release 1.4's +12.7 ps.
