r20: memory BIST fail path
==========================

Until this run the memory BIST was only ever seen on good macros. The bench
never saw a BIST_FAIL bit set, and three mutants in the BIST fail logic
survived (7, 22 and 99 of the release draw). We added the testbench run
``+test=mbist_faults``, which plants a stuck bit in the array of each of the
12 macros in turn, and ran the netlist's own BIST check on its bad case.
All of it ran on the RTL of release 1.0 (commit 9aef754), which is
unchanged.

Stuck bits in the testbench
---------------------------

The run faults one macro at a time, at word 0, the last word or a word
between, in a random bit, with stuck-at-0 and stuck-at-1 alternating (bank
0 is stuck at 0 with seeds 1 and 3, at 1 with seed 2). Each BIST must end with
done, BIST_FAIL equal to that macro's bit alone, and a test access port
capture of ``110``. After the bit is released and the core reset, a second
BIST must give BIST_FAIL 0 and a capture of ``010``. Sign-off does not let
its bench reach inside the design, and a ``bind`` into the macro models
failed its design check (``bench/inside: 2 places where the bench reaches
inside the design``). The run is therefore built from ``tb/mvm_tb_faults.f``
outside sign-off, and the sign-off runs are the twelve of before, which is
also the most that sign-off allows.

========================================= ============================================= ==========================
Build and plusargs                        Result                                        Failed checks
========================================= ============================================= ==========================
RTL, seeds 1, 2, 3                        BENCH PASS, 566 us simulated, 0.95 s each     none
RTL, fault not planted                    BENCH FAIL                                    24 (BIST_FAIL 0000 and capture 010 for every macro)
RTL, fault in the next macro              BENCH FAIL                                    12 (for example ``BIST_FAIL 0002, expected 0001``)
RTL with mutant 22, seeds 1, 2            BENCH FAIL                                    2 (``stage 1 ... BIST_FAIL 0000, expected 0800``)
RTL with mutant 7, seeds 1, 2, 3          BENCH PASS                                    none
RTL with mutant 99, seeds 1, 2, 3         BENCH PASS                                    none
========================================= ============================================= ==========================

The failing rows ran on an earlier copy of the bench in which the same
stuck-bit sequence was part of the ``mbist`` run (639 us simulated). The
mutants were put into copies of the RTL in the build folder by hand. We
changed ``!done_seen`` to ``done_seen`` in the fail load of
``mvm_bist_ring.sv`` (7), inverted ``bist_write`` at ``A_BIST_WEN`` of the
stage 1 wrapper alone (22) and removed the load of ``wait_count`` in the RUN
phase of ``mvm_bist.sv`` (99). The runs without the fault and with the wrong
macro were a copy of the bench with the planted macro changed. The kit's
model writes the input word through to its output when a write has its read
enable, so with mutant 22 every March read of stage 1 returns the expected
word, and only a stuck bit in that macro shows it.

Mutant 7 loads the wrappers' fail bits on every ring cycle while done is
high, instead of once when done rises. The ports show this in two places.
After a core reset, BIST_FAIL read ``0001`` on the RTL and ``0000`` with the
mutant, but the specification does not say whether a core reset clears
BIST_FAIL, so the bench does not check it. In the ring cycle after done
rises the mutant has not yet taken the fail bits, but the RTL has the same
gap one cycle earlier. A copy of the bench that polled the BIST capture
through the test access port every 8 ring cycles saw a first capture of
``010`` on a faulted macro in 7 of 72 BISTs on the RTL (seeds 1 to 6) and in
6 of 36 with mutant 7 (seeds 1 to 3). The bench can't tell these apart, and
the RTL's own gap means a tester must not take fail any from the first
capture that shows done. Mutant 99 shortens the wait after the last March
element, so the BIST ends two core cycles earlier and ``A_BIST_EN`` falls
together with the last read. The specification gives no duration for the
BIST, and the timing rule at ``A_BIST_EN`` lies behind the ports.

Memory BIST of the final netlist on a bad macro
-----------------------------------------------

We ran the netlist BIST check with the bad case of ``make own-checks-bad``
on the final netlist of release 1.0, with ``NETLIST_SIM`` set to the
simulator command of the tools include (``tools/tools.mk``):

