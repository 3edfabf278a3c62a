Runs
====

One row for each run that decided something. Slack is the worst at the slow
corner in the functional mode unless the stage says otherwise, hold at the
fast corner. Area is standard-cell area without the 12 macros (601,867 um2).

===== ========================= ============== ======= ======== ======= ================ ========= ===========
Run   Stage reached             RTL and flow   WNS ns  TNS ns   Hold ns Overflow         DRC       Area um2
===== ========================= ============== ======= ======== ======= ================ ========= ===========
r01   synthesis                 e90a115        +0.11   0        n/a     n/a              n/a       1,418,201
r02   synthesis                 320a679        +0.11   0        n/a     n/a              n/a       1,187,124
r03   global route              787af59        0.00    0.00     -0.39   270 derated      n/a       1,475,630
r04   routed GDS and sign-off   e744df3        +0.056  0        +0.072  0                0         1,589,785
r05   routed GDS and sign-off   0919a28        -0.047  -0.079   +0.068  0                0         1,602,444
r06   routed, timing groups     f6ed473 [1]_   -0.028  -0.046   +0.064  n/a              n/a       n/a
r07   routed, timing groups     f6ed473 [1]_   -0.028  -0.028   +0.011  n/a              n/a       n/a
r09   routed, timing groups     f6ed473 [1]_   +0.016  0        +0.043  n/a              n/a       n/a
r11   routed, timing groups     f6ed473 [2]_   -0.025  -0.030   +0.064  n/a              n/a       n/a
r13   routed, timing groups     6d5c1ed        +0.088  0        +0.082  n/a              n/a       n/a
r14   routed, logic groups      5330d63        +0.088  0        +0.082  n/a              n/a       n/a
r15   whole sign-off, stopped   eb21900        +0.088  0        +0.082  n/a              n/a       n/a
r17   routed, timing groups     4622149        +0.038  0        +0.082  n/a              n/a       n/a
r18   routed GDS and sign-off   eedde0d        +0.038  0        +0.082  4,694 global     0         1,600,744
r19   release sign-off          1083227        +0.038  0        +0.082  4,694 global     0         1,600,744
r20   timing comparison         5e3df76        n/a     n/a      n/a     n/a              n/a       n/a
r21   routed, sign-off groups   6a6681d [3]_   +0.026  0        +0.103  n/a              n/a       n/a
r22   routed, flow timing       e33a22b [3]_   -0.003  n/a      +0.126  n/a              n/a       n/a
r23   routed, flow timing       e33a22b [3]_   +0.050  n/a      +0.125  n/a              n/a       n/a
r24   routed, stopped in ECO    01bcc4b [3]_   n/a     n/a      n/a     n/a              n/a       n/a
r25   routed, flow timing       01bcc4b        +0.063  n/a      +0.126  n/a              n/a       n/a
r26   routed GDS and sign-off   01bcc4b        +0.064  0        +0.126  4,328 global     0         1,632,309
r27   routed, stopped           9250387        -0.037  n/a      +0.058  n/a              n/a       n/a
r28   routed GDS and sign-off   0087a20        +0.052  0        +0.118  4,328 global     0         1,616,554
r29   release sign-off, failed  755dbb4        +0.052  0        +0.118  4,328 global     0         1,616,554
r30   power group, recorded     755dbb4        n/a     n/a      n/a     n/a              n/a       n/a
r31   release sign-off          a94c05c        +0.052  0        +0.118  4,328 global     0         1,616,554
r32   clock check on r28        0087a20        n/a     n/a      n/a     n/a              n/a       n/a
r33   ECO, trial sign-off       3629ebe [4]_   +0.052  0        +0.118  n/a              0         1,616,554
r34   ECO, GDS and sign-off     46d4bf0        +0.052  0        +0.118  n/a              0         1,616,554
r35   release sign-off          d7e6e5a        +0.052  0        +0.118  n/a              0         1,616,554
r36   make signoff, clean       dd29fcc        +0.052  0        +0.118  n/a              0         1,616,554
r37   views on r34's layout     214ece2        +0.052  0        +0.118  n/a              n/a       1,616,554
r38   make signoff 1.3, stop    6acc558        +0.052  0        +0.118  n/a              0         1,616,554
r39   release sign-off          fd839a3        +0.052  0        +0.118  n/a              0         1,616,554
r40   placement, trial 0.1.4    e39d610        -0.15   -0.15    -0.57   679 global       n/a       1,523,209
r41   equivalence with 1.2      52fb8c0        n/a     n/a      n/a     n/a              n/a       n/a
r42   routed, flow timing       e319aa8 [5]_   +0.054  n/a      +0.119  n/a              n/a       n/a
r43   routed GDS and sign-off   dfd83f1 [5]_   +0.007  0        +0.119  n/a              0         1,722,189
r44   routed, flow timing       6d80136        +0.051  n/a      +0.115  n/a              n/a       1,680,621
r45   routed, flow timing       f18cec9 [5]_   +0.042  n/a      +0.068  n/a              n/a       1,713,773
r46   routed, own checks        ec533cb        +0.023  n/a      +0.101  n/a              n/a       1,717,152
r47   routed, timing groups     cf3f134 [5]_   +0.049  0        +0.089  n/a              n/a       n/a
r48   make signoff, clean       6e12628        -0.088  -0.923   +0.109  n/a              0         1,735,630
r49   routed, flow timing       8244e4c [6]_   +0.086  n/a      +0.122  n/a              n/a       n/a
r50   routed, timing groups     2d7c6ad        +0.056  0        +0.132  n/a              n/a       n/a
r51   make signoff, clean       f4dee3c        +0.056  0        +0.132  n/a              0         1,718,736
r52   routed, timing groups     bbf557a [5]_   +0.059  0        +0.125  n/a              n/a       1,696,277
r53   make signoff, clean       c6fcfef        +0.059  0        +0.125  n/a              0         1,696,277
r54   release sign-off          c6fcfef        +0.059  0        +0.125  n/a              0         1,696,277
r55   power group, 1.1 rebuilt  a94c05c        n/a     n/a      n/a     n/a              n/a       1,616,554
r56   power group, 1.1, 0.1.4   a94c05c [7]_   n/a     n/a      n/a     n/a              n/a       1,616,554
r57   power group, r53, 0.1.3   c6fcfef [7]_   n/a     n/a      n/a     n/a              n/a       1,696,277
r58   fill trials on r53        c67e4b1 [8]_   +0.048  n/a      n/a     n/a              n/a       1,696,277
r59   make signoff, clean       c67e4b1        +0.059  0        +0.125  n/a              0         1,696,277
r60   release sign-off          c67e4b1        +0.059  0        +0.125  n/a              0         1,696,277
r61   power and ir on r59       a9cb685 [9]_   n/a     n/a      n/a     n/a              n/a       1,696,277
r62   electrical on r59         1cbf108 [9]_   n/a     n/a      n/a     n/a              n/a       1,696,277
r63   fill trials on r59        9972e46 [8]_   +0.050  n/a      n/a     n/a              n/a       1,696,277
r64   ECO, 30 gates             3fda8a3 [10]_  +0.055  n/a      +0.058  n/a              n/a       n/a
r65   fill, 71 gates            b70ef99 [10]_  +0.005  n/a      +0.105  n/a              321 [11]_ n/a
r66   fill, 71 gates            46b7946 [10]_  +0.045  n/a      +0.093  n/a              136 [11]_ n/a
r67   ECO, stopped              46b7946 [10]_  +0.028  n/a      n/a     n/a              n/a       n/a
r68   ECO and fill              298b151 [10]_  +0.090  n/a      +0.094  n/a              309 [11]_ n/a
r69   make signoff, clean       298b151        +0.107  0        +0.096  n/a              18        1,722,138
r70   ECO round 1, stopped      160b96a [10]_  n/a     n/a      n/a     4,457 tracks     183 [11]_ n/a
r71   ECO route trials          1b28d57 [12]_  n/a     n/a      n/a     12,970 tracks    n/a       n/a
r72   ECO, fresh routes         b9a317e [10]_  -0.241  n/a      +0.078  22,236 tracks    0 [11]_   n/a
r73   ECO, fill, layout groups  767bfc8        +0.047  n/a      -0.012  22,236 tracks    0 [11]_   n/a
r74   second ECO, stopped       767bfc8 [12]_  -0.141  n/a      +0.077  n/a              0 [11]_   n/a
r75   closing ECO, stopped      767bfc8 [12]_  -0.125  n/a      +0.085  n/a              0 [11]_   n/a
r76   last ECO pass trials      767bfc8 [12]_  -0.390  n/a      +0.025  n/a              0 [11]_   n/a
r77   fill trial on r73         767bfc8 [12]_  +0.048  n/a      n/a     n/a              n/a       n/a
r78   fill trial on r73         767bfc8 [12]_  +0.045  n/a      n/a     n/a              n/a       n/a
r79   last ECO stage trial      767bfc8 [12]_  +0.044  n/a      +0.070  n/a              0 [11]_   n/a
r80   last ECO stage trial      eebecce [10]_  +0.066  n/a      +0.050  n/a              0 [11]_   n/a
r81   last ECO stage trial      767bfc8 [12]_  +0.022  n/a      -0.138  n/a              0 [11]_   n/a
r82   make signoff, full        e3a388f        +0.078  n/a      +0.050  22,236 tracks    0         1,787,153
r83   last ECO stage trial      e3a388f [12]_  +0.055  n/a      +0.038  n/a              0 [11]_   n/a
r84   make signoff, full        a751703        +0.067  n/a      +0.050  22,236 tracks    0         1,786,680
r85   make signoff, full        2120acc        +0.067  n/a      +0.050  22,236 tracks    0         1,786,680
r86   make signoff, full        52b636d        +0.153  n/a      +0.051  22,236 tracks    0         1,786,960
===== ========================= ============== ======= ======== ======= ================ ========= ===========

