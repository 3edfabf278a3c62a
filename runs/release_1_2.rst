Release 1.2
===========

Release 1.2 of ``mvm`` is commit d7e6e5a, the metal-only ECO of release 1.1
that ``r33_metal_eco.rst`` describes. Its RTL is 1.1's with
``eco/rtl_bist_status.patch``, and its layout is 1.1's finished database
with the ECO stage run on it.

r34: make signoff from a clean checkout
---------------------------------------

r34 ran ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit
46d4bf0 with an empty build folder. It synthesized the frozen RTL, rebuilt
release 1.1's database, wrote 1.1's views, applied the ECO, wrote 1.2's
views and synthesized the patched RTL. It then ran sign-off on
``signoff/mvm.toml`` and ``signoff/mvm_eco1.toml`` and the project's own
checks of both releases. It ended:

.. code-block:: text

   SIGNOFF PASS mvm: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   own checks passed
   SIGNOFF PASS mvm_eco1: 30 passed; not applicable: lock, rebuilt, levels, record

Lock was not applicable because the clone has no locked folder beside it;
``signoff lock`` in the project passed. Record wrote ``signoff.csv``, whose
rows for ``mvm`` came out as r28 and r30 had written them, and added the
rows of ``mvm_eco1``. The flow and both sets of views took 12 minutes, and
each sign-off about 50 minutes, most of it in the kit's extra DRC rules.
``r34_signoff_report.txt`` has the verdict lines of both.

The target did not finish by itself. The own checks of 1.2 ran in a second
make on the ECO's folders, whose own-checks target calls make once more for
each check, and make does not pass ``-o`` down a level. Those calls found
the ECO's database older than 1.1's flow and began to rebuild 1.1's
floorplan and placement in the ECO's flow folder. We stopped the run during
that clock tree step, before any of the ECO's layout files were written, and
changed ``eco/eco.mk`` so that the second make calls each own check itself
(1932de7). In the same clone, brought forward to that commit, we deleted
the files of the stopped rebuild, and ``make eco-checks`` then ran every own
check of 1.2 and passed in 8.5 minutes:

.. code-block:: text

   own checks of the ECO passed
   memory BIST capture PASS: 413 captures over 7 runs, done only with fail any 1 and busy 0, BIST_FAIL 0000000000001000 (bank 3)
   release 1.1's netlist fails the capture check on done with fail any 0, as it must:
   the capture check failed on both bad cases, as it must
   layer comparison: 4 layers changed, metal and via only
   layer comparison failed the moved cell, as it must
   layer comparison passed the added Metal2 and Via1 and named only them, as it must
   the ECO differs from release 1.1 at exactly the 17 registers intended
   the capture run failed release 1.1's RTL on done with fail any 0, as it must
   ECO checks passed

The ECO's DEF, GDS and netlist and the synthesis of the patched RTL kept
their checksums through this, the synthesis being run again because
``eco/eco.mk`` had changed. The rebuilt hand-off views and spare list are
those of r33's build, but for the dates in the SPEF and GDS headers. ``r34_layers.txt`` is the layer comparison,
``r34_spare_cells.txt`` the spare list of 1.2's hand-off views, with
``spare_08_inv_1`` and ``spare_08_a21oi_1`` used, and ``r34_eco_area.png``
the picture of the ECO's area.

Release 1.1's database came out the same as r28's: ``final.def`` and
``final.v`` are byte for byte r28's, and the layer comparison of the two
GDS files finds no change (they differ only in the dates of their headers).
The ECO stage printed the same lines as in r33 and changed the same seven
nets.

r35: the release run
--------------------

r35 ran ``signoff run signoff/mvm_eco1.toml --release`` on r34's build, in
the same clone brought forward to d7e6e5a, which adds to r34's commit the
record, the Makefile fixes above and documents, and no RTL, flow or
constraint change. It ended::

   SIGNOFF PASS mvm_eco1: 31 passed; not applicable: lock, rebuilt, levels

The record check compared the run's figures with the rows that r34 had
written and passed (19 of 19), and the faults check saw the stuck-bit runs
fail on the inverted BIST write enable. A release run leaves out the kit's
extra DRC rules on a block of over 10,000 cells; they ran in r34 and found
nothing. At a release only the design's own bench counts, so mutants 7, 22
and 99, which the stuck-bit runs catch, survive there beside 98 (28 of 30,
18 of 20 in control, above the bars of 85% and 70%). The run took 28
minutes, and its verdict lines are in ``r35_release_report.txt``.

Figures against r28
-------------------

================================================ ===================== ============== ==============
Figure                                           Limit                 1.1 (r28)      1.2 (r34)
================================================ ===================== ============== ==============
Setup, slow corner, func and mbist               0 ns                  +0.052 ns      +0.052 ns
Setup, typical and fast corners                  0 ns                  +0.933, +1.404 +0.933, +1.404
Hold, every mode and corner                      0 ns                  +0.118 ns      +0.118 ns
Power of the workload, typical corner            none                  63.85 mW       63.85 mW
Sign-off's static drop, VDD and VSS              17.28 mV at peak      5.82, 6.68 mV  5.82, 6.68 mV
Clock-pin slew, typical corner                   150 ps                99.8 ps        99.8 ps
Port skew, core clock, slow corner               0.5 ns                0.173 ns       0.173 ns
DRC and LVS                                      no marker             clean          clean
Cells added, removed, moved, resized             none (1.2's goal)     n/a            0
Nets routed again                                at most 20            n/a            7
Cell area                                        none                  1,616,554 um2  1,616,554 um2
Wire length                                      none                  8,127,400 um   8,128,800 um
Coverage, lines and branches, own bench alone    90%                   99.6, 99.5%    99.6, 99.5%
Mutants, all and control, own bench alone        85% and 70%           28/30, 18/20   28/30, 18/20
Mutants with the stuck-bit benches               none                  29/30, 18/20   30/30, 19/20
================================================ ===================== ============== ==============

The 1.1 column is r28's, and r34's run of 1.1 gave the same figures. The
mutant draw is the same for both configurations, and the stuck-bit benches
of 1.2 catch mutants 7, 22 and 99, which the design's own bench does not.
Mutant 98 survives both. The own checks' figures of 1.2 (drop at 1.25 times
peak power, current density, insertion delay, hold cells, trunks) are in
the README's table.

What was not run
----------------

The read-back of 1.2's views ran on r33's build, not on r34's, whose ECO
stage gave the same result. The timing comparison of the flow with
sign-off was not run again, since the ECO changed no cell and the router's
timing of the ECO's database read the same worst setup and hold as 1.1's.
Nothing in the repository tags the release commit. The chip lead's
acceptance of the hand-off is outside this record.