.. code-block:: text

   NETLIST_SIM="$NETLIST_SIM" python3 scripts/sim_mbist.py \
       /var/cache/mvm-final/clone/build/backend/final.v /var/cache/mvm-build/bist/mbist_bad \
       tests/cases/mbist_stuck_bit/faults.txt

The case holds bit 5 of the read data of bank 3 at 0. The check failed, as it
must, with exit code 1 after 4.9 s:

.. code-block:: text

   BIST CTRL 0000000000000010 after 26 polls
   BIST FAIL 0000000000001000
   memory BIST FAIL: BIST_FAIL 0000000000001000: bank 3 failed

Mutants and coverage
--------------------

=============================== ====================== ====================== ================
Run                             Mutants, all           Mutants, control       Survivors
=============================== ====================== ====================== ================
release 1.0 sign-off (r19)      27 of 30 caught (90%)  17 of 20 caught (85%)  7, 17, 22, 92, 98, 99
r20 sign-off, mutants group     27 of 30 caught (90%)  17 of 20 caught (85%)  7, 17, 22, 92, 98, 99
=============================== ====================== ====================== ================

The r20 figures come from ``signoff run signoff/mvm.toml --only mutants -j 4``
on this bench (566 s). They equal the release's, because the new run is not
among the sign-off runs, and the sign-off ``mbist`` run only gained the
capture check. ``--only bench,coverage`` passed all 12 runs, with 99.602% of
lines and 99.465% of branches covered, as before. The fail branch of the
wrappers (``mvm_sram_col.sv`` line 74) stays uncovered in sign-off.

Of the other survivors, 98 lets W beats of the third and fourth burst of a
row leave before their AW, which AXI4 allows and the specification does not
order. Mutant 17 loses an ``axw_error`` event that arrives while the one
before is still crossing to the ring, and 92 lets a beat that follows the
row-3 beat within a few cycles replace the row-3 entry of the left-column
flops. By our reading of the RTL both can be seen at the ports, by a B
response timed just after a STATUS read and by back-to-back write-back of
two blocks. Neither case had been simulated at that point, and both are
tested below (Mutants 17 and 92).

The stuck-bit run in make and sign-off
--------------------------------------

``make bench-faults`` now builds the stuck-bit bench and runs
``+test=mbist_faults`` for seeds 1 to 3 at the core period, and CI runs it
as its last step. From an empty build folder it took 3.9 s in all:

.. code-block:: text

   $ make bench-faults BUILD=/var/cache/mvm-build/tb2
   mbist_faults seed 1: BENCH PASS
   mbist_faults seed 2: BENCH PASS
   mbist_faults seed 3: BENCH PASS

Sign-off sees the run fail through a fault entry, which plants mutant 22's
change (``tests/faults/bist_write_inverted.patch``) in a copy of the project
and runs ``make bench-faults`` there. ``signoff run signoff/mvm.toml --only
faults -j 4`` passed in 18 s:

.. code-block:: text

   PASS  faults       1 of 1 items passed, 18 s
   bist_write_inverted: the command exited with 2 and printed 'BIST_FAIL 0000, expected 0800'

The stuck-bit bench is also an extra sign-off bench (top ``mvm_tb``, the
bench files with ``tb/mvm_tb_stuck_bit.sv``, plusargs
``+test=mbist_faults``), which counts for coverage and mutants but not at a
release. ``signoff run signoff/mvm.toml --only design,bench,mutants -j 4``
accepted it in the design check (14 of 14, ``bench/inside`` at 0 places),
since that check and the bench group read only the bench of
``design.json``. The bench group passed its 12 runs (746 s, beside the
mutant build), and the mutants group (1089 s) caught mutant 22 in
``mvm_tb.test=mbist_faults``:

=============================== ====================== ====================== ================
Run                             Mutants, all           Mutants, control       Survivors
=============================== ====================== ====================== ================
r20 before, mutants group       27 of 30 caught (90%)  17 of 20 caught (85%)  7, 17, 22, 92, 98, 99
with the extra bench            28 of 30 caught (93%)  17 of 20 caught (85%)  7, 17, 92, 98, 99
=============================== ====================== ====================== ================

Mutants 17 and 92
-----------------

