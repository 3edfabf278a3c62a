Run r84: release 2.2's layout through make signoff, and sign-off's rtl check
=============================================================================

Run r84 is ``make signoff SIGNOFF_FLAGS=--record`` at commit a751703 on the
build folder of runs r73 and r82. Its last ECO stage takes out the leaf
buffers that the stage's gate moves leave with no load, so it ran the
stages from the ECO's last stage on: the last stage, the fill, the hand-off
views and pictures, then the sign-off with the proofs and own checks beside
it, and the supply check, the fill-aware timing, the view checks and the
density run after it. Synthesis, placement, clock tree, route and ECO rounds
are run r73's.

Sign-off's rtl check on run r82
-------------------------------

On run r82 sign-off's rtl check read 144 of 14,184 registers as having a
next state other than the RTL's, all in the collocated fetch:
``desc_discard[0]`` to ``[3]``, ``held_data`` and the rest of the held beat,
``held_valid``, ``held_discard`` and ``axr_rready``. Its report gives no
counterexample (``abc.cases`` is empty, and every output of the part that it
gave the solver is proved), so the case was taken from the check's own
reading of the RTL: its read scripts, run again on the same RTL, write the
design that it compares.

That reading keeps an unpacked array (``logic desc_discard [4]``, element 0
first) as one 4-bit vector with element 0 in bit 3, and names the vector's
bits by their numbers, so its ``desc_discard[0]`` is the RTL's element 3. In
it ``desc_half[0]`` loads ``job_half`` when ``desc_write`` is 3, where the
netlist's ``desc_half[0]``, like the RTL's, loads when it is 0. The final
netlist names each register by its RTL element, as synthesis writes it.

Case: ``desc_read`` = 0, ``desc_discard[0]`` = 1 and the other three 0, a
beat taken (``r_valid`` = ``r_ready_seen`` = 1), nothing held. The RTL
discards the beat, and so does the netlist: ``held_valid`` stays 0. Paired
with the vector's bit 0, the reading's push reads element 3, which is 0, and
its next ``held_valid`` is 1. The netlist's next states of ``held_valid``
and ``axr_rready`` were evaluated in all 16,384 states of their inputs from
the cells' Liberty functions, and equal the RTL's expressions in every one.

``make check-next-state`` (``scripts/check_next_state.py``) makes this a
check: it compares the next state of every register of the collocated fetch
in a netlist with the RTL, from matching states, with clock gates as load
enables and the arrays paired by element. Each register's inputs are
enumerated at once up to 20 of them, and a wider next state goes to a SAT
solver as a miter. On r84's final netlist and on the placed netlist all 458
registers are equal to the RTL, in 27 s. With ``desc_discard`` alone paired
by the vector's bit numbers it fails at exactly the 144 registers of r82's
list, and on a netlist whose held beat bit 5 loads read data bit 6 at that
bit alone (``make check-next-state-bad``, which must see both fail).