.. [1] Flow of that commit or its working tree before it, with the builder's
   collocated halves as two registers, a change later taken back.
.. [2] The frozen RTL of 9aef754 with the flow of f6ed473 and the launch
   strips of 6d5c1ed.
.. [3] The working tree before that commit, with the flow changes that the
   commit then took in.
.. [4] A clean clone of that commit, brought forward to cdd6c1c, whose ECO
   stage routes the changed nets on Metal2 and Metal3.
.. [5] That commit with the flow changes that the next commits took in, as the
   run record says.
.. [6] The response ports' change on its own branch, before it was merged.
.. [7] A copy of that commit's configuration with the other cell Liberty
   revision at every corner.
.. [8] Fill stage trials on r53's finished database, the last at the
   committed setting; the slack is the stage's fill-aware setup.
.. [9] A checkout whose build folders link to r59's build.
.. [10] The working tree of that commit in a build folder of its own; the
   slack is the ECO's own at its end, or the fill stage's fill-aware setup
   where the stage ran.
.. [11] Router violations left after the finish that follows the ECO, not
   sign-off's DRC.
.. [12] That commit's flow with a trial change to the ECO that no commit took
   in, on the database that the record names.



Synthesis slack is the synthesis tool's own estimate of the layout. The
hold figure of r03 is with ideal clocks, before the clock tree. The overflow
of r03 counts tracks over the 30% derated capacity with no edge short of real
tracks. r04 figures are sign-off's (extracted parasitics, 5% OCV, propagated
clocks, worst over the func, mbist and shift modes), and so are those of
r05 onwards. Runs r06 to r14 ran only the sign-off groups that decide a
layout change (slack, electrical and clocks, or equiv, structure and
crossings), so DRC and area were not measured; r08, r10 and r12 were judged
on the flow's own timing and have no row. r15 was stopped while its DRC
ran, once the own clock check had failed on the same layout, and r16 was
stopped before its figures were written. r18, the whole sign-off of a clean
checkout, passed and wrote ``signoff.csv``. Its overflow is that of the
global route (4,694 tracks over the derated capacity, 61 edges short),
which the detailed router cleared with no violation. ``signoff.csv`` is
the record that later runs are compared with. Sign-off generates it, and it
is committed as written. r19 is the release run on r18's build
(``signoff run --release``), which passed.

