BIST status runs of release 1.2
===============================

Release 1.2 changes only the ring side of the memory BIST, so that done shows
from the same ring edge that loads BIST_FAIL. Release 1.1 showed done one edge
earlier, and a capture in that edge read ``010`` for a failing macro. The two
runs below poll the status in every ring cycle around done and around each
reset, and a rule on the macro pins is checked in every stuck-bit run. All of
it comes as patches to the bench (``eco/tb_bist_status_runs.patch`` and
``eco/tb_bist_enable_rule.patch``), which ``make eco-src`` applies to the copy
under the build folder, and it runs in the stuck-bit bench only.

We count ring edges from the start edge. For a start through the test access
port this is the edge that leaves Update-DR. A capture or a BIST_CTRL read
taken at edge ``E`` shows the status after edge ``E - 1``. Done is set at the
388th edge (Run time, in the Memory BIST section of the interface
specification), so it must first show at the 389th.

Capture run
-----------

``+test=mbist_capture`` makes 31 BIST runs: each of the 12 macros with a stuck
bit at 0 and at 1 (at a random word and bit), and 7 clean runs. Each run is
started through the test access port. The BIST register is then scanned from
Select-DR back to Select-DR through Update-DR, which takes 7 ring cycles, so
one run captures every 7th edge. The run waits 0 to 6 cycles in
Run-Test/Idle before its first capture, which moves the captures by one edge
from run to run. At the same time BIST_CTRL is read through the ring, back to
back, once every 2 ring cycles, after 0 or 1 idle words.

======================================== =====================================================
Check                                    Fails on
======================================== =====================================================
every capture and read with done         busy 1, or fail any other than 1 (stuck bit) or 0 (clean)
every capture and read before done       ``000``, or anything but ``001``
after done                               done going back to 0
the capture in the start's own scan      anything but the previous run's result
BIST_FAIL after the run                  anything but the stuck macro's bit
coverage, edges 385 to 393               an edge that no faulted run or no clean run captured, or read
run time                                 done first shown anywhere but at edge 389, in the captures or the reads
======================================== =====================================================

Taken together the runs pin done to one edge. On the patched RTL the
captures and the reads both show done first at edge 389. A capture can't
see the edge at which the start is taken, since the first capture after the
update comes two edges later. The test access port may take the start one
edge later than we assume, and the check would then fail on a correct
block.

Reset run
---------

``+test=mbist_resets`` plants a stuck bit in a random macro and goes through
the cases of Resets and BIST (Memory BIST section) twice, each with a new
macro. A reset during a run falls 20 to 348 ring cycles after the start's
packet has come back, and one after done falls 1 to 20 cycles after the bench
has read the result. Every
reset lasts the minimum, 151 ns. It falls 0.25 ns after a ring edge and ends
after the third edge.

The bench reads BIST_CTRL and captures the status at the first edge allowed
after the reset. After a core reset alone both are taken at the fourth edge.
After a ring reset the packet enters the node at the 5th edge after the rise
(two synchronizer stages and two cycles without access), so the read's data
word is taken at the 7th. The test access port first needs the BIST
instruction, which puts the capture at the 15th edge. BIST_FAIL is read next.

======================= =========== ======= ============ =======================================
Reset                   BIST_CTRL   Capture BIST_FAIL    Then
======================= =========== ======= ============ =======================================
core, during a run      ``0000``    ``000`` 0            new start
ring, during a run      ``0001``    ``001`` 0            the run ends with its bits, new start
both, during a run      ``0000``    ``000`` 0            new start
core, after done        ``0000``    ``100`` the run's    new start
ring, after done        ``0002``    ``110`` the run's    new start
======================= =========== ======= ============ =======================================

Each new start must end with the stuck macro's bit and the capture ``110``.

Access rule on the macro pins
-----------------------------

No macro may be accessed in the cycle before or after its ``A_BIST_EN``
changes. The stuck-bit module, which is bound into every macro model, now
checks this at the pins. An access is a rising edge of the clock that
``A_BIST_EN`` selects, with that port's memory enable and a write or read
enable. Core cycles are numbered by the bench at the falling edge of the
core clock. The last edge that sees the old ``A_BIST_EN`` and the first that
sees the new one must carry no access. A change in a core reset is left out,
because the controller drops ``A_BIST_EN`` at once there.

Results
-------

The runs were made with seeds 1 to 3 on the patched copy, and with seed 1 on
release 1.1's RTL and on two hand-planted mutants of the patched RTL. The
mutants were planted in a scratch copy only. Mutant 7 loads the fail bits on
``done_ring && done_seen`` instead of ``done_ring && !done_seen``. Mutant 99
drops the load of ``wait_count`` in the RUN phase, so the BIST ends two core
cycles earlier and ``A_BIST_EN`` falls with the last read.

