Runs r77 to r83: the ECO's last stage and the fill's trunk corridors
=====================================================================

Run r73 left hold 12 ps short at two BIST address pins, 34 pins over the
0.6 ns data slew limit, the latest register at 3.341 ns and Metal3 and
Metal4 under the kit's 35% density minimum. Runs r77 to r81 were trials on
r73's databases, each in a build folder of its own. Run r82 is ``make
signoff SIGNOFF_FLAGS=--record`` at commit e3a388f on the build folder of
r73, so it ran the stages from the ECO's last stage on, with r73's
synthesis, placement, clock tree, route and ECO rounds.

Why the slew repairs did not hold
---------------------------------

Each of the 15 data nets over the limit on r73 is routed 1.9 to 5.5 times
the half-perimeter of its pins, most of them round the end of a bank strip.
The strips block Metal1 to Metal4, and the straps over them leave few
Metal5 and TopMetal1 tracks. The longest detours:

=========== ============== ============= ============ ===========
Net         Driver         Span (x by y) Routed       Slowest pin
=========== ============== ============= ============ ===========
net55564    ``buf_8``      4 by 707 um   1,879 um     0.770 ns
net41093    ``buf_8``      19 by 351 um  1,793 um     0.660 ns
net23783    ``inv_4``      8 by 438 um   1,231 um     0.620 ns
net47050    ``buf_4``      4 by 359 um   1,302 um     0.630 ns
=========== ============== ============= ============ ===========

The repairs estimate each net as a straight tree, so they saw these nets
under the limit, and a stronger driver does not help a long resistive wire.
The macro clock's side leaf (``clknet_leaf_0_macro_clk_side``) is the same
case on the clock tree: its ``buf_16`` at (484, 457) um drives the gates of
the two collocated macros at the south edge and bank 2's gate at
(519, 1281) um through 3,854 um of wire.

The last stage
--------------

``flow/eco_last.tcl`` reads the ECO's database and changes only what is
left, in three steps, each routed in place and extracted again (plan, Last
ECO stage). A repeater goes halfway along the routed path to the slowest
load: the wire is decoded into segments, and the path is the shortest one
through them from the driver to that load.

A first trial gave the clock repeater all three macro gates. It delayed the
collocated macros' clock, and 93 hold endpoints at their inputs fell to
-0.30 ns before the stage stopped on a placement check (new cells had been
held too). The clock net's repeater now drives its slowest load alone.

===== ==================================================== ========= ======== ========== =========== =========
Run   Stage                                                Latest    Setup    Hold       Slew pins   New cells
===== ==================================================== ========= ======== ========== =========== =========
r73   ECO's end (own extraction, no output margin)         3.33 ns   +0.03    -0.01      34          none
r79   repeaters and hold cells                             3.33 ns   +0.044   +0.070     0           39, 0
r80   gates to the mean arrival, then as r79               3.195 ns  +0.066   +0.050     0           40, 60
r81   gates aimed at 2.85 ns for their latest register     3.356 ns  +0.022   -0.138     1           41, 116
r83   as r80, and leaf buffers left idle taken out         3.161 ns  +0.055   +0.038     0           38, 37
===== ==================================================== ========= ======== ========== =========== =========

The latest register is the stage's own figure with the 5% late derate and
without fill. New cells are repeaters, then delay cells. Setup and hold are
in ns.

r80 is the stage as committed. Its gate moves take the builder's gated
branches back to the mean, but the registers of a gate still arrive up to
0.43 ns after the mean. Each gate hangs from a leaf buffer and has three
buffer levels below it, so no tap of the tree with room under the fanout
limit brings its latest register to the target. r81 aimed each gate's latest
register at 2.85 ns instead and took gates to taps up to a millimetre away,
whose new wires made the latest register later. The hold cells of r80 sit
on scan data inputs of the builder and compressor registers whose launch
clocks the gate moves brought earlier.

r80 leaves five leaf buffers without a load, since every gate that they
drove moved away: ``clkbuf_leaf_24_core_clk``, ``clkbuf_leaf_28_core_clk``,
``clkbuf_leaf_23_core_clk_side``, ``clkbuf_leaf_24_core_clk_side`` and
``clkbuf_leaf_27_core_clk_side``. r83 takes them out in the same step and
routes the nets that lost them. Its routes moved the following steps, so it
ended with hold at +0.038 ns. r83 ran after r82's sign-off had started, and
no commit takes it in.

