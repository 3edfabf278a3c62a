Release 1.1
===========

Release 1.1 of ``mvm`` is commit a94c05c. Its RTL is that of the freeze
commit 9aef754, as in release 1.0, and its layout is the one that the
committed flow builds, the layout of run r28 (``r28_signoff.rst``). The
release run was ``signoff run signoff/mvm.toml --release`` on the build of
r28, in the same clean checkout brought forward. The release commit adds to
r28's commit the testbench changes for mutants 17 and 92, the extra
stuck-bit bench and fault entry, ``runs/signoff.csv`` and documents, and no
flow or RTL change.

The first release run (r29, at 755dbb4) passed every check but the record:
power came out at 63.8 mW against the 61.3 mW that r28 had recorded,
because the testbench's write-back agent now changes the payload while
valid is low. ``signoff run signoff/mvm.toml --only power --record`` renewed
that figure (r30), and the second release run (r31, at a94c05c) ended::

   SIGNOFF PASS mvm: 30 passed; not applicable: lock, frozen, rebuilt, levels

A release run applies the release bars, under which nothing may be open,
and leaves out the kit's extra DRC rules on a block of over 10,000 cells.
The extra rules ran in r28 and found nothing. The record check compared
the run's figures with ``signoff.csv`` from r28 and r30 and passed (19 of
19), and the faults check saw the stuck-bit run fail on its planted fault.
The run took 23 minutes, and its verdict lines are in
``r31_release_report.txt``. Mutants 7, 22, 98 and 99 survive at the release
(28 of 30, 18 of 20 in control), since the extra stuck-bit bench that
catches 22 does not count there.

Figures against the targets
---------------------------

================================================ ===================== ======================
Target                                           Limit                 Release (r28 and r29)
================================================ ===================== ======================
Cycles per block, sustained four-stream run      at most 128           122
Request to first response beat                   at most 5 edges       5
Setup, slow corner, every mode                   0 ns                  +0.052 ns
Setup, slow corner, against release 1.0          +0.038 ns at least    +0.052 ns
Hold, every mode and corner                      0 ns                  +0.118 ns
Static drop at 1.25 times peak power             21.6 mV per rail      8.35 mV (VSS)
Current density at 1.25 times peak power         half the LEF limit    91% of that (VSS)
Clock trunks at double width                     every trunk net       278 nets
Clock insertion delay, slow corner               at most 3.0 ns        2.91 ns
Hold cells                                       under 8% of area      1.70%
Clock-pin slew, typical corner                   150 ps                99.8 ps
Memory BIST, final netlist                       12 macros pass        pass
Scan shift, final netlist                        every chain           8 chains pass
DRC and LVS                                      no marker             clean
Spare cells                                      1 to 2% of cell area  1.4%, 80 clusters
Flow against sign-off, worst 20 + 20 paths       within 10 ps          within 3.1 ps
Outline                                          locked goal           unchanged
Cells                                            about 32,000          69,477 synthesized
================================================ ===================== ======================

Every figure but the last is met. The cells row is explained in the README
and the plan. The clock, BIST and scan figures come from the project's own
checks in r28, the drop and current density from the own supply check on
r29's drop analysis at 63.8 mW, both on the same layout, and the flow
comparison from ``make timing-compare`` on r28's database.

The stuck-bit runs
------------------

``make bench-faults`` faults each of the 12 macros in turn and passes for
seeds 1 to 3 (``r20_bist_fail_path.rst``, and CI runs it). Each of its
checks was seen failing: with no fault planted, with the fault in the
wrong macro and with the stage 1 BIST write enable inverted (mutant 22,
also sign-off's fault entry). The netlist's own BIST check failed on
r18's netlist with a stuck read bit, and ``make own-checks-bad`` failed it
again on r28's.

Hand-off
--------

``make handoff`` built the views into ``build/handoff``, now with
``mvm_spares.txt``. ``make readback`` read them back at every corner with
no pin disagreement. Three ports miss their budget by the read-back's
reckoning, by up to 33 ps, because the models' latest clock path lies
after the mean arrival from which the budgets count (``readback.rst``).

What was not run
----------------

The release run did not repeat the extra DRC rules (they ran in r28), nor
the project's own checks (they ran in r28 on the same build). Nothing in
the repository tags the release commit. The chip lead's acceptance of the
hand-off is outside this record.
