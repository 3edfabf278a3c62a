r05: slew, load and clock-leaf repair, and the second whole sign-off
====================================================================

r04 left three groups of electrical misses, and we traced each to the
layout.

* The bank address and data registers sit across a bank strip from their
  macro pins. For bank 2 ``A_ADDR[0]`` the driver is 134 um from the pin in a
  straight line but about 900 um away by wire, because the route goes round
  the strip (0.26 pF, 2.18 ns of slew). The flow never repaired slew or load
  after placement, and only the global routes show these detours.
* Setup repair at the clock-tree stage had sized cells down on paths with
  slack, and left an ``inv_1`` driving 0.43 pF on the shared write bus to
  banks 2 and 6.
* The tree builder groups sinks by distance alone, so a leaf buffer in the
  channel above bank 2 also clocked three response registers below the
  strip, through a wire round its end (172 ps at the typical corner).

The clock-tree stage now moves a register that lies across a strip from its
leaf to the nearest leaf of the same branch on its own side (43 moved), gives
a ``buf_16`` to a leaf with no such neighbour (99 leaves) and repairs slew
and load after setup repair. The routing stage repairs slew and load on the
global routes, and the ECO stage repeats that repair on the extracted routes
and now starts from its own copy of the finished route, so a second
``make eco`` no longer stacks on the first.

The RTL was that of commit 0919a28, which also fixes a builder part-select
that the simulator's coverage build read at offset 0 (see the README).
Sign-off ran whole, in every mode and at every corner:

====== ===================== ========= ========
Mode   Corner                Setup ns  Hold ns
====== ===================== ========= ========
func   slow_1p08V_125C          -0.047   +0.311
func   typ_1p20V_25C            +0.901   +0.180
func   fast_1p32V_m40C          +1.401   +0.068
mbist  slow_1p08V_125C          -0.047   +0.311
mbist  typ_1p20V_25C            +0.901   +0.180
mbist  fast_1p32V_m40C          +1.401   +0.068
shift  slow_1p08V_125C          +0.525   +0.311
shift  typ_1p20V_25C            +3.142   +0.180
shift  fast_1p32V_m40C          +4.601   +0.068
====== ===================== ========= ========

=============================== ============================ ==============================
Item                            r04                          r05
=============================== ============================ ==============================
setup, slow corner              +0.056 ns                    -0.047 ns, 2 endpoints
slew, pins over (slow/typ/fast) 65 / 22 / 5, worst 2.18 ns   1 / 0 / 0, worst 0.61 ns
capacitance, pins over          23 / 11 / 4, worst 426 fF    0 / 0 / 0
ports with no buffer            69                           150
clock-pin slew at typical       172.4 ps on 5 pins           152.3 ps on 3 pins
coverage, mutants               could not run                coverage passes; mutants: see
                                                             the mutant run below
DRC, LVS, routing, antennas     pass                         pass
static drop at peak             5.9 mV                       6.0 mV (0.50% of 1.2 V)
=============================== ============================ ==============================

The setup miss is new. The path runs from ``bist_en`` of the BIST controller
to the clock gate of the collocated L1 macro, whose branch is clocked 1.1 ns
ahead of the registers for SRAM hold, so any detour on it shows. Buffering
the bare ports was tried at the clock-tree stage and in the ECO, and then
the response ready inputs missed setup into their clock gates by up to
0.17 ns (``cs_resp_ready``), so port buffering stays out of the flow. These
misses are pending, and the lines of the sign-off log are in
``r05_signoff_report.txt``.

A separate mutant run on commit 9aef754 (``signoff run --only mutants``)
caught 23 of the 30 general mutants (at least 26 needed) and passed the bar
on control logic.

The project's own checks ran on the same layout and netlist, and each also
failed on its bad case in ``tests/cases``:

========================= ===========================================================
Check                     Result on r05
========================= ===========================================================
scan shift                pass: 8 chains, 13,850 flops, 96 bits through each
memory BIST               pass: March C- on 12 macros, BIST_FAIL 0
four-state simulation     pass: 18 control outputs known from 160 ns to 2,000 ns
supply                    pass: drop 7.21 mV (VDD), 7.53 mV (VSS); current density 73% of half the LEF limit
clock and cells           pass: insertion 2.24 to 2.88 ns slow, hold cells 3.14%, 228 trunks ruled
TopMetal2 spacing         pass: no TopMetal2 drawn
========================= ===========================================================

The four-state check first failed on ``scan_out[7]``, which is unknown for a
few ring cycles after reset because the ring chain ends on a register that
the ring reset clears synchronously. Outside scan that pin is data, so it is
no longer judged as a control output. The clock-path slew check of our own
was not written, because the SDC sets no clock-path transition limit.
