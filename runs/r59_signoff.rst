r59: make signoff of release 2.1 from a clean checkout
======================================================

Run r59 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit c67e4b1, started at 18:41 and finished by itself at 21:17 (2 h 36 min). Its own verdict is a failure of
the own checks alone, on the fill-aware setup margin. It
rebuilt release 2.0's layout, which came out equal to run r53's (the fill
stage's three rounds read the same slacks as trial N of run r58 on r53's
database), filled it, wrote the views from the fill-aware and fill-blind
parasitics, and ran sign-off, the density sign-off, the own checks and the
view checks.

Sign-off gave ``SIGNOFF PASS mvm: 30 passed``, with DRC and LVS clean on
the filled hand-off GDS (451,775 fill shapes). Its timing figures equal
r53's, because its extractor does not read the fill, and its record
(``runs/signoff.csv``) differs from r53's only in the workload's steady
window and power (73.51 against 73.50 mW), after the testbench's STATUS
latency change.The density configuration's DRC group ran the kit's
862 rules and the density deck beside the own checks (2,806 s on four
cores) and left only TM2.c open:

::

    OPEN  drc          3 of 4 items passed, 2806 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
    density sign-off PASS: drc ran 862 KLayout rules and density, and rule/TM2.c alone is open

::

    PASS  lvs          11 of 11 items passed, 1050 s
    PASS  slack        60 of 60 items passed, 1240 s
    PASS  drc          3 of 3 items passed, 3240 s
    PASS  faults       4 of 4 items passed, 1447 s
    SIGNOFF PASS mvm: 30 passed; not applicable: frozen, rebuilt, levels, record

Every own check passed but the fill-aware timing, which fails on one path
1.3 ps under the releases' margin:

::

    mode   corner      setup      blind     diff        tns      blind       hold    blind
    func   slow      0.0487     0.0590    -10.2     0.0000     0.0000     0.3461   0.3526
    func   typ       0.9187     0.9318    -13.2     0.0000     0.0000     0.2011   0.2138
    func   fast      1.3789     1.4013    -22.4     0.0000     0.0000     0.1188   0.1253
    shift  slow      0.9920     1.2666   -274.6     0.0000     0.0000     0.3461   0.3526
    fill timing FAIL: func slow setup 0.0487 ns is under the margin of +0.050 ns
    fill timing FAIL: mbist slow setup 0.0487 ns is under the margin of +0.050 ns

The worst path runs from ``u_xbar.u_cs_request.count[0]`` into
``u_xbar.u_md_request.front[91]``, the next endpoint has +0.0571 ns, and
the cause is in run r58's record. The miss stands in ``signoff/pending``
as ``fill_aware_setup``.

Figures
-------

=========================================== ================ ======================
Figure                                      r53 (2.0)        r59 (2.1)
=========================================== ================ ======================
Sign-off setup, slow, func and mbist        +0.0590 ns       +0.0590 ns
Fill-aware setup, slow, func and mbist      n/a              +0.0487 ns
Sign-off hold, fast                         +0.1253 ns       +0.1253 ns
Fill-aware hold, fast                       n/a              +0.1188 ns
Insertion delay, slow, core_clk             2.052-2.910 ns   2.052-2.927 ns
                                                             (fill-aware)
Clock pin slew, slow, worst                 n/a              0.167 ns, SRAM clock
                                                             pin (limit 0.595 ns)
``scan_en`` at its last flop, slow          3.634 ns         3.741 ns (fill-aware)
Drop at 1.25 times power, VDD and VSS       9.00, 8.98 mV    8.98, 8.96 mV
Current density, worst, of half the LEF     80%              80%
Hold cells                                  1.82%            1.82%
Metal1 to Metal5, global                    30.85, 15.58,    44.20, 38.11, 35.62,
                                            22.97, 18.04,    41.86, 40.77%
                                            19.95%
Sparsest 800 um window, Metal1 to Metal5    12.88% (Metal2)  29.94% (Metal5)
TopMetal1, global                           26.76%           35.56%
Power, typical corner                       73.50 mW         73.51 mW
=========================================== ================ ======================

The view checks passed. The flat timing of the hand-off views agreed with
the block's fill-aware timing within 5 ps or the stated cause in every mode
and corner (outputs, which the views time from the reference's mean, read
up to 71.5 ps lower at typ and fast, and 11.6 ps at slow), the chip-level
check passed with ideal and propagated clocks, the read-back timed 1,632
ports and listed 54 in each of 9 sessions, and the GDS checks found 451,775
fill shapes on 6 layers, none in a macro, the same in both GDS files, and
no TopMetal2 shape. The SPEF check held both the fill-aware (2,845,631
capacitances a corner) and the fill-blind set (3,141,803) exactly to their
nominal extractions.

After the run, ``make own-checks-bad`` on its build saw every own check fail
on its bad case. Among them ``make fill-refusal``: the fill stage refused
the filled database, and a refill of Metal2 and Metal3 after
``flow/fill_clear.tcl`` left the fill of Metal1, Metal4, Metal5 and
TopMetal1 unchanged, shape for shape:

::

    fill: REFUSED, build/backend/final.odb already holds fill on Metal2, Metal3, Metal4, Metal5, Metal1, TopMetal1
    fill clear: 197369 shapes deleted on Metal2, Metal3
    fill comparison PASS: Metal1, Metal4, Metal5, TopMetal1 hold the same fill

Run r60 is the release run on r59's build, ``signoff run
signoff/mvm.toml --release --out`` a folder of its own, from 20:33 to 21:33,
beside the density sign-off and the own checks:

::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mvm: 31 passed; not applicable: frozen, rebuilt, levels

Not run in r59: ``make fill-parasitics``, whose comparison of sign-off on
the filled and the unfilled layout was made on the layout of run r58's
trial F (the same routing, other fill).
