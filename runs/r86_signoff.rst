Run r86: the mode-decision outputs at the chip, and make signoff of the layout
==============================================================================

Run r86 is ``make signoff SIGNOFF_FLAGS=--record`` at commit 52b636d on the
build folder of runs r73 to r85. The last ECO stage changed, so the run
redid the stages from it on: the last ECO stage and its finish, the fill,
the hand-off views and pictures, then the sign-off with the proofs and own
checks beside it and the density sign-off on cores of its own, and the
supply check, the fill-aware timing, the view checks and the Liberty check
after it. Synthesis, placement, clock tree, route and ECO rounds are run
r73's. It started at 15:22; the last ECO stage ended at 15:33, the views at
about 16:10, the sign-off ran from 16:24 to 19:17, and the run ended at
20:18.

The outputs that the chip read short
------------------------------------

On runs r84 and r85 the chip checks of the hand-off models read three
outputs under their budgets at the slow corner, ``md_resp_data[163]`` at
-0.132 ns with propagated clocks. The flow's routed timing of r84's final
database (plain extraction, func, slow) gives the path:

::

    clock at u_xbar.g_response[2].u_response.g_out[0].beat[163]/CLK   2.790 ns
    beat[163]/Q                         sdfrbpq_1                   3.133
    rebuffer56675   buf_2   0.108 pF    slew 0.286 ns               3.456
    _060329_ nand2_1, _070425_ nand2_2  0.056 pF                    3.941
    rebuffer56533   inv_2   0.048 pF                                4.227
    rebuffer56532   inv_4   0.075 pF                                4.423
    rebuffer33083   buf_2   0.087 pF    slew 0.236 ns               4.776
    output34601     buf_4   port buffer                             5.033
    required (4.9 ns budget from the reference)                     5.089  slack +0.055

The output stage stands at x = 745 to 840 um, and the pins on the east
edge at x = 2,279 um: the route crosses about 1,450 um of the block, and the
repair left it on ``buf_2``, ``inv_2`` and ``inv_4`` drivers. The output
stage's clock pin is reached at 2.790 ns on this late path, through its RTL
clock gate and two buffer levels below it, where the mean arrival of all
registers is 2.560 ns midway between early and late. Eleven outputs
of the response had less than 0.30 ns of setup, all with the same kind of
route, from the output stage or its select copies (``shown``).

The ECO rounds set the outputs 0.17 ns tighter for their repair, a figure
taken from run r51, and ended at -0.136 ns under that tightening
(``eco.log``). The last ECO stage then started at setup +0.03 ns with the
plain budgets and did not look at outputs, and the chip
reads every output about 0.21 ns worse than the block's own timing (the
pending row of r84 and ``scripts/chip_causes.tsv``). So on 2.2's layout the
output paths were left with less than the chip's 0.21 ns.

The mend: the last ECO stage now sizes up, one at a time, the drivers on
the worst path of every output with less than 0.30 ns of setup, each to the
size of its own cell that leaves the output the most slack, while every
other path keeps +0.05 ns of setup and every endpoint +0.05 ns of hold
(``flow/output_paths.tcl``). The port buffers are kept. A trial on r84's
last-stage database, with its own extraction and no routing, gave the
sizes that the run then took:

::

    md_resp_data[163]  rebuffer33083 buf_2 -> buf_16, rebuffer56533 inv_2 -> inv_8   +0.055 -> +0.399 ns
    md_resp_data[13]   rebuffer56699 buf_2 -> buf_8                                  +0.194 -> +0.449
    md_resp_data[160]  rebuffer32200 inv_2 -> inv_8                                  +0.207 -> +0.410
    md_resp_data[1]    rebuffer32072 buf_2 -> buf_16                                 +0.228 -> +0.476
    md_resp_data[111]  rebuffer26470 buf_2 -> buf_8                                  +0.232 -> +0.513
    md_resp_data[35]   rebuffer11508 inv_4 -> inv_16                                 +0.274 -> +0.428
    md_resp_data[43]   rebuffer28694 inv_4 -> inv_8                                  +0.279 -> +0.345
    md_resp_data[103]  rebuffer24767 buf_2 -> buf_16                                 +0.286 -> +0.545
    md_resp_data[55]   rebuffer32079 buf_4 -> buf_16                                 +0.287 -> +0.409
    md_resp_data[50]   rebuffer28695 buf_4 -> buf_16                                 +0.292 -> +0.500
    md_resp_data[38]   rebuffer56729 inv_4 -> inv_16                                 +0.295 -> +0.442

