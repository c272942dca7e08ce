Area and power of release 1.1
=============================

Release 1.1 was signed off by sign-off run 10, the clean release run of
commit 6a5a5e7 (run 24 of the runs table). Its layout holds 71,012 placed
standard cells, 11,028.2 um2, and 19 macros of 9,737.7 um2, and sign-off
gives 172.5 mW at TT on the workload run (``test=workload,seed=1``, mode
``func``). These figures are the baseline of the area and power recovery
of the next release, which changes the layout only.

The tables were written by ``scripts/recovery_report.py`` from the build of
that run, read in place and not changed, with ``RECOVERY_BUILD`` naming that
build folder::

    make recovery-report RECOVERY_BUILD=<build folder of run 24>

The script reads the sign-off's ``report.json``, its TT power session
(``power/instances.tsv``, the power of every leaf instance), the FF log of
``make risk-report`` (``checks/risk/FF.log``), ``scan_chains.txt``, the routed
netlist ``final.v``, and the LEF and TT Liberty files of the build's platform
copy. No flow, sign-off, timing or power session was run for this record.

Power by component
------------------

Every sign-off figure of power is reproduced from the sums of
``instances.tsv``, with ``power.macro_mw`` added for the macros, to within
0.0001 mW:

========================================  ==========================  ===========  =================  =============
Component                                 Sign-off figure             Sign-off mW  From instances mW  Difference mW
========================================  ==========================  ===========  =================  =============
clock (tree buffers and clock gates)      ``clock_power_mw``          8.409        8.409              +0.0000
sequential (registers and the lockup)     ``sequential_power_mw``     21.361       21.361             +0.0000
combinational (all other standard cells)  ``combinational_power_mw``  15.852       15.852             +0.0000
macros, Liberty and macro_mw              ``macro_power_mw``          126.897      126.897            +0.0000
total                                     ``power_mw``                172.518      172.518            +0.0000
internal                                  ``internal_power_mw``       118.107      118.107            +0.0000
switching                                 ``switching_power_mw``      19.044       19.044             +0.0000
leakage                                   ``leakage_power_mw``        2.467        2.467              +0.0000
========================================  ==========================  ===========  =================  =============

Clock power is that of the tree buffers (``clkbuf_*``, ``clkload_*``,
``clkinv_*``) and the 215 clock gates. Sequential power is that of the
registers and the scan lockup latch, and combinational power that of every
other standard cell. Fill, decap and tap cells have no Liberty view, so the
session gives them no power.

The macros enter the figures in two ways. ``macro_power_mw`` is the
macros' Liberty power in the session (94.0 mW) plus the fixed
``power.macro_mw`` of ``signoff/lme.limits.toml`` for each macro (32.9 mW
for the eight ``fakeregfile_128x64``, two ``fakeregfile_64x64``, eight
``fakeram_256x64`` and one ``fakeram_256x128``). ``power_mw`` is the sum of
clock, sequential, combinational and macro power. The internal, switching
and leakage figures are sums over the session alone, so they include the
macros' Liberty power but not ``power.macro_mw``, and they add up to
139.6 mW rather than to ``power_mw``:

==========================  ===========  ============  ==========  ========
Share                       Internal mW  Switching mW  Leakage mW  Total mW
==========================  ===========  ============  ==========  ========
macros, Liberty views       89.677       1.871         2.449       93.997
macros, ``power.macro_mw``                                         32.900
standard cells              28.430       17.173        0.018       45.622
session total               118.107      19.044        2.467       139.618
==========================  ===========  ============  ==========  ========

The standard cells draw 45.6 mW, ``power_mw`` less ``macro_power_mw``. Their
leakage at TT is 17.9 uW, 0.7% of ``leakage_power_mw``. The rest is the
macros' Liberty leakage.

Power and area by unit
----------------------

Instances are grouped as ``make check-vt`` groups them (see ``vt_mix.rst``):
by the unit in the first part of the name, or as clock tree, repair, scan,
fill and tap. Each synthesis gate goes to the unit of the nearest register
or macro that it feeds. The 42,765 gates that the search reaches and the 99
left as other logic are the figures of ``check-vt`` on the same layout
(``checks/vt.log`` of the build). The search visits cells in another order
than ``check-vt``, so a few units differ from its counts by up to 32 gates
(``u_median``, ``u_state_mem``, ``u_term_mem``, ``u_solver``).

