r51: make signoff of release 2.0's changed response ports
=========================================================

Run r51 ran ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit f4dee3c, beside the shared lock, with ``build/`` empty, from 10:40 to
12:28 (1 h 48 min), and finished by itself. It was the first whole run of the
RTL with two output registers in each response port (commit b192364), on
the committed flow of run r50, with the bench's BIST access rule and the
flat timing causes that follow each run's reference spread::

   SIGNOFF PASS mvm: 30 passed; not applicable: frozen, rebuilt, levels, record
   own checks failed: check-clock
   view checks failed: flat-sta chip-check chip-check-signoff
   liberty check PASS: 19 stages read revision 0.1.4 from /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
   failed: own-checks view-checks

The flow repeated run r50's layout: the ECO ended at setup +0.06 ns and hold
+0.13 ns, as there.

Sign-off
--------

Every group passed, with DRC (2,890 s) and LVS clean. Mutants: 30 of 30 in
the draw over all modules (one by a hang) and 20 of 20 in control, where 3
more were equivalent. Mutant 99 of run r48 (the BIST wait after the last
element cut short) is in the control draw again and is now caught, by the
tap run, through the macro models' BIST access rule. The four fault entries
failed their runs. Coverage 99.70% of lines and 99.57% of branches.

=================== ============ ============
Mode, corner        Setup ns     Hold ns
=================== ============ ============
func, slow          +0.0562      +0.3692
func, typical       +0.8187      +0.2240
func, fast          +1.2141      +0.1321
shift, slow         +1.0110      +0.3692
shift, typical      +3.6010      +0.2239
shift, fast         +5.0722      +0.1321
=================== ============ ============

mbist reads the same as func. The worst setup path runs between the request
queues (``u_xbar.u_md_request.count[2]`` to ``u_xbar.u_fs_request.front[0]``),
and ``md_resp_ready`` now meets setup by 0.095 ns. Power is 73.63 mW.

The shift paths of design review R15 at the slow corner: ``scan_in[7]`` into
the head of the ring chain +18.680 ns setup and +0.584 ns hold,
``scan_out[7]`` +16.585 ns, and the TAP's falling-edge register (``tap_tdo``,
second in the chain) +17.805 ns on its scan input.

Own checks
----------

Every own check passed but the clock check. The scan shift simulation of the
final netlist (8 chains, 14,188 flops), the memory BIST simulation and the
capture check (413 captures, done only with its result), the four-state
simulation, the supply check (VDD 9.13 mV and VSS 10.32 mV of drop, worst
current density 80% of half the LEF limit, at 1.25 times 73.63 mW),
TopMetal2 spacing, ``scan_en`` (3.908 ns at the slow corner), the spares (3.6,
80.4 and 13.6 um from the TAP, the ring node and the ring side of the BIST)
and the spare clocks all passed. Hold cells are 2.36% of cell area.

The clock check failed on insertion delay::

   insertion delay slow core_clk: 2.159 to 3.086 ns over 13637 registers
   core_clk reaches 3.086 ns at the slow corner
   clock and cells FAIL: 1 clock or cell targets missed

The latest registers (``u_builder.complete.record``, bank 1's capture
registers) sit under the same level-6 and level-7 tree buffers, whose long
wires take 0.35 to 0.45 ns each. The delay cell ahead of the register tree
gave a macro lead of 1.263 ns against the target of 1.15 ns: the lead before
it was 0.522 ns (0.429 ns in r48), and the one delay cell that reached the
target overshot by 113 ps, within the 150 ps that the flow allowed. Run r48
had a lead of 1.162 ns and 2.948 ns of insertion delay.

View checks
-----------

GDS names, kit cells, pins, obstructions and XOR, SPEF scaling (exact on
3,168,939 capacitances a corner and through the timer), the model ports, the
read-back in all three modes (1,632 ports timed in each of 9 sessions) and
the flow's timing against sign-off (within 10 ps) passed.

The chip-level check failed at the slow corner in func and mbist on two
outputs that the select register ``shown[4]`` of the mode-decision port
drives::

   FAIL: ideal md_resp_data[141] setup: meets its budget in the block (0.1062), misses at the chip (-0.0550)
   FAIL: propagated md_resp_data[144] setup: meets its budget in the block (0.1280), misses at the chip (-0.0406)

Sign-off counts an output's budget from the reference register's late
arrival, the chip from its mean, 155.3 ps earlier at the slow corner, so an
output that meets sign-off by less than that misses at the chip. The flow
repaired outputs only to sign-off's figure.

The flat timing check failed at every corner in func and mbist, with the
views' worst setup 105.3, 105.8 and 74.0 ps below sign-off's. Those are
outputs read from the reference's mean, and the stated causes of that run
covered only inputs in setup and outputs in hold. The causes now cover both
sides (commit bbf557a), and the comparison then passes on r51's build.

What followed
-------------

The ECO now repairs outputs with 0.17 ns more than their budget, as the chip
times them, and the delay cells ahead of the register tree may overshoot the
lead by 0.05 ns at most. Run r52 tried both on r51's placement.
