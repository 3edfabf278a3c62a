r38 and r39: release 1.3, make signoff and the release run
==========================================================

r38: make signoff from a clean checkout
---------------------------------------

Run r38 ran ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit 6acc558 from 01:45. It rebuilt release 1.1's layout and then the ECO
of release 1.2, byte for byte as before, and wrote release 1.3's views of
both. That commit ran the two sign-offs side by side:

.. code-block:: text

   SIGNOFF PASS mvm: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   own checks passed

``mvm_eco1``'s sign-off stopped after its equivalence group (513 s): the
kernel's out-of-memory killer ended its main process (8.6 GB resident) while
the other sign-off was in its bench and timing groups. The make went on to
the own checks of the ECO, which then lacked that sign-off's supply
analysis, and was stopped there. **r38 did not finish by itself.** Commit
fd839a3 runs the two sign-offs one after the other again, as run r36 did
end to end in 2 h 4 min; a clean ``make signoff`` of that commit was not run,
since it would have ended after this release had to be made.

The rest of release 1.3 was checked on r38's build, with the checkout moved
to fd839a3, whose changes to 6acc558 are that Makefile rule, the run records
and documents, ``scripts/chip_table.py`` and one small table of a CI case;
no build step reads any of them.

r39: the release run
--------------------

``signoff run signoff/mvm_eco1.toml --release`` on r38's build:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 274 s
   PASS  slack        60 of 60 items passed, 569 s
   PASS  lvs          11 of 11 items passed, 780 s
   PASS  drc          3 of 3 items passed, 878 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mvm_eco1: 31 passed; not applicable: lock, rebuilt, levels

It ran from 03:18 to 03:44 and signs off release 1.2's layout with release
1.3's hand-off GDS (prefixed via cells, the kit's own SRAM top cells), DRC
and LVS included. Its record group compared its 19 figures with
``runs/signoff.csv``, which r36 had written again unchanged, and all agree:
setup +0.052 ns, hold +0.118 ns, 63.85 mW, the frozen goals at 0 cells
added, removed, moved or resized. Its verdict lines are in
``runs/r39_release_report.txt``, and release 1.1's of r38 in
``runs/r38_signoff_report.txt``.

Own checks and view checks
--------------------------

The ECO's own checks and the view checks (``make eco-checks``) ran on r38's
build in two parts: the checks that need no sign-off report while r39 ran,
and the rest after it. Every one passed:

============================================================= ========================================
Checks                                                        Result
============================================================= ========================================
capture checks, layer comparison (4 masks: Metal2, Metal3,    pass, each bad case failing as it must
Via1, Via2), equivalence both ways, ECO picture, stuck-bit
benches of 1.2 and on the frozen RTL
netlist simulations (scan shift, BIST, four-state), clock,    pass
TopMetal2, supply (on r39's drop analysis)
``check-gds``                                                 names, kit, pins, obstructions pass
``gds-xor`` against the back-end GDS                          no layer changed
``check-spef``, ``check-spef-timer``                          every capacitance scaled exactly
``chip-check`` (hand-off parasitics)                          every mode, corner and clocking passes
``chip-check-signoff`` (sign-off's parasitics)                every mode, corner and clocking passes
``chip-check-writer``                                         fails at the three ports, as it must
``flat-sta``, ``flat-sta-platform``                           pass with stated causes, figures as r37's
``port-timing``                                               all 9 worst figures equal sign-off's; 2,004 outputs within 1 ps
``model-ports``, ``readback``                                 pass
``timing-compare``                                            within 3.1 ps of sign-off (r37's figures)
============================================================= ========================================

The views equal those of run r37 on the same layout: the reference
register and its arrival at every corner, 1,236 to 1,256 timing groups
corrected a model, and the chip-level figures:

.. code-block:: text

   func slow, propagated: worst input setup 0.0660 ns at md_resp_ready (block 0.0764)
   func slow, propagated: worst input hold  0.3911 ns at fs_resp_ready (block 0.4014)
   func fast, propagated: worst input hold  0.1223 ns at axr_rdata[2]  (block 0.1268)
   func fast, propagated: worst output hold 0.1440 ns at axw_wdata[31] (block 0.1890)

The writer's own models, which the model step starts from, differ from
release 1.2's hand-off models by at most 0.28 ps where both use the same
table grid; 62 (slow) and 48 (fast) of 10,550 tables took another grid, with
up to 2.7 ps between them when interpolated. Path timing through them is the
same to 1e-6 ns, and the typical model is byte for byte 1.2's.
