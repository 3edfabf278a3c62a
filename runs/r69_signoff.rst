Run r69: release 2.2's make signoff
===================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit 298b151,
started at 01:27 on 27 December. The flow reached the filled GDS and the
hand-off views by itself; sign-off started at about 02:10. The figures here
were read from its log and its folders while it ran.

The layout is release 2.2's first complete one: 71 new clock gates, ``buf_4``
leaves, the 0.6 ns data slew limit, the ECO's reserve for the fill and the
fill at 0.63 um from Metal4 and Metal5 metal.

====================================== =============== ===============
Figure                                 r59 (2.1)       r69 (2.2)
====================================== =============== ===============
Power, workload, typical, macros       74.73 mW (r61)  32.37 mW
counted
Setup, slow corner, sign-off           +0.0590 ns      +0.1065 ns
Setup, slow corner, fill-aware         +0.0487 ns      +0.0897 ns
Hold, fast corner, sign-off            +0.1253 ns      +0.0957 ns
Hold, fill-aware                       +0.1188 ns      +0.0882 ns
Insertion delay, slow, fill-aware      2.927 ns        2.989 ns
Hold cells                             1.82%           2.94%
Metal3 over the block                  35.62%          36.54%
Sparsest window                        29.94%          28.20% (Metal5)
Supply drop at 1.25 times power        8.98, 8.96 mV   4.23, 4.76 mV
Router faults after the ECO            0               309 (332 in
                                                       sign-off's check)
====================================== =============== ===============

Sign-off ended with ``SIGNOFF FAIL mvm (not signed off): 26 passed;
failed: routing, drc, lvs; not applicable: lock, frozen, rebuilt, levels,
record``. The three failures now stand in the pending list, which the run
did not have yet. Sign-off groups that passed: design, size, placement, structure, grid,
antenna, crossings, bench, equiv, parasitics, electrical (no pin over the
0.6 ns data slew limit), corners, slack, macros, coverage, rtl, exceptions,
constrained, clocks, sdc, power, ir, gatesim, mutants, goals and faults. Three
failed, all on the router's faults:

::

    FAIL  lvs          10 of 11 items passed, 1130 s
            fail shorts: 43 shorts: net5085 [ANTENNA_10/A (448.08, 1143.45)] with net52312 ...
    FAIL  routing      4 of 10 items passed, 1655 s
            fail rules/Short/TopMetal1: 208 ...
            fail rules/Short/Metal5: 98 ...
    FAIL  drc          3 of 6 items passed, 3356 s
            fail rule/M5.b: 11 of '5.17. M5.b: Min. Metal5 space or notch: 0.21 um.' at (444.49, 1191.01) ...
            fail rule/TM1.b: 4 of '5.22. TM1.b: Min. TopMetal1 space or notch: 1.64 um.' ...
            fail rule/TV1.a: 3 of '5.21. TV1.a : Min. and max. TopVia1 width: 0.42 um' ...

After sign-off, ``make signoff`` ran the equivalence of the placed netlist
and every own check, and all passed (``own checks passed``): scan shift (8
chains, 14,188 flops), memory BIST (March C- on 12 macros), the BIST capture
runs and their bad case, the four-state run, the supply check (drop VDD
4.23 mV and VSS 4.76 mV, current density 45% of half the LEF limit, at 1.25
times the power), the clock check (insertion delay 2.989 ns, hold cells
2.94%, clock slew, trunks), TopMetal2 spacing, scan enable, spares, spare
clocks, density (Metal1 to Metal5 44.41, 39.84, 36.54, 40.22, 39.23%), the
fill rules and the fill-aware timing (slow setup +0.0897 ns, hold +0.0882 ns).
The same checks had also been run on the build beside the sign-off, with the
same figures.

Cause of the router faults. The first detailed route of the gated layout
closes clean. The ECO's first round then repairs 304 slew and load
violations of the 0.6 ns data slew limit and the timing, and its incremental
detailed route leaves 144 faults, which no later round or finish removes.
The faults cluster on TopMetal1 and Metal5 over the upper west bank strip,
between repair buffers' nets, response data nets and gated clock nets.
Release 2.1's ECO started with 2 such violations and closed clean. Three
trials changed nothing: the route stage's layer reserves in the ECO (r68),
taking the capture regions out before the ECO, and a 40% slew margin in the
route stage's repair, which halved the ECO's first violations to 160 but
still left faults. In the box of the faults (x 400 to 720 um, y 1,150 to
1,260 um) r69's unfilled database holds 351 cells against 279 in r59, of
them 108 setup repair buffers (``rebuffer``) against 31 and 20 slew repair
buffers against 8. A trial with the rounds' setup repair barred from
adding buffers gave the same first round, with the same count of
faults, so the crowding does not come from the setup repair's buffering. The next step is to find which ECO
change crowds the strip, for example with the repair kept off the nets over the strips or
their buffers held out of the capture channel.

The view checks had passed the GDS checks, the layer comparison of the two
GDS files and the SPEF checks when this record was written. The rest of the
view checks, the density sign-off and the Liberty check were still running,
and their results are not recorded here.