Fill corridors of the trunks
----------------------------

With 915 ruled trunk nets, the fill's trunk corridors (4 um on the trunk's
layer, 2 um on the layers beside it) left Metal3 and Metal4 under the kit's
minimum on r73. r77 and r78 filled r73's unfilled database again with
narrower corridors:

===== ============= ================ ================ ==========================
Run   Corridors     Metal3 over      Metal4 over      Fill-aware setup, slow
===== ============= ================ ================ ==========================
r73   4 and 2 um    34.21%           33.38%           +0.0555 ns
r77   2 and 1 um    35.63%           37.46%           +0.0475 ns
r78   1 and 0.5 um  36.34%           39.83%           +0.0446 ns
===== ============= ================ ================ ==========================

The flow takes 1 and 0.5 um, the only setting that meets the release's 36%
on Metal3. The corridors of the worst paths, which the fill stage widens
over three rounds, keep the setup cost small. On r82's layout the fill
stage ended at +0.0707 ns of fill-aware slow setup, and its trunk corridors
cover 916 ruled nets, five of them the idle leaves' nets.

Sign-off on run r82
-------------------

``make signoff SIGNOFF_FLAGS=--record`` at commit e3a388f. Sign-off read the
pending list of that commit, which had no row for rtl yet:

::

    FAIL  rtl          5 of 6 items passed, 4607 s
            fail registers: 144 of 14184 registers' next states differ from the RTL:
            u_col_fetch.axr_rready, u_col_fetch.desc_discard[0], ... and 139 more
    PASS  slack        60 of 60 items passed, 1936 s
    PASS  electrical   28 of 28 items passed, 1932 s
    PASS  drc          3 of 3 items passed, 7750 s
    PASS  lvs          11 of 11 items passed, 2302 s
    SIGNOFF FAIL mvm (not signed off): 29 passed; failed: rtl; not applicable: frozen,
    rebuilt, levels, record

============================== ============== ==============
Figure                         r73            r82
============================== ============== ==============
Setup, slow, func and mbist    +0.0468 ns     +0.0780 ns
Hold, fast, every mode         -0.0119 ns     +0.0496 ns
Pins over the data slew limit  34             0
Clock nets over their limit    1              0
Latest register, fill-aware    3.341 ns       3.232 ns
Hold cells                     5.18%          5.22%
Metal3, Metal4 over the block  34.21, 33.38%  36.45, 40.13%
Power on the workload          not read       33.99 mW
Kit deck DRC                   not finished   0
============================== ============== ==============

The 144 registers of the rtl item are the collocated fetch's held beat
(``held_data`` and the rest), ``desc_discard``, ``held_valid``,
``held_discard`` and ``axr_rready``. All of them follow the held beat's load
enable, ``beat_in & ~desc_discard[desc_read]``, and that enable's ten cells
in the final netlist, traced cell by cell, give the RTL's expression.
Sign-off's gate-level simulation passes on the same netlist, and the
equivalence tool proves the final netlist equal to the RTL from reset
(``make equiv-final``, EQUIVALENT, run outside ``make signoff`` on r82's build). Its bad case,
a copy in which ``held_data[5]`` loads read data bit 6, fails at the
macro's ``A_DIN[5]`` (``make equiv-final-bad``). Run r69's netlist, with the
same collocated fetch RTL, passed the rtl check. What the check reads as
different was not found, so the item stands in the pending list as a tool
row, and ``make signoff`` runs both equivalence targets from now on.

The tool rows were tried again on r82. ``make fill-parasitics`` ran
sign-off's parasitics and slack groups on the filled and the unfilled DEF:
both gave 1601.43 pF of signal and 84.304 pF of clock capacitance at the
slow corner, and the same slack, where the fill-aware extraction gives
6.23% and 7.64% more. Sign-off's power table gives the 12 macros
0.0632 mW, as in run r59. Both rows stay.

The own checks ran outside ``make signoff`` on r82's build (scan shift,
memory BIST and its capture runs, four-state, supply, clock, TopMetal2,
scan enable, spares, density, fill rules and fill-aware timing). All pass
but the clock check, on the insertion delay alone. ``make signoff``'s own
density sign-off, own-check and view-check steps were still running when
this record was written, so their results are not recorded here.
