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
on the final netlist of release 1.0, with the simulator command of the
tools include:

.. code-block:: text

   NETLIST_SIM="poppy sim -f {files} --top {top} -nospecify" python3 scripts/sim_mbist.py \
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
two blocks. Neither case has been simulated, and neither test is written.

The stuck-bit run in make and sign-off
-------------------------------------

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

Neither got a sign-off check in this round. For mutant 17 the outcome is
defined (status bits are sticky and clear when read), but the test, a B
error released just after a STATUS read that showed the first one, is not
written. For mutant 92 we let the write agent change its payload in every
cycle with valid low, which the handshake rule allows. Built with the kit's
cell and macro models as ``make bench-faults`` builds, and run with seed 1:

=========================== ================================ ===================================
Build                       Runs failed                      Runs passed
=========================== ================================ ===================================
RTL                         9 (workload, lists, axi, ...)    latency, mbist, tap
RTL with mutant 92          11                               tap
=========================== ================================ ===================================

The RTL failures were lists that took the idle payload of the write-back
port as the left neighbour. A build of the same bench with sign-off's own
cell models passed the workload, latency and lists runs. A latch model of
the clock gate of our own passed them in one build and failed 7 runs in
another, after only its comments and its timescale line had changed.
The outcome depends on how the gated port registers are simulated, so the
idle payload was not kept and mutant 92 stays a survivor.
The mutants were put into copies of the RTL in the build folder by hand.

What was not run
----------------

``mbist_faults`` did not run on a netlist. The stuck-bit file finds its
macro by the end of the instance path, which the flattened netlist names
keep, but no netlist build of the bench with it was made. Coverage was not
rerun with the extra bench, and the figures of a release still leave it
out.
