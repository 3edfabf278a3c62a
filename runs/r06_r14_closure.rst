r06 to r14: the frozen RTL rebuilt and the misses of r05 closed by class
=======================================================================

Each of these runs built the layout through every stage (about six
minutes) and was judged with the sign-off groups that decide it
(``signoff run --only slack,electrical,clocks``, ``--only
equiv,structure,crossings``), not by a whole run. Runs r08, r10 and r12
were judged on the flow's own timing only. r06 to r09 were built from the
builder with its collocated halves as two registers, r10 to r14 from the
frozen RTL of commit 9aef754 (see the reader check below).

The flow's timing was not sign-off's
------------------------------------

The first thing we found was that the flow did not see what sign-off sees.
On the r05 layout, the ``bist_en`` path into the L1 macro clock gate read
+0.56 ns in the ECO and -0.047 ns in sign-off. Three things differed.
Sign-off extracts at nominal RC with coupling capacitance and reads the
extraction with 12% more capacitance at the slow corner and 12% less at the
fast one (its SPEF files differ only in ``*C_UNIT``), while the flow used
``extract_parasitics -for_timing`` at nominal. Sign-off reads the platform's
cell Liberty, while the back-end stages read a later revision from the PDK.
With sign-off's own SPEF read into the flow, the same path read -0.14 ns.

``flow/corners.tcl`` now loads the platform's cell views and the kit's SRAM
views for both corners, and ``extract_corners`` writes the nominal SPEF and
reads it back under both scales. The ECO saw -1.0 ns on r07 where the old
extraction had shown -0.16 ns, and it now repairs in up to three rounds on
these parasitics, to a setup margin of 0.15 ns and a hold margin of 0.1 ns.
The flow still reads about 0.04 to 0.08 ns better than sign-off on the port
paths (r07: +0.054 against -0.028, r11: +0.013 against -0.025).

Causes and fixes
----------------

* Reset recovery, new in r06 (-0.267 ns on 238 endpoints). Slew and setup
  repair had strung the core reset into chains of up to 60 ``buf_16`` from
  the synchronizer to the far registers. Placement now replaces every buffer
  behind each reset root with a tree of clusters of eight
  (``flow/reset_tree.tcl``). The core reset reaches 13,301 loads through
  1,901 buffers in four levels, and recovery has +0.5 ns.
* Ports without a buffer (150 in r05, 98 in r06). Placement buffers every
  switching port with ``buf_4``. From r07 on, none is left.
* Slew at a macro pin (r05 bank 0 ``A_DIN[39]``, r07 eleven bank 6 pins up
  to 0.71 ns). The write data of banks 2 and 6 share a net, and repair
  hung the far bank's buffer on the near bank's pin net, so that net ran
  round a strip. Every driver of a macro input and the buffers ahead of it
  are now moved to the pin side, and a macro pin whose net also runs
  elsewhere gets a buffer of its own at its pin, which repair may not
  remove (``flow/pin_side.tcl``). From r09 on, no pin is over.
* Load on a bank address register (r09, bank 2 ``addr_q`` 344 fF). The
  register sat in the middle band and drove its pins through a wire round
  bank 2. Registers that launch into one macro now join that macro's
  capture strip (``flow/capture.tcl``). From r11 on, no pin is over.
* Fanout of 10 on clock tree buffers (r07). A register across a strip from
  its leaf that found no other leaf on its side got a new leaf, driven from
  the leaf's own input net, which then exceeded the kit's fanout of 8. The
  new leaf now hangs on the leaf's output where the input net is full, and
  a net that gains a leaf across a strip gets a ``buf_16`` (in r10 a
  ``buf_4`` driving 0.2 pF made the arbiter's launch register 0.5 ns late).
* Ready into the response-port clock gates (r07 and r11, -0.028 and
  -0.025 ns at ``md_resp_ready``). With the enable logic sized, the data
  path from the pin took 1.06 ns, and the time went in the tree. Each gate
  clocks 257 registers and was clocked 1.13 ns ahead of the port registers'
  mean. The 15 gates whose enable comes from a ready input are now copied,
  every copy clocking a cluster of about 52 registers near it
  (``flow/gate_split.tcl``), which takes two levels of tree off the path.
  The budgets of 3.4 ns and 4.9 ns are unchanged.
* ``bist_en`` into the L1 macro clock gate (r05, -0.047 ns). On
  sign-off's parasitics the path had stages with 1 ns of slew (a ``buf_4``
  driving 0.65 pF, an ``inv_1`` driving 0.15 pF) that the flow had not
  seen. With the ECO on sign-off's corners it is repaired like any other
  path, and in r13 it is not among the 20 worst paths of the slow
  corner's report (the worst is +0.088 ns). The macros keep their
  lead of 1.2 ns.
* Arbiter paths (r10 -0.09 ns and r12 -0.155 ns in the flow). The request
  queue's paths into the bank address registers are the longest logic of
  the block, and the tree's branches differed by up to 1 ns between their
  launch and capture registers. The ECO first tries the router's own tree
  tuning on the routed wires (two rounds, each kept only where it gains,
  see ``tools/``); in r13 and r14 both rounds were taken back, and the
  repair rounds reached +0.096 ns on their own.

Results
-------

======================== =========== =========== =========== =========== =========== ===========
Item (sign-off)          r05         r06         r07         r09         r11         r13, r14
======================== =========== =========== =========== =========== =========== ===========
Setup, slow corner       -0.047      -0.028      -0.028      +0.016      -0.025      +0.088
Recovery, slow corner    met         -0.267      met         met         met         met
Hold, worst              +0.068      +0.064      +0.011      +0.043      +0.064      +0.082
Slew pins over           1           0           11          0           0           0
Load pins over           0           0           0           2           0           0
Fanout pins over         0           0           4           0           0           0
Ports without a buffer   150         98          0           0           0           0
Clock-pin slew, typical  152.3 ps    met         not run     met         not run     met
======================== =========== =========== =========== =========== =========== ===========

Slack is in ns. r14 repeats r13 with the reset tree's buffers and nets
named apart (a netlist reader refused a cell named as a wire), and gave the
same layout; its equivalence, structure and crossing checks passed, with
the copied clock gates proved by the equivalence check unaided. The whole
sign-off of the same commit is r15.

The reader check
----------------

The README of the first pass said that the freeze commit's collocated write
simulated wrongly when read for mutation. A test now keeps that case
(``make reader-check``): the builder is read the way the mutant check reads
it and simulated beside its RTL for 200,000 random cycles. It fails on the
builder of commit 0919a28, whose write at a variable offset became a select
past the end of its source (6,835 mismatches), and passes on the builder of
the freeze commit 9aef754. The earlier figure of 7,591 mismatches was taken
on the 0919a28 builder, not on 9aef754. The change that kept the halves as
two registers therefore had no failing case behind it, and the RTL stays
frozen at 9aef754.