=================  =======  =============  ========  ==========  ======  ==============  ==============
Unit               Cells    Cell area um2  Power mW  Leakage uW  Macros  Macro area um2  Macro power mW
=================  =======  =============  ========  ==========  ======  ==============  ==============
u_access_crossing  121      20.4           0.008     0.024
u_apb_regs         304      47.3           0.001     0.046
u_apb_reset_sync   11       1.9            0.001     0.001
u_best             4,969    826.6          0.249     1.379
u_block_mem        167      7.6            0.006     0.002       2       468.2           12.656
u_config_crossing  308      56.1           0.010     0.060
u_core_regs        159      24.8           0.010     0.028
u_core_reset_sync  11       1.9            0.007     0.006
u_core_state_sync  4        0.8            0.000     0.003
u_match_array      38,527   6,494.0        32.990    8.035
u_median           1,823    295.6          0.144     0.876
u_pix_in           655      132.6          0.123     0.146
u_search_ctrl      107      16.4           0.050     0.014
u_solver           6,773    1,101.5        0.550     2.958
u_state_mem        284      28.2           0.003     0.039       6       4,213.4         19.327
u_term_mem         160      18.0           0.000     0.015       1       1,404.5         3.221
u_vec_buf          905      190.6          0.037     0.217       2       1,404.5         6.442
u_vtx_out          1,980    525.8          0.064     0.687
u_window_mem       623      28.0           0.017     0.007       8       2,247.2         52.350
clock tree         1,137    198.6          8.150     0.374
repair             11,127   935.2          3.202     2.809
scan               758      71.7           0.000     0.164
other logic        99       4.4            0.000     0.006
fill and tap       65,318   5,880.3        0.000     0.000
total              136,330  16,908.5       45.622    17.898      19      9,737.7         93.997
=================  =======  =============  ========  ==========  ======  ==============  ==============

Power and leakage are those of the standard cells of each group, and macro
power is the macros' Liberty power without ``power.macro_mw``. The matcher
(``u_match_array``) holds 38,527 cells and draws 33.0 mW, 72% of the
standard cells' power.

By origin, each instance is counted by the name that the step which made it
gives, as in ``hold_buffers.rst``, and by its cell for registers, clock
gates, macros, fill, decap and tap:

======================  =======  =============  ========  ==========  ======  ==============  ==============
Origin                  Cells    Cell area um2  Power mW  Leakage uW  Macros  Macro area um2  Macro power mW
======================  =======  =============  ========  ==========  ======  ==============  ==============
registers               14,160   5,161.6        21.361    4.400
macros                  0        0.0            0.000     0.000       19      9,737.7         93.997
synthesis logic         43,615   4,604.7        12.650    10.093
clock gates             215      56.4           0.259     0.058
clock tree              1,137    198.6          8.150     0.374
hold buffers            7,060    580.1          0.942     0.846
timing repair           3,754    330.6          2.227     1.889
placement repair        17       2.0            0.005     0.030
port buffers            296      22.5           0.028     0.044
scan-enable tree        745      70.7           0.000     0.162
scan ports and lockups  13       1.1            0.000     0.002
fill                    30,020   622.8          0.000     0.000
decap                   29,196   5,079.6        0.000     0.000
tap                     6,102    177.9          0.000     0.000
total                   136,330  16,908.5       45.622    17.898      19      9,737.7         93.997
======================  =======  =============  ========  ==========  ======  ==============  ==============

Registers take 5,162 um2 and 21.4 mW. Of the cells that the next release
can change in the layout alone, the hold buffers take 580.1 um2 (5.3% of
``cell_area_um2``) and 0.94 mW, the clock tree 198.6 um2 and 8.15 mW. The
scan-enable tree draws its leakage alone, so ``scan_en`` does not toggle in
the workload.

Hold buffers
------------

FF.log assigns each of the 7,060 hold buffers to the endpoint behind it
with the least hold slack at FF. It gives counts only, so the script
assigns the buffers again from the netlist, to the endpoints behind each
buffer through buffers and logic, and counts a path from a port when the
buffer's fan-in reaches an input port other than a clock, reset or the scan
enable. A buffer ahead of several endpoints (614 of them) goes to the cause
and unit that most of them share. The area and power columns are those of
this assignment, which agrees with FF.log on 6,970 of the 7,060 buffers:

