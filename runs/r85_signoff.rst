Run r85: make signoff of release 2.2's layout to its last step
==============================================================

Run r85 is ``make signoff SIGNOFF_FLAGS=--record`` at commit 2120acc on the
build folder of run r84. No layout stage ran again: the layout, the fill,
the hand-off views and the pictures are r84's. It repeats r84's sign-off,
own checks and view checks, and it finishes the two steps that r84 did not:
the density sign-off and the Liberty check.

How make signoff ran
--------------------

At 2120acc ``make signoff`` starts the density sign-off on four cores beside
the main sign-off, which takes ten (``-j 10``), with the equivalence proofs
and the own checks that read no sign-off report. Sign-off's DRC ends on one
single-threaded deck: on r84 it ran from 02:12 to 03:43, and the density
run waited for the whole sign-off before it started.

The run started at 06:21. The density sign-off ended at 08:14 (its DRC
group 6,759 s), the main sign-off at 09:27 (3 hours 6 minutes, its DRC group
7,912 s and its faults group 3,225 s), and the supply check, the fill-aware
timing, the view checks and the Liberty check followed, by 09:47.
``make signoff``'s last line:

::

    failed: own-checks-beside view-checks

Results
-------

Sign-off's last line: ``SIGNOFF PASS mvm: 30 passed; not applicable:
frozen, rebuilt, levels, record``. Its record (``runs/signoff.csv``) is
r84's figure for figure: setup +0.066685 ns, hold +0.039257 ns, power
33.913 mW, cell area 1,786,680 um2, 133,470 timed endpoints. Its rtl check
passes (7 of 7 items); 166 of 45,974 compare points of the builder's
multiplier rest on 20,000 random cycles (134 on r84).

The density sign-off:

::

    OPEN  drc          3 of 4 items passed, 6759 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1140.00, 760.00) in mvm
    density sign-off PASS: drc ran 862 KLayout rules and density, and rule/TM2.c alone is open

TM2.c is the pending row ``mvm_density:drc:rule/TM2.c``: the block draws
no TopMetal2, which the plan leaves to the chip's straps.

The Liberty check passes: all 19 stages' logs read the kit's cell Liberty
revision 0.1.4.

Every own check and view check gives r84's figures (``r84_signoff``), and
the same three fail:

* The clock check, on the insertion delay alone: 2.122 to 3.198 ns over
  13,637 core registers at the slow corner under fill-aware timing, over
  the 3.0 ns limit (``insertion_delay``).
* The chip checks, ``make chip-check`` and ``make chip-check-signoff``, in
  func and mbist at the slow corner: ``md_resp_data[163]`` at -0.1322 ns
  with propagated clocks, where the block reads +0.0842 ns, and
  ``md_resp_data[160]`` and ``[1]`` just under 0 (``chip_output_setup``).
* The timing comparison, at ``md_resp_data[163]``: the flow reads
  +0.0554 ns, sign-off +0.0667 ns, 11.3 ps apart against the 10 ps
  tolerance (``timing_compare``).

The flat timing of the views and the port timing were up to date from r84
and did not run again; make read their stamps.

The tool rows, tried again
--------------------------

``make fill-parasitics`` ran sign-off's parasitics and slack groups (signoff
1.6d, four cores) on r84's unfilled DEF and on its filled DEF, beside this
run. The two extractions' SPEF files are equal line for line at all three
corners, once their date lines are left out, and their nine endpoint slack
tables are equal byte for byte:

::

    corner extraction    signal pF  clock pF  setup ns   hold ns
    slow   unfilled        1600.81    84.118    0.0667    0.0393
    slow   filled          1600.81    84.118    0.0667    0.0393  (+0.00% signal, +0.00% clock, +0.0 ps setup, +0.0 ps hold)
    slow   fill-aware      1700.08    90.504    0.0842    0.0206  (+6.20% signal, +7.59% clock, +17.5 ps setup, -18.6 ps hold)

So sign-off's timing is still fill-blind (``fill_blind_timing``). Its power
check gives the 12 macros 0.0632 mW on this run (0.0433 mW for the eight
64x64 and 0.0199 mW for the four 256x32 macros, from its
``instances.tsv``), as on r82, so it still squares the access fraction
(``macro_power``). Both rows stay, with these figures.

What is still open
------------------

The insertion delay, the chip checks' three outputs and the timing
comparison at one of them, with their causes in the pending list. The
release run (``--release``) was not taken.