============= ======================= ================================ ==================================
RTL           mbist_faults            mbist_capture                    mbist_resets
============= ======================= ================================ ==================================
patched       pass, 1.43 s            pass, 1.72 to 1.76 s             pass, 0.99 to 1.03 s
release 1.1   pass                    6 failures                       pass
mutant 7      pass                    4 failures                       4 failures
mutant 99     100 failures            124 failures                     64 failures
============= ======================= ================================ ==================================

Times are wall time for one run. The whole ``make eco-bench-faults``,
with its build, took 13.5 s.

On release 1.1's RTL the four faulted runs that capture at edge 388 fail, and
so does the run time. Done shows one edge early, as the frozen block shows it
from edge ``k``:

.. code-block:: text

   bank 0 word 12 bit 10 stuck at 0: BIST capture 010 at ring edge 388 after the start: done with fail any 0, expected 1
   BIST run time: done first captured between ring edges 388 and 388 after the start, expected 389
   BIST run time: done first read between ring edges 388 and 388 after the start, expected 389

Mutant 7 shows done with fail any 0 one edge later, at edge 389, in the runs
that capture there. After a core reset at done it loses BIST_FAIL, because
it goes on loading the wrappers' bits, which the reset has cleared:

.. code-block:: text

   bank 0 word 22 bit 51 stuck at 1: BIST capture 010 at ring edge 389 after the start: done with fail any 0, expected 1
   core reset after done, stage 1 word 138 bit 5 stuck at 1: BIST capture 000 at the first capture after the reset, expected 100
   core reset after done, stage 1 word 138 bit 5 stuck at 1: BIST_FAIL 0000 after the reset, expected 0800

Mutant 99 breaks the access rule at the end of every BIST in the four
256-word macros. The 64-word macros are idle there. Its run time is not told
apart. The core's done comes 19,276 to 19,284 ns after the start edge instead
of 19,291 to 19,299 ns, and both lie between the 385th and the 386th ring
edge, so done still shows at edge 389:

.. code-block:: text

   collocated L0 accessed in core cycle 2828, the cycle before A_BIST_EN went to 0

The 12 runs of the sign-off bench also pass on the patched copy with these
patches (``signoff run signoff/mvm_eco1.toml --only design,bench``: design 14
of 14, bench 16 of 16, 399 s). The stuck-bit runs must fail with an inverted
BIST write enable in stage 1 (``tests/faults/bist_write_inverted.patch``). In a
scratch copy ``make eco-bench-faults`` then failed in all three runs, and
mbist_faults printed ``BIST_FAIL 0000, expected 0800``. The sign-off
``faults`` check itself was not run.

Checks seen failing
~~~~~~~~~~~~~~~~~~~

Besides the two mutants, three more scratch copies showed the other checks
failing once. They are not kept. Busy widened to ``starting | busy_ring |
done_ring`` gives done with busy 1 in the captures and reads, and a wrong
BIST_CTRL after each ring reset. Busy without the ``done_ring`` term gives
``000`` at edge 388. A bench that polls in phase 0 only and waits one more
cycle before its ring packet after a ring reset fails the coverage check and
its own timing check of the read.

These checks were never seen failing: a status before done that is neither
``000`` nor ``001``, done going back to 0, set bits above bit 1 of BIST_CTRL,
and an access in the cycle after ``A_BIST_EN`` changes.

What stays unchecked
--------------------

* A start written while the core is in reset, and a start whose request is
  still up when a core reset comes, are not made.
* Both resets are applied only during a run, never after done.
* The resets fall at random times in the run, but only twice per case and
  always 0.25 ns after a ring edge. They don't start from a random state, and
  they don't reach every cycle of the handshake between the clocks.
* After a ring reset, busy reads 1 from the 4th edge and done from the 5th.
  The first read that the node accepts comes later, so these edges are not
  seen.
* The ``000`` that a tester can capture in silicon, when busy's synchronizer
  resolves one cycle before done's, does not occur in simulation.
* The core cycle count of the run (2,564 cycles from the acknowledge) lies
  behind the synchronizers and is checked only to the ring edge.

Commands
--------

.. code-block:: sh

   make -f Makefile -f eco/bench.mk eco-bench-faults BUILD=DIR
   make -f Makefile -f eco/bench.mk eco-bench-frozen BUILD=DIR

``eco-bench-faults`` builds the stuck-bit bench on the patched copy and runs
mbist_faults, mbist_capture and mbist_resets at each seed of
``FAULT_SEEDS``. Every run must end in ``BENCH PASS``. ``eco-bench-frozen``
builds the same bench on release 1.1's RTL and runs mbist_capture. It passes
only if that run fails on a capture that shows done with fail any 0, and it
prints the failing lines.