Release 1.1 starts at r20, which compared the flow's routed timing with
sign-off's on r18's database (its record has later comparisons on r26 and
r28 too). r21 to r25 rebuilt the layout with spare cells from the same
synthesis and judged it on the flow's timing, r21 also on sign-off's
timing and logic groups. r26 is the whole sign-off of a clean checkout of
01bcc4b, which passed, but its flow then read port paths 15 ps apart from
sign-off, so the port budgets changed once more. r27 was stopped in its ECO
(setup -0.037 ns). r28 is the whole sign-off of a clean checkout of 0087a20
with ``--record``. r29 was the release run on its build at 755dbb4, which
adds tests. Its record check failed on power, 63.8 mW against r28's
61.3 mW, because the new write-back agent of the testbench changes the
payload while valid is low. r30 renewed that figure in ``signoff.csv`` with
``signoff run --only power --record``, and r31 is the release run at the
commit that holds it. r32 ran the own clock check, corrected to give the mean
arrival that the budgets count from, on r28's build.

Release 1.2 starts at r33, the metal-only ECO on release 1.1's database and
a trial of its sign-off, which failed only the record check, since
``signoff.csv`` had no row for it yet. The ECO changes no cell, so the area
is 1.1's, and its incremental route has no overflow figure of its own. r34
is ``make signoff`` with ``--record`` from a clean checkout: it rebuilt 1.1's
database, applied the ECO and passed sign-off on both configurations. Its
figures are those of the ECO; 1.1's are r28's again. Its own checks of 1.2
stopped on a Makefile fault and were run again by ``make eco-checks`` on
the same build after the fix, and passed. r35 is the release run of 1.2 on
that build.

