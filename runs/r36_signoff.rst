r36: make signoff of release 1.2 from a clean checkout, end to end
==================================================================

Release 1.2's ``make signoff`` had never run end to end with the Makefile
fix of commit 1932de7, which stops the ECO's second make from rebuilding
release 1.1's flow in the ECO's folders. Run r36 ran
``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit dd29fcc,
with ``build/`` empty, from 23:45 to 01:49 (2 h 4 min), beside other work on
the machine. It finished by itself:

.. code-block:: text

   SIGNOFF PASS mvm: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   own checks passed
   SIGNOFF PASS mvm_eco1: 30 passed; not applicable: lock, rebuilt, levels, record
   own checks of the ECO passed
   ECO checks passed
   sign-off and own checks passed on release 1.1 and on the ECO

The lock group is not applicable in a clone that has no locked limits beside
it. The record group wrote 17 figures of each configuration into
``runs/signoff.csv``, and the file came out byte for byte as committed, so
the rebuilt layouts give r34's figures. The design rule check took most of
each sign-off (3,004 s for ``mvm``, 3,220 s for ``mvm_eco1``).

The build of r36 was not used further: release 1.3's views were developed on
r34's build (run r37) and signed off in run r38.