=============  =================  ================  =========  ==========  =============  =================  ========  ========  ==========
Cause          Unit               Buffers (FF.log)  Endpoints  Capture ps  Worst hold ps  Buffers (netlist)  Area um2  Power mW  Leakage uW
=============  =================  ================  =========  ==========  =============  =================  ========  ========  ==========
input_port     u_access_crossing  1                 1          +15.5       +17.3          1                  0.1       0.000     0.000
input_port     u_pix_in           433               128        +33.6       +30.0          433                40.3      0.042     0.045
input_port     u_vtx_out          2                 2          +22.0       +29.4          2                  0.2       0.000     0.000
macro_input    u_block_mem        223               107        +31.1       +23.9          211                16.5      0.038     0.017
macro_input    u_state_mem        134               93         +26.2       +18.5          133                10.5      0.000     0.019
macro_input    u_term_mem         318               115        +27.3       +19.2          320                28.6      0.000     0.049
macro_input    u_vec_buf          93                50         +22.1       +19.0          94                 8.0       0.000     0.013
macro_input    u_window_mem       85                53         +30.1       +22.9          91                 7.5       0.016     0.008
register_data  u_access_crossing  7                 7          +33.8       +32.3          7                  0.5       0.000     0.001
register_data  u_best             305               246        +29.2       +22.7          319                25.5      0.006     0.035
register_data  u_config_crossing  1                 1          +35.3       +24.0          1                  0.1       0.000     0.000
register_data  u_core_reset_sync  3                 2          +36.1       +21.5          3                  0.2       0.000     0.000
register_data  u_match_array      42                31         +33.5       +25.5          46                 3.7       0.013     0.004
register_data  u_median           2                 2          +27.7       +28.0          1                  0.1       0.000     0.000
register_data  u_solver           168               119        +28.6       +22.8          202                16.5      0.000     0.027
register_data  u_vec_buf          155               130        +27.1       +25.0          177                14.9      0.000     0.028
register_data  u_vtx_out          3                 3          +33.8       +42.2          4                  0.3       0.000     0.000
scan_data      u_access_crossing  14                8          +33.9       +21.3          14                 1.2       0.000     0.003
scan_data      u_apb_regs         5                 5          +16.2       +16.4          5                  0.4       0.000     0.001
scan_data      u_best             475               359        +27.7       +14.2          464                38.0      0.020     0.061
scan_data      u_config_crossing  17                15         +29.6       +17.0          17                 1.3       0.001     0.002
scan_data      u_core_regs        3                 3          +28.4       +20.2          3                  0.2       0.000     0.001
scan_data      u_match_array      2,236             1,963      +28.7       +13.5          2,230              176.7     0.796     0.189
scan_data      u_median           77                66         +26.2       +17.5          77                 6.2       0.000     0.011
scan_data      u_pix_in           53                45         +29.1       +16.7          53                 4.2       0.005     0.006
scan_data      u_search_ctrl      2                 2          +36.8       +21.0          2                  0.2       0.000     0.000
scan_data      u_solver           544               384        +26.8       +14.7          513                42.7      0.001     0.075
scan_data      u_vec_buf          382               254        +26.9       +17.1          358                30.0      0.000     0.057
scan_data      u_vtx_out          1,245             1,029      +27.3       +15.2          1,241              102.1     0.000     0.187
scan_port      u_config_crossing  5                 1          +30.2       +56.6          5                  0.5       0.000     0.001
scan_port      u_match_array      12                4          +35.6       +47.1          12                 1.1       0.000     0.002
scan_port      u_pix_in           8                 4          +36.2       +20.5          8                  0.8       0.000     0.002
scan_port      u_solver           5                 1          +28.8       +55.5          5                  0.5       0.000     0.001
scan_port      u_vtx_out          2                 1          +22.2       +54.6          2                  0.2       0.000     0.000
register_data  u_search_ctrl      0                 0                                     6                  0.5       0.003     0.000
total                             7,060             5,234                                 7,060              580.1     0.942     0.846
=============  =================  ================  =========  ==========  =============  =================  ========  ========  ==========

Capture is the median capture clock after the launch, worst hold the least
hold slack of the endpoints served, both from FF.log.

