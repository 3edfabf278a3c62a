Power of 2.0 against 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 draws 73.50 mW on the sustained workload at the typical corner
(run r53), 9.65 mW more than release 1.1's 63.85 mW (run r30). Three
quarters of the rise is in the clock tree. To bring the insertion delay
under 3.0 ns on the slower 0.1.4 cells, 2.0 builds its trees from
``buf_8`` and ``buf_16`` only (runs r44 and r45, in the run record of
2.0's closure). The tree builder of 1.1 was free to choose, and most of
its leaves were ``buf_4``. In the kit's Liberty a ``buf_8`` takes about
twice the internal energy of a ``buf_4`` per transition at the same input
slew, and its input loads the level above with 8.6 fF against 3.7 fF. The Liberty
revision itself adds only about 0.5 mW, all of it switching power.

We ran sign-off's power check on both databases with both cell Liberty
revisions. Only 1.1's total was on record, so its database was rebuilt from
commit a94c05c, which holds r30's record, up to the final routed layout.
The rebuild has exactly r28's 93,028 cells and 1,616,554 um2 of cell area,
and its ECO ended at setup +0.051 ns and hold +0.118 ns, where r28's
sign-off read +0.052 and +0.118 ns. Its power came out at r30's 63.85 mW.

======================= ========= ========= ========= =========
Power (mW)              1.1       1.1       2.0       2.0
Cell Liberty            0.1.3     0.1.4     0.1.3     0.1.4
Run                     a         b         c         r53
======================= ========= ========= ========= =========
total                   63.85     64.35     72.88     73.50
internal                48.92     48.91     56.01     56.00
switching               14.90     15.42     16.85     17.47
leakage                 0.021     0.021     0.024     0.024
clock                   19.88     20.28     26.80     27.30
sequential              39.60     39.60     40.77     40.78
combinational           4.30      4.41      5.24      5.36
macro                   0.062     0.063     0.063     0.063
======================= ========= ========= ========= =========

====== ======================================================================
Run    What was run
====== ======================================================================
a      1.1's rebuilt database with the configuration of its own commit, which
       names no corner, so sign-off reads the flow platform's Liberty 0.1.3
       (``signoff run signoff/mvm.toml --only power --out OUT``)
b      the same database, with a copy of that configuration whose
       ``[[corner]]`` entries name the kit's Liberty 0.1.4 at the slow,
       typical and fast corners, as 2.0's configuration does
c      r53's final DEF, synthesized netlist and GDS, read in place, with a
       copy of 2.0's configuration whose ``[[corner]]`` entries name the
       platform's 0.1.3 files
r53    the release 2.0 sign-off
====== ======================================================================

Every run annotated all pins from a workload of 943.9 us at 7.518 ns. The
two commits' testbenches toggle the flop outputs equally, 180.9 and 179.9
times a cycle, so the rise does not come from the workload.

The Liberty revision changes no internal energy table of the scan flops,
buffers or inverters, which draw nearly all of the power, and internal power
stays within 0.01 mW. Revision 0.1.4 gives each input pin a range of capacitance
where 0.1.3 gave one value, for example 2.73 to 3.18 fF on the flops' clock
pins against 2.98 fF. Switching power rises by 3.5% on both databases,
which fits a power analysis that reads the upper end of each range.

With the same Liberty (0.1.4), the layout of 2.0 adds 9.14 mW. The table
splits both runs by class of cell, with ``scripts/power_classes.py`` on
sign-off's per-instance table. Its sums by group equal sign-off's clock,
sequential and combinational figures.

=========================== ================ ================ ========
Class                       1.1 (b)          2.0 (r53)        Change
                            cells, mW        cells, mW        mW
=========================== ================ ================ ========
clock tree buffers          2,626, 20.10     2,481, 27.02     +6.92
clock gates                 89, 0.19         127, 0.28        +0.09
flops                       14,010, 39.60    14,188, 40.78    +1.18
repair and reset buffers    19,666, 1.21     20,032, 1.96     +0.75
port buffers                1,631, 0.95      1,632, 1.17      +0.22
hold cells                  3,067, 0.43      3,074, 0.51      +0.09
synthesized logic           50,805, 1.66     49,870, 1.56     -0.11
spare gates and logic       1,120, 0.16      1,162, 0.16      0.00
``scan_en`` tree            none             2,045, 0.001     0.00
macros                      12, 0.063        12, 0.063        0.00
total                       64.35            73.50            +9.14
=========================== ================ ================ ========

The clock tree has fewer buffers than before but larger ones. Its internal
power rises from 8.47 to 13.88 mW and its switching power from 11.62 to
13.13 mW. By our estimate from the input capacitance and the annotated
activity, about 1 mW of that switching rise is the tree's own buffer inputs
(23.2 pF against 15.7 pF). We did not split the rest between the wires and
the inputs of the 38 more clock gates.

=================== ================ ================
Clock tree cell     1.1 (b)          2.0 (r53)
                    cells, mW        cells, mW
=================== ================ ================
``buf_16``          179, 2.28        229, 5.45
``buf_8``           708, 2.60        2,250, 21.56
``buf_4``           1,592, 13.98     none
other buffers and   147, 1.24        2 delay cells of the macro lead, 0.01
inverters
=================== ================ ================

The other classes add 2.2 mW together. 2.0 has 178 more flops (172
registers of its RTL and six spare flops), and nearly all of them run on
ungated clocks, since the flops clocked at the full rate rose from 7,273 to
7,447. The port buffers of 2.0 are ``buf_4`` sized for their loads, where
1.1 had ``buf_1`` and delay cells. The repair buffers of size 4 and larger
grew from 1,671 to 3,070 cells and from 0.14 to 0.66 mW, as the repair met
timing on the slower cells. ``scan_en`` does not toggle in functional
mode, so its tree draws only leakage.

At 1.25 times 73.50 mW the block draws 76.6 mA per rail at 1.2 V, or
7.7 mA a tap when the ten taps of a net share it evenly (66.5 mA and
6.6 mA at 1.1's 63.85 mW).

We checked the rebuilt 1.1 database with the power check alone. It matches
r28 in cell count, cell area, the flow's slack and power, but its wires and
timing were not compared with r28's in sign-off. Its flow ran at four
threads where r28 ran at eight. Sign-off leaves out glitch power, because
the workload runs without cell delays, and the figures hold for the typical
corner only. We did not build a 2.0 tree with ``buf_4`` leaves, so it is not
known how much of the clock power a mixed tree would recover within the 3.0
ns insertion delay.
