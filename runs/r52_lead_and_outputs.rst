r52: macro lead and output repair on r51's placement
====================================================

Run r51 missed two targets on a layout that sign-off passed: the latest
register clock arrival at the slow corner was 3.086 ns against 3.0 ns, and
two mode-decision outputs that met sign-off by 106 and 128 ps missed at the
chip. Run r52 built two layouts from r51's placement with the clock tree,
routing and ECO of two candidate flows, and ran the clock check, the
chip-level check and sign-off's slack, electrical and clocks groups on the
better one.

Causes
------

The register tree runs behind delay cells that give the macros' clock a lead
over the registers launching into them. r51's tree before the delay cells
had a lead of 0.522 ns (0.429 ns in r48), and the one delay cell that
reached the 1.15 ns target (``sg13g2_dlygate4sd3_1``, 0.74 ns) overshot it
by 113 ps, within the 150 ps that the flow allowed. All of the overshoot is
insertion delay. At that lead the macros' data pins kept +0.60 ns of hold at
the slow corner and +0.18 ns at the fast one, and the read path from
``A_DOUT`` +0.17 ns of setup.

The output budget is counted from the reference register's late arrival in
sign-off and from its mean at the chip, 155 ps apart at the slow corner. The
ECO repaired every output to sign-off's figure only.

Both flows repair outputs in the ECO with 0.17 ns more than their budget,
in the ECO's own session.

Results
-------

====================================== ============== ============== ==============
Figure                                 r51            lead 1.10 ns   lead 1.05 ns
====================================== ============== ============== ==============
Lead target, overshoot allowed         1.15, 0.15 ns  1.10, 0.05 ns  1.05, 0.05 ns
Delay cells, lead at slow              1, 1.263 ns    2, 1.140 ns    3, 1.119 ns
Lead at fast                           0.428 ns       0.375 ns       0.369 ns
ECO's last setup, hold                 +0.055, +0.132 +0.054, +0.125 +0.062, +0.110
Insertion delay, slow core_clk         2.159-3.086 ns 2.052-2.910 ns 2.047-3.025 ns
Hold cells                             2.36%          1.82%          1.90%
Sign-off setup slow, hold fast         +0.0562,       +0.0590,       not run
                                       +0.1321        +0.1253
Worst output setup in sign-off, slow   +0.106 ns      +0.224 ns      not run
Chip-level check                       2 outputs fail passes         not run
====================================== ============== ============== ==============

The flow with a 1.10 ns target took the third delay cell back and added a
smaller one, and kept 90 ps of margin on the insertion delay. The 1.05 ns
target added two small buffers in its place, and its latest register came
out 115 ps later, under other tree buffers of a different ECO, so the lead
is not the only term: the latest leaves move from one ECO to the next by
about 0.1 ns. The committed flow takes the 1.10 ns target (commit 66927c0).

Sign-off's clocks group also passed on the first layout (24 of 24 items).