In the run the 12 cells were placed and their 24 nets routed again with no
router fault; the worst of the 11 outputs read +0.316 ns once extracted,
and the stage ended at setup +0.152 ns and hold +0.038 ns with no pin over
the slew limit. The rest of the stage did as on r84: 24 gates moved, 5 leaf
buffers taken out, 38 repeaters and 37 delay cells.

Results
-------

Sign-off's last line:

::

    SIGNOFF FAIL mvm (not signed off): 29 passed; failed: rtl; not applicable: frozen, rebuilt, levels, record
    FAIL  rtl          5 of 6 items passed, 7096 s
            fail registers: 144 of 14184 registers' next states differ from the RTL: u_col_fetch.axr_rready, u_col_fetch.desc_discard[0], u_col_fetch.desc_discard[1], u_col_fetch.desc_discard[2], u_col_fetch.desc_discard[3] and 139 more

Its record (``runs/signoff.csv``): setup +0.152886 ns, hold +0.039355 ns,
power 33.915 mW, cell area 1.78696e6 um2, 133,474 timed endpoints. Setup is
+0.9529 ns typical and +1.3215 ns fast, hold +0.0719 ns typical and
+0.0508 ns fast. DRC, LVS, routing, electrical, slack, power, ir, bench,
coverage, mutants and gatesim pass.

The rtl check fails on the 144 registers that it listed on run r82, with
the same RTL and synthesis, and passed on r84's and r85's final netlist,
whose cells differ from r86's only in the 12 sized drivers
(``runs/r84_signoff.rst`` gives its reading of ``desc_discard``). On r86's
final netlist ``make equiv-final`` proves it equal to the RTL from reset
(EQUIVALENT; its bad copy fails), and ``make check-next-state`` finds all
458 registers of the collocated fetch equal to the RTL by next state, with
the arrays paired by element. The pending list carries the check again as
the tool row ``mvm:rtl:registers``.

The density sign-off: ``OPEN drc 3 of 4 items passed, 6336 s``, TM2.c alone
open, which is the pending row ``mvm_density:drc:rule/TM2.c``; ``density
sign-off PASS``.

Own checks (``own checks failed: check-clock``):

* The clock check fails on the insertion delay alone: 2.122 to 3.196 ns
  over 13,637 core registers at the slow corner, fill-aware, in each of the
  three modes (``insertion_delay``). All 911 trunk nets ruled, no clock net
  over its slew limit, hold cells 5.20% of cell area.
* Scan shift (8 chains, 14,188 flops), memory BIST, the BIST capture check
  and its bad cases, the four-state check, TopMetal2, scan enable
  (3.574 ns against 5 ns), spares, spare clocks, density, fill rules, the
  next state check and the supply check (VDD 4.34 mV, VSS 4.99 mV, 46% of
  half the LEF limit) pass.
* Fill-aware timing: setup +0.0999 ns at the slow corner in func and mbist,
  +1.0179 ns in shift; hold +0.0215 ns at the slow corner and +0.0331 ns
  at the fast corner.
* Layer densities over the block, Metal1 to Metal5: 44.48, 40.05, 36.49,
  40.14 and 40.30%; the sparsest window 30.58% (Metal5).

The chip checks ran first beside the sign-off (``make chip-check``, against
the flow's port timing): every mode, corner and clocking passes. At the slow
corner in func and mbist the closest output is ``md_resp_data[225]`` at
+0.0717 ns with propagated clocks (+0.2783 ns in the block's own timing),
and the closest input ``md_resp_ready`` at +0.1507 ns. No pin reads better
at the chip than in the block; inputs read 0.4 to 15.2 ps worse and outputs
27.4 to 224.8 ps worse.

The view checks after the sign-off all pass (``view checks passed``):
``make chip-check-signoff``, against sign-off's own port slack, gives the
same closest pins and figures in every mode, corner and clocking; the GDS,
SPEF, flat timing, port timing, model ports and read-back checks pass; and
the timing comparison passes, every compared endpoint within 10 ps of
sign-off (setup port paths at most 5.5 ps apart, internal 2.6 ps; hold 4.3
and 0.5 ps). The Liberty check passes (19 stages, 0.1.4). ``make
signoff``'s last line:

::

    failed: own-checks-beside signoff-run

The first is the clock check, the second sign-off's rtl check. The pending
rows ``chip_output_setup`` and ``timing_compare`` are removed.

What is still open
------------------

The insertion delay (``insertion_delay``) and sign-off's rtl check
(``mvm:rtl:registers``), so the block is not signed off. The release run
(``--release``) was not taken.