On r84 the rtl check passed (7 of 7 items; 134 of 45,974 compare points of
the builder's multiplier rest on random cycles), with the same RTL and
synthesized netlist, whose final netlists differ only in the last ECO
stage's cells and routes, and noted
that nothing failed under the pending row ``mvm:rtl:registers``. Its reading
reverses ``desc_half`` as well, and it passes ``desc_half`` on both runs, so
it pairs the arrays' registers by some means other than their names, which
found ``desc_discard``'s order on r84 and on r69 and not on r82. The row is
removed, and the own check stays among the own checks and in CI.

The last ECO stage
------------------

The stage ran as in trial r83: it moved 24 gates to new taps, took out the
5 leaf buffers that the moves left idle, gave 38 nets a repeater and 37 hold
endpoints a delay cell, and routed 168 nets again without a router fault.
Its own timing went from setup +0.03 ns and hold -0.01 ns with 34 pins over
the slew limit to setup +0.055 ns and hold +0.038 ns with none. The fill's
third round read +0.0734 ns of fill-aware slow setup.

How make signoff ran
--------------------

``make signoff`` started at a751703, which runs the equivalence proofs and
the own checks that read no sign-off report beside the sign-off, and the
supply check, the fill-aware timing, the view checks and the density run
after it. Two earlier starts were stopped within 15 minutes: the one at
73127d0 ran every step after the sign-off, and the one at c7b8b93 ran the
supply check beside it, before sign-off's drop analysis existed. The
density run's sub-make read commit 6f21e81, which gives it eight cores in
place of four; nothing else that the run read changed after a751703.

Sign-off took about 3 hours 5 minutes, the kit deck's DRC 7,353 s of it,
and the proofs and own checks beside it took 40 minutes.

Results
-------

Sign-off's last line: ``SIGNOFF PASS mvm: 30 passed; not applicable:
frozen, rebuilt, levels, record``.

====================================== ================= ===================
Figure                                 Sign-off          Own check
====================================== ================= ===================
Setup, slow, func and mbist            +0.0667 ns        +0.0842 ns fill-aware
Setup, slow, shift                     +1.1899 ns        +1.0234 ns fill-aware
Setup, typical and fast                +0.9431, +1.3315  +0.9120, +1.3112
Hold, slow, typical, fast              +0.0393, +0.0718, +0.0206, +0.0609,
                                       +0.0505 ns        +0.0331 ns fill-aware
Data slew, capacitance, fanout         28 of 28 items    n/a
DRC markers, LVS, router faults        0, pass, 0        n/a
Power on the workload                  33.91 mW          n/a
IR drop at 1.25 times peak             3.99 mV           VDD 4.34, VSS 4.99 mV
Current density, of half the LEF limit n/a               46% (VDD, Metal1)
Latest register, slow corner           n/a               3.198 ns (limit 3.0)
Hold cells, of cell area               n/a               5.20%, 9,828 cells
Trunk nets ruled                       n/a               911 of 911
Metal1 to Metal5 over the block        n/a               44.37, 39.90, 36.43,
                                                         40.06, 40.28%
Sparsest 800 um window                 n/a               30.48% (Metal5)
Coverage, lines and branches           99.6%, 98.7%      n/a
Mutants, all and control               96.7%, 95%        n/a
Cell area                              1,786,680 um2     n/a
====================================== ================= ===================

Power is 32.63 mW of cells and 1.279 mW of counted macro power, 45.4% of
release 2.1's 74.73 mW counted the same way. The placed netlist and the
final netlist are proved equal to the RTL from reset, and the final netlist
fails the proof when a held beat bit loads the wrong read data bit. Scan
shift (8 chains, 14,188 flops), memory BIST (12 macros), the BIST capture
check and its bad cases, the four-state check, TopMetal2, scan enable
(3.574 ns against 5 ns), spares, spare clocks, density, fill rules and the
next state check pass. The clock check fails on the insertion delay alone,
in each of the three modes, which the pending list carries.

After the sign-off
------------------

The supply check (VDD 4.34 mV, VSS 4.99 mV, current density 46% of half
the LEF limit) and the fill-aware timing pass. Of the view checks, the
hand-off GDS checks, the GDS comparison by layer, the SPEF checks, the flat
timing of the views and the block's slack at each port (both equal to the
block within 1 ps), the model ports and the read-back pass.

The chip checks, with the models in a chip top that puts a register at
every port budget, fail at the slow corner in func and mbist on three
outputs of the mode-decision response, all from its output stage
(``u_xbar.g_response[2].u_response``):

===================== ============ ================== ============
Output                Block's own  Chip, propagated   Chip, ideal
===================== ============ ================== ============
``md_resp_data[163]`` +0.0842 ns   -0.1322 ns         -0.1200 ns
``md_resp_data[160]`` +0.1949 ns   -0.0116 ns         passes
``md_resp_data[1]``   +0.2019 ns   -0.0046 ns         passes
===================== ============ ================== ============

The chip reads every output about 0.21 ns worse than the block, for the
cause that ``scripts/chip_causes.tsv`` gives: sign-off counts an output's
budget from its reference register's late arrival, and the chip derates the
model's clock-to-output, the block's own clock tree included, as one arc.
These three are the slowest output paths; every other output and every
input meets at the chip. ``md_resp_data[163]`` is also sign-off's worst
setup path (+0.0667 ns), and the flow's routed timing reads it 11.3 ps
lower, over the timing comparison's 10 ps. The pending list carries both
(``chip_output_setup``, ``timing_compare``). An ECO of those output paths
needs the layout and its sign-off again; it was not taken in this run.

The density sign-off (``make signoff-density``, the kit deck with its
density rules, on eight cores) started with the view checks and was still
running 50 minutes later, when this record was written; the Liberty check
waits for it. Its last finished run was on release 2.1's layout (run r59),
with TM2.c alone open. The own density check passes on r84's GDS (Metal1 to
Metal5 44.37, 39.90, 36.43, 40.06 and 40.28%, 30.48% in the sparsest
window, Activ 36.15%), and the main sign-off's DRC found no marker.