=============  ================  =================  ========  ========
Cause          Buffers (FF.log)  Buffers (netlist)  Area um2  Power mW
=============  ================  =================  ========  ========
input_port     436               436                40.5      0.042
macro_input    853               849                71.2      0.055
register_data  686               766                62.3      0.022
scan_data      5,053             4,977              403.1     0.824
scan_port      32                32                 3.0       0.000
=============  ================  =================  ========  ========

Scan data and scan ports account for 5,009 buffers, 406.1 um2 and 0.82 mW
by the netlist's assignment (5,085 buffers by FF.log). Most of that power
is in ``u_match_array`` (0.80 mW).

Scan links and clock gates
--------------------------

The script classes every scan link (a flop's ``SI`` driven, through buffers
and inverters only, by another register) by the clocks of its two flops, as
FF.log does. The clock gate of a flop is the first cell ahead of its ``CLK``
pin that is neither a buffer nor an inverter, or the root port. The netlist
gives exactly the counts of FF.log:

=======================================  ==============  =================  ===============  =================
Clocks of the two flops                  Links (FF.log)  With hold buffers  Links (netlist)  With hold buffers
=======================================  ==============  =================  ===============  =================
same leaf net                            7,771           17                 7,771            17
same gate or root, other leaf net        1,065           111                1,065            111
different gates, or a gate and the root  5,292           4,016              5,292            4,016
=======================================  ==============  =================  ===============  =================

Per chain, a crossing is a place where two consecutive flops of
``scan_chains.txt`` have different clock gates. The lockup latch of chain 8
is skipped, so its move from ``clk`` to ``pclk`` counts as one crossing.
Fewest if grouped is the number of gate groups less one, the crossings that
would remain if every chain visited each of its gates once:

=====  ========  ======  ===========  =========  =================
Chain  Clocks    Flops   Gate groups  Crossings  Fewest if grouped
=====  ========  ======  ===========  =========  =================
0      clk       1,179   32           336        31
1      clk       1,179   39           368        38
2      clk       1,179   28           394        27
3      clk       1,179   33           326        32
4      clk       1,178   37           297        36
5      clk       1,178   43           369        42
6      clk       1,178   37           353        36
7      clk       1,178   44           429        43
8      clk/pclk  1,178   57           373        56
9      clk       1,178   26           533        25
10     clk       1,178   32           561        31
11     clk       1,178   25           953        24
total            14,140  433          5,292      421
=====  ========  ======  ===========  =========  =================

The 5,292 crossings match the 5,292 links between different gates, and
4,016 of those links carry hold buffers. Grouped by gate, the same chains would
cross 421 times.

Vt by unit
----------

The flavour comes from the cell name. Leakage is that of the TT session.
Fill and decap cells are listed in their own rows and carry no leakage in
the session, because they have no Liberty view:

=================  ======  =======  ==============  =======  ========  ==============
Unit               LVT     LVT um2  LVT leakage uW  RVT      RVT um2   RVT leakage uW
=================  ======  =======  ==============  =======  ========  ==============
u_access_crossing  4       0.9      0.007           117      19.5      0.018
u_apb_regs         0       0.0      0.000           304      47.3      0.046
u_apb_reset_sync   0       0.0      0.000           11       1.9       0.001
u_best             1,110   129.1    0.835           3,859    697.5     0.544
u_block_mem        0       0.0      0.000           167      7.6       0.002
u_config_crossing  2       0.8      0.006           306      55.4      0.054
u_core_regs        1       0.4      0.003           158      24.4      0.025
u_core_reset_sync  3       0.6      0.005           8        1.3       0.001
u_core_state_sync  1       0.4      0.003           3        0.5       0.000
u_match_array      7,040   1,076.1  4.231           31,487   5,417.9   3.804
u_median           602     73.5     0.681           1,221    222.1     0.195
u_pix_in           34      3.3      0.033           621      129.4     0.113
u_search_ctrl      0       0.0      0.000           107      16.4      0.014
u_solver           1,985   242.8    2.199           4,788    858.7     0.759
u_state_mem        11      1.1      0.011           273      27.1      0.028
u_term_mem         4       0.2      0.002           156      17.8      0.014
u_vec_buf          53      6.6      0.065           852      183.9     0.152
u_vtx_out          104     31.6     0.263           1,876    494.2     0.425
u_window_mem       2       0.1      0.002           621      27.9      0.005
clock tree         0       0.0      0.000           1,137    198.6     0.374
repair             1,395   131.8    1.635           9,732    803.4     1.174
scan               0       0.0      0.000           758      71.7      0.164
other logic        2       0.1      0.002           97       4.3       0.004
fill               4,225   87.3     0.000           25,795   535.5     0.000
decap              3,167   457.3    0.000           26,029   4,622.2   0.000
tap                0       0.0      0.000           6,102    177.9     0.000
total              19,745  2,244.1  9.981           116,585  14,664.4  7.918
=================  ======  =======  ==============  =======  ========  ==============