Mutant 17 now fails the axi run. The bench had let a STATUS read clear every
cause it had noted before the read came back, so an ``axw_error`` taken
while a read was in flight was never due. It now clears only the causes
before the ring edge at which the node's output register took the value,
and the axi run releases held B responses as pairs of errors while STATUS
is read back to back. The second error of a pair follows the first by 40 to
240 ns, in steps of 40 ns. We built the bench as sign-off does (its
simulator command and its Liberty-written cell models) on the RTL and on a
copy with mutant 17 put in by hand (``raise`` without ``waiting`` in a copy
of ``mvm_control_event`` used by ``u_axw_error`` alone):

=========================== ================================ ===================================
Build                       axi run, seeds                   Result
=========================== ================================ ===================================
RTL                         1 to 5                           BENCH PASS, 1.9 s each (1.4 s before)
RTL with mutant 17          1 to 3                           BENCH FAIL, 2 failures each
=========================== ================================ ===================================

.. code-block:: text

   BENCH FAIL cycle 137268: B error after a STATUS read: STATUS 00f0, sticky bit 2 still clear 673 ns after its cause
   BENCH FAIL cycle 137515: B error after a STATUS read: STATUS 00f0, sticky bit 2 still clear 681 ns after its cause

Only the pairs at 200 and 240 ns meet the open handshake of the first
error, and the seeds give the same cycles, because the axi run's timing does
not depend on them. A first build failed on the RTL as well (``sticky bit 2
set with no cause``). A trace showed that the simulator had dropped a
``push_front`` to one queue of an array of queues, so the bench now keeps
all causes in one queue of records.

For mutant 92 the write-back agent now changes every payload pin in every
cycle that valid is low. The earlier trial had seen the RTL fail 9 of 12
runs in the build of ``make bench-faults``. We built the bench with this
idle payload and a monitor on the gated port registers of the write-back
port, which compares each load with the pins before the clock edge, and ran
the 12 runs with seed 1:

=============================================== ============= ====================================
Build (RTL unless named)                        Runs passed   Gated loads that took the later pins
=============================================== ============= ====================================
sign-off's command, sign-off's cell models      12 of 12      0 (65,942 loads in the workload run)
sign-off's command, the kit's cell models       12 of 12      0
``make bench-faults`` command, the kit's models 12 of 12      0
sign-off's command, mutant 92                   1 of 12 (tap) not built with the monitor
=============================================== ============= ====================================

The RTL loads its port registers whenever ``md_wb_ready`` is high and uses
them only in the cycle a beat is taken, so the pins have no effect while
valid is low. The earlier failure did not come back in any build, and no
race between the gated clock and the data was seen. We could not find its
cause. The builds of that trial that were still in the build folder passed
the workload and lists runs when we ran them again.

Sign-off with both tests
------------------------

``signoff run signoff/mvm.toml --only design,bench,coverage,mutants -j 4``
on this bench passed every group. The bench group took 1436 s on a loaded
machine, and its 12 runs took 9.0 s of simulation in all.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1761 s
   all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
   control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

=============================== ====================== ====================== ================
Run                             Mutants, all           Mutants, control       Survivors
=============================== ====================== ====================== ================
with the extra bench, before    28 of 30 caught (93%)  17 of 20 caught (85%)  7, 17, 92, 98, 99
B error pairs and idle payload  29 of 30 caught (97%)  18 of 20 caught (90%)  7, 98, 99
=============================== ====================== ====================== ================

Mutant 17 was caught by ``test=axi`` and 92 by ``test=latency``. By the
design's own bench alone, without the stuck-bit run, the figures are 93.3%
and 90.0%. Coverage with the extra bench was 99.801% of lines (2007 of 2011)
and 99.679% of branches (932 of 935), and 99.6% and 99.5% by the design's
own bench alone.

What was not run
----------------

``mbist_faults`` did not run on a netlist. The stuck-bit file finds its
macro by the end of the instance path, which the flattened netlist names
keep, but no netlist build of the bench with it was made. The figures of a
release still leave the extra bench out. On the committed bench, sign-off's
build passed the 12 runs with seeds 1 and 2 (the axi run with seeds 1 to 5),
``make bench-faults`` passed ``mbist_faults`` with seeds 1 to 3, and the
same build passed the 12 runs with seed 1. The new axi case and the idle
payload ran on the RTL only, and the fault entry was not rerun.
