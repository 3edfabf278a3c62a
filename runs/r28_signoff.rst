r28: the spare-cell layout signed off
=====================================

r28 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
0087a20: synthesis of the RTL frozen at 9aef754, the flow to GDS with the
spare cells, the hand-off views, the pictures, the whole sign-off and the
project's own checks. The flow took 8 minutes and the sign-off 57, most of
it DRC with the extra rules. The first start of its sign-off stopped at once
(``SIGNOFF ERROR``), because the sign-off folder held files from the stopped
run r27, which had used the same path. That folder was removed and
``make signoff`` ran again on the same build. The sign-off ended::

   SIGNOFF PASS mvm: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

and the own checks with ``own checks passed``. The verdict lines are in
``r28_signoff_report.txt``, and ``record`` wrote ``runs/signoff.csv``.

What changed since r18
----------------------

The layout has 80 clusters of spare cells (``flow/spares.tcl``). The ECO
stage times the routed layout as sign-off does (``r20_timing_agreement.rst``),
repairs setup to 0.05 ns and no longer tunes the tree. The clock tree stage
keeps registers that cross a strip at their leaf depth, moves clock gates
whose registers miss the mean arrival, and gives the macros' lead a buffer
before a delay cell (``r21_r25_spares.rst``). Run r26, the whole sign-off of
01bcc4b, also passed, with setup +0.064 ns, but its flow then read port
paths 15 ps apart from sign-off. The flow was corrected and r28 rebuilt. Its
ECO needed one round and ended at +0.051 ns, against sign-off's +0.052 ns.

======================================= ==================== =====================
Figure                                  r18                  r28
======================================= ==================== =====================
Setup, slow corner, func and mbist      +0.038 ns            +0.052 ns
Setup, slow corner, shift               +0.240 ns            +1.250 ns
Setup, typical and fast corners         +0.880, +1.361 ns    +0.933, +1.404 ns
Hold, worst (fast corner)               +0.082 ns            +0.118 ns
Slew, load and fanout pins over         0                    0
Clock-pin slew at the typical corner    90.2 ps              99.8 ps
Port register skew (sign-off)           0.153 ns             0.173 ns
Insertion delay, slow (own check)       1.92 to 2.77 ns      2.07 to 2.91 ns
Insertion delay, fast (own check)       0.74 to 1.09 ns      0.88 to 1.28 ns
Hold cells (own check)                  2.17%                1.70%
Static drop at peak power               6.44 mV              6.31 mV
Drop at 1.25 times peak (own check)     8.05 mV (VDD)        7.88 mV (VSS)
Current density (own check)             84% of half limit    87% of half limit
Power, sustained run, typical corner    59.5 mW              61.3 mW
Placed cells                            92,626               93,028
Cell area                               1,600,744 um2        1,616,554 um2
Spare cells                             none                 1,280, 23,224 um2
Mutants caught                          27 of 30, 17 of 20   27 of 30, 17 of 20
DRC markers, LVS                        0, clean             0, clean
======================================= ==================== =====================

The worst setup path is now inside the builder, from
``complete.held_product_x[4]`` to ``list_data[65]`` (+0.052 ns), and the
ready path of the mode-decision response port has +0.076 ns. The insertion
delay is 0.14 ns longer at the slow corner. The registers without a gate
sit 10 or 11 levels down, where r18 had 8 to 11 (``make clock-spread``),
and the tree stays under 3.0 ns.

On r28's database the flow and sign-off agree within 3.1 ps on the 20 worst
port and internal paths, for setup at the slow corner and hold at the fast
one (``make timing-compare``), and the unfixed corner setup of ab15270 fails
the same comparison by up to 227 ps (``make timing-compare-bad``).

Own checks
----------

======================== ==========================================================
Check                    Result on r28
======================== ==========================================================
scan shift               pass: 8 chains, 14,010 flops, 96 bits flushed through each
memory BIST              pass: March C- on 12 macros, BIST_FAIL 0 after 26 polls
four-state simulation    pass: 18 control outputs known from 160 ns to 2,000 ns
supply                   pass: drop 6.84 mV (VDD) and 7.88 mV (VSS), current density
                         68% and 87% of half the LEF limit, at 1.25 times the power
clock and cells          pass: insertion 2.071 to 2.912 ns slow, hold cells 1.70%,
                         278 trunk nets ruled
TopMetal2 spacing        pass: no TopMetal2 drawn
======================== ==========================================================

The release runs that followed on the same build use a testbench whose
write-back agent changes the payload while valid is low, and the workload's
power rose to 63.8 mW (r29 to r31). On r29's drop analysis the own supply
check gave 7.28 mV (VDD) and 8.35 mV (VSS), and 71% and 91% of half the LEF
limit (maps ``r29_*.png``).

The maps are ``r28_VDD_drop.png``, ``r28_VSS_drop.png``,
``r28_VDD_current.png`` and ``r28_VSS_current.png``. ``r28_layout_grid.png``
and ``layout_small.png`` show the macros, the grid and the spare clusters,
and ``r28_spare_cells.txt`` is the spare-cell list that the flow wrote
(``flow/spares.tcl``), copied as written.

Not run or not judged
---------------------

DRC did not check density (sign-off's note), and it does not look inside the
kit's SRAM layouts, nor does LVS. The equivalence check compares with
``scan_en`` and ``test_mode`` at 0 and leaves the scan outputs out. The run's
commit had neither the extra stuck-bit bench nor the fault entry, so its
mutant figures are those of the twelve sign-off runs alone. The reader
check was not run. No routed picture was committed for r28.