r36 is release 1.2's ``make signoff`` from a clean checkout, which finished
by itself. r37 built release 1.3's views from r34's layout and ran every
view check against r34's sign-off; its figures are sign-off's of that
layout. r38 is release 1.3's ``make signoff`` from a clean checkout, with
both sign-offs side by side and the view checks among the own checks; its
second sign-off was stopped for memory, so its row gives release 1.1's
figures, and r39, the release run of 1.3 on that build, gives 1.2's layout's. The layout of r36 to r39 is
release 1.2's.

Release 2.0 starts at r40, a trial of the kit's cell Liberty (revision 0.1.4)
on release 1.3's RTL, through global route. Its slack is the flow's placed
timing with ideal clocks, and its hold figure, like r03's, is before the
clock tree, at the slow corner and on SRAM input pins. r41 compared 2.0's
RTL with 1.2's register by register after synthesis. r42 to r47 built 2.0's
layout with the kit's cells and closed it by class (``r42_r47_closure``); their
slack and hold are the flow's ECO figures, except r43's and r47's, which are
sign-off's. r48 is release 2.0's ``make signoff`` from a clean checkout
(``r48_signoff``); r49 and r50 are trial layouts of the response ports' change
that followed it, r50 at the committed flow with sign-off's timing groups.
r51 is the ``make signoff`` of that RTL from a clean checkout
(``r51_signoff``): sign-off passed, and the clock check and two view checks
failed. r52 tried two lead targets and the output repair on r51's placement
(``r52_lead_and_outputs``). r53 is the ``make signoff`` of the committed
flow from a clean checkout (``r53_signoff``), with every check passed, and
r54 the release run of 2.0 on its build (``r54_release``).

