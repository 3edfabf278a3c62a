Release 1.0
===========

Release 1.0 of ``mvm`` is commit 1083227. Its RTL is that of the freeze
commit 9aef754, and its layout is the one that the committed flow builds,
the layout of r18. The release run (r19) was
``signoff run signoff/mvm.toml --release`` on the build of r18, in the same
clean checkout brought forward to 1083227, which adds only
``runs/signoff.csv`` to the commit that r18 built. It ended::

   SIGNOFF PASS mvm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

A release run applies the release bars, under which nothing may be open,
and leaves out the kit's extra DRC rules on a block of over 10,000 cells.
The extra rules ran in r18 and found nothing. The record check compared the
run's figures with ``signoff.csv`` from r18 and passed (19 of 19). The
run took 26 minutes, and its lines are in ``r19_release_report.txt``.

Figures against the targets
---------------------------

================================================ ===================== ======================
Target                                           Limit                 Release (r18 and r19)
================================================ ===================== ======================
Cycles per block, sustained four-stream run      at most 128           122
Request to first response beat                   at most 5 edges       5
Setup, slow corner, every mode                   0 ns                  +0.038 ns
Hold, every mode and corner                      0 ns                  +0.082 ns
Static drop at 1.25 times peak power             21.6 mV per rail      8.05 mV (VDD)
Current density at 1.25 times peak power         half the LEF limit    84% of that (VSS)
Clock trunks at double width                     every trunk net       259 nets
Clock insertion delay, slow corner               at most 3.0 ns        2.77 ns
Hold cells                                       under 8% of area      2.17%
Clock-pin slew, typical corner                   150 ps                90.2 ps
Memory BIST, final netlist                       12 macros pass        pass
Scan shift, final netlist                        every chain           8 chains pass
DRC and LVS                                      no marker             clean
Cells                                            about 32,000          69,477 synthesized
================================================ ===================== ======================

Every figure but the last is met. The cells row is explained in the README
and the plan. The drop, current density, clock, BIST and scan figures come
from the project's own checks in r18, on the same layout.

Hand-off
--------

``make handoff`` built the views into ``build/handoff`` (``doc/integration.rst``,
Hand-off views), and ``make readback`` read them back at every corner with
no pin disagreement and every port within its budget (``readback.rst``).
The release notes in ``doc/release_notes.rst`` list what 1.0 contains and
its known limits.

What was not run
----------------

The release run did not repeat the extra DRC rules (they ran in r18), nor
the project's own checks (they ran in r18 on the same build). Nothing in
the repository tags the release commit. The chip lead's acceptance of the
hand-off is outside this record.