The LVT cells take 2,244.1 um2, of which 544.6 um2 are fill and decap, and
leak 10.0 uW, more than the 7.9 uW of the 116,585 RVT cells. The counts and
areas by flavour are those of ``checks/vt.log``.

Leakage saved by RVT in place of LVT
------------------------------------

For each LVT instance the TT Liberty files of the platform copy give the
mean leakage of its cell and of its RVT twin (the value of the leakage group
without a state condition). The scaled saving is the instance's session
leakage times one less the ratio of the twin's mean to its own, so it keeps
the session's state probabilities. The difference of the two means, summed
over the cells, is given beside it:

==============  ==============  =================  ==================  =================  ========================
Cells           LVT with views  LVT without views  Session leakage uW  Saving, scaled uW  Saving, Liberty means uW
==============  ==============  =================  ==================  =================  ========================
logic           12,353          0                  9.981               8.942              17.168
fill and decap  0               7,392              0.000               0.000              0.000
==============  ==============  =================  ==================  =================  ========================

Swapping every LVT logic cell for its RVT twin would save about 8.9 uW at
TT, 0.36% of ``leakage_power_mw`` and 0.005% of ``power_mw``. The plain
difference of the means (17.2 uW) exceeds the session's whole LVT leakage
(10.0 uW), because the workload holds most cells in states that leak less
than the mean. The TT Liberty files hold no fill, decap or tap cell in either
flavour, so the leakage of the 7,392 LVT fill and decap cells cannot be
estimated from them and is zero in the session. As far as these files tell, their swap
changes only the implant, because both flavours have the same outline.

What cell_area_um2 counts
-------------------------

The LEF outline of every instance of the session was summed over the
groups below and compared with ``cell_area_um2``:

==========================================  ==========  =====================
Sum of LEF outlines                         um2         Against cell_area_um2
==========================================  ==========  =====================
standard cells without fill, decap and tap  11,028.210  +0.000
standard cells with tap                     11,206.144  +177.934
standard cells with decap and tap           16,285.729  +5,257.519
standard cells with fill, decap and tap     16,908.499  +5,880.289
all cells with the macros                   26,646.227  +15,618.017
==========================================  ==========  =====================

Only the sum without fill, decap and tap matches, to within 0.001 um2, so
``cell_area_um2`` counts the logic standard cells and leaves out fill,
decap, tap and the macros. ``placed_cells`` (71,012) counts the same cells.

Failing inputs
--------------

The script was run through its make target on bad copies outside the build folder,
and it exited non-zero each time with a message:

- ``instances.tsv`` cut after 3,000,000 bytes, in the middle of a line
  (``RECOVERY_SIGNOFF`` pointing at the copy)::

      recovery: FAIL, .../power/instances.tsv line 57601 has 1 fields, not 6

- ``instances.tsv`` cut after 100,000 lines, on a line boundary::

      recovery: FAIL, 36350 instances of the netlist are not in the power session, e.g. _100286_

- ``FF.log`` without its ``scan_links same_branch`` line
  (``RECOVERY_RISK_LOG``)::

      recovery: FAIL, .../risk/FF.log lacks scan_links lines

- a build folder that does not exist::

      recovery: FAIL, no folder .../recovery_none/platform/asap7/lef

Not checked
-----------

The power session, FF.log and ``check-vt`` were not run again for this
record. Their outputs in the build were read as they are. The netlist's
hold-buffer assignment is structural and differs from FF.log's timing-based
one for 90 buffers. The area and power by cause and unit are therefore
close to FF.log's assignment but not exactly it. The unit grouping follows
``check-vt``'s rule but not its visiting order, as stated above. The RVT
estimate ignores timing, so it does not say which LVT cells can be swapped
without a setup violation, and it uses the TT views only. The activity of
the sign-off workload comes from a run without cell delays, so glitch power
is left out of every power figure here.