Release 2.1 starts at r55 to r57, sign-off's power group on release 1.1's
database rebuilt from a94c05c and on r53's, each with both cell Liberty
revisions (release notes, Power of 2.0 against 1.1). r58 tried the fill
stage on r53's finished database (``r58_fill_trials``). r59 is release
2.1's ``make signoff`` from a clean checkout (``r59_signoff``); its row gives
sign-off's fill-blind figures, and its fill-aware slow-corner setup is
+0.0487 ns and hold +0.1188 ns. r60 is the release run on r59's build,
which passed (31 groups).

Release 2.2 starts at r61 to r63 on r59's database: the power and drop
checks with the macros' counted power, the electrical group with the data
slew limit, and fill trials at three distances to Metal4 and Metal5 metal.
r64 to r68 built the gated RTL in build folders of their own and judged the
ECO and the fill stage (``r61_r68_power_recovery``). r69 is release 2.2's
``make signoff`` from a clean checkout (``r69_signoff``). Its DRC column
gives the kit deck's markers; the router's checker reads 332 faults there
and LVS 43 shorts. Its slack is sign-off's, and the fill-aware slow-corner
setup is +0.0897 ns.

r70 to r76 rebuilt release 2.2 with the frame start look-ahead, the trunk
rule through the clock gates and the ECO's fresh routes
(``r70_r76_eco_routing``). Their overflow column is the route stage's global
route, over the derated capacity. r72, r74 and r75 give the ECO's own setup
and hold at the start of their last round, which counts 0.17 ns more on the
outputs than sign-off does. r73's slack is sign-off's, from its layout groups
without the bench, coverage and mutants.

r77 to r83 closed the slew and hold misses of r73 with a last ECO stage and
narrowed the fill's trunk corridors (``r77_r83_last_eco``). r77 and r78
filled r73's unfilled database again and give the fill-aware slow setup. r79
to r81 and r83 give the last stage's own timing at its end, without the
ECO's output margin. r82 is ``make signoff`` with ``--record`` on the build
folder of r73, so its overflow is r73's route stage's, and its slack is
sign-off's.

r84 is ``make signoff`` with ``--record`` on the same build folder, from the
last ECO stage on, after the stage came to take out the leaf buffers that
its gate moves leave idle (``r84_signoff``). Its overflow is r73's route
stage's, and its slack is sign-off's. Its record also finds the cause of
sign-off's rtl result on r82.

r85 is ``make signoff`` with ``--record`` on r84's build folder, with no
layout stage run again, and the density sign-off beside the sign-off
(``r85_signoff``). Its figures are r84's, and it finishes the density
sign-off (TM2.c alone open) and the Liberty check.

r86 is ``make signoff`` with ``--record`` on the same build folder, from the
last ECO stage on, after the stage came to size up the drivers of every
output with less than 0.30 ns of setup (``r86_signoff``). Its overflow is
r73's route stage's, and its slack is sign-off's. Sign-off fails on its rtl
check alone, which reads 144 registers of the collocated fetch as differing
as on r82, and every chip check passes.

Records
-------

.. toctree::

   r01_first_synthesis
   r03_floorplan_congestion
   r04_first_signoff
   r05_closure_signoff
   r06_r14_closure
   r18_signoff
   release_1_0
   readback
   r20_timing_agreement
   r20_bist_fail_path
   r21_r25_spares
   r28_signoff
   release_1_1
   r32_mean_arrival
   r33_metal_eco
   release_1_2
   r36_signoff
   r37_views
   r38_release_1_3
   r40_trial_library
   r41_equiv_release
   r42_r47_closure
   r48_signoff
   r51_signoff
   r52_lead_and_outputs
   r53_signoff
   r54_release
   r58_fill_trials
   r59_signoff
   r62_data_slew
   r61_r68_power_recovery
   r69_signoff
   r70_r76_eco_routing
   r77_r83_last_eco
   r84_signoff
   r85_signoff
   r86_signoff
