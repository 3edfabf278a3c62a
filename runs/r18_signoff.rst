r18: the whole sign-off passes
==============================

r18 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
eedde0d, with an empty ``build/``: synthesis of the RTL frozen at 9aef754,
the flow to GDS (about six minutes), the hand-off views, the pictures, the
whole sign-off (58 minutes, most of it DRC with the extra rules) and the
project's own checks, 67 minutes in all. The layout equals that of r17,
which was built from the same flow in the working build folder and judged
with sign-off's slack and electrical groups (setup +0.038 ns, hold
+0.082 ns), as the stages at a fixed thread count repeat exactly.

The sign-off ended::

   SIGNOFF PASS mvm: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` has nothing to compare in a clone without the locked limits'
source, ``record`` wrote ``runs/signoff.csv`` for the first time, and the
other three have no entry in this project. Every line of the log is in
``r18_signoff_report.txt``. The own checks ended with ``own checks passed``.

What changed since r05
----------------------

r06 to r14 (``r06_r14_closure.rst``) closed setup, slew, load, the port
buffers and the clock-pin slew. r15 was the first whole run of commit
eb21900, which had the r14 layout. Every group passed but DRC, which was
still running when we stopped it, because the own clock check on the same
layout failed. The copies of the split port gates had been clocked at leaf
level, so that their registers arrived 0.6 ns after the others and the
insertion delay reached 3.75 ns at the slow corner, and five leaf buffers
that the strip step had emptied were left on unrouted trunk nets. Commit
4622149 moved each split gate to a tap that keeps its registers at the mean
arrival, took the shortest delay cell that gives the macros their 1.2 ns
lead (a ``dlygate4sd1``, where the ``dlygate4sd3`` gave 1.61 ns), and
removes clock buffers that are left without a load. r17 and r18 are that
flow.

======================================= ==================== =====================
Figure                                  r05                  r18
======================================= ==================== =====================
Setup, slow corner, func and mbist      -0.047 ns            +0.038 ns
Setup, slow corner, shift               +0.525 ns            +0.240 ns
Setup, typical and fast corners         +0.901, +1.401 ns    +0.880, +1.361 ns
Hold, worst (fast corner)               +0.068 ns            +0.082 ns
Slew, load and fanout pins over         1                    0
Ports without a buffer                  150                  0
Clock-pin slew at the typical corner    152.3 ps             90.2 ps
Port register skew (sign-off)           0.214 ns             0.153 ns
Insertion delay, slow (own check)       2.24 to 2.88 ns      1.92 to 2.77 ns
Insertion delay, fast (own check)       0.95 to 1.26 ns      0.74 to 1.09 ns
Hold cells (own check)                  3.14%                2.17%
Static drop at peak power               6.0 mV               6.44 mV
Drop at 1.25 times peak (own check)     7.53 mV (VSS)        8.05 mV (VDD)
Current density (own check)             73% of half limit    84% of half limit
Power, sustained run, typical corner    57.8 mW              59.5 mW
Placed cells                            93,681               92,626
Cell area                               1,602,444 um2        1,600,744 um2
Mutants caught                          23 of 30             27 of 30, 17 of 20
DRC markers, LVS                        0, clean             0, clean
======================================= ==================== =====================

The typical corner's insertion delay is not measured by the own clock
check. Sign-off's mean clock arrival at the core port registers is
2.332 ns slow, 1.490 ns typical and 1.001 ns fast, and the read-back of the
hand-off models gives the typical corner's clock paths (``readback.rst``).

Own checks
----------

======================== ==========================================================
Check                    Result on r18
======================== ==========================================================
scan shift               pass: 8 chains, 13,850 flops, 96 bits flushed through each
memory BIST              pass: March C- on 12 macros, BIST_FAIL 0 after 26 polls
four-state simulation    pass: 18 control outputs known from 160 ns to 2,000 ns
supply                   pass: drop 8.05 mV (VDD) and 7.62 mV (VSS), current density
                         78% and 84% of half the LEF limit, at 1.25 times the power
clock and cells          pass: insertion 1.923 to 2.773 ns slow, hold cells 2.17%,
                         259 trunk nets ruled
TopMetal2 spacing        pass: no TopMetal2 drawn
======================== ==========================================================

The maps are ``r18_VDD_drop.png``, ``r18_VSS_drop.png``,
``r18_VDD_current.png`` and ``r18_VSS_current.png``, and the layout pictures
``r18_layout_grid.png``, ``layout_small.png`` and ``r18_layout_routed.png``.

Not run or not judged
---------------------

DRC did not check density (sign-off's note), and it does not look inside the
kit's SRAM layouts, nor does LVS. The rtl check proves all but 132 of 45,455
compare points, which rest on 20,000 random cycles. The equivalence check
compares with ``scan_en`` and ``test_mode`` at 0 and leaves the scan outputs
out; scan is covered by the own scan shift simulation. The reader check and
the read-back of the views ran on the same build but are not part of
``make signoff``.
