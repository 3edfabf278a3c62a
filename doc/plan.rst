Sinter-MVM plan
===============

``mvm`` is the motion vector line manager of a four-stream 1080p30 H.265
encoder. It keeps the motion of the block row above the current 16x16 block,
builds the candidate lists that coarse search, fine search and mode decision
ask for, fetches the collocated motion of the reference frame and writes the
compressed motion of the current frame back to memory. It is one flat hard
block in IHP SG13G2, timed at 133 MHz at the slow corner, with about 32,000
cells and 12 SRAM macros.

What the block shows at its pins and registers is fixed in the interface
specification (Sinter-MVM interface), and the RTL's split into units in the
unit boundaries (Units and their boundaries). This plan explains how the
units work together and derives the sizes, margins, floorplan, clocking and
power grid from that.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Unit
     - Contents
     - Macros
   * - Client arbiter and bank crossbar (``mvm_xbar``)
     - three client ports, the write-back port, request queues, frame state
       and ``P``, line store banks, left-column and corner flops, seed
       pruning
     - 8 x ``RM_IHPSG13_1P_64x64_c2_bm_bist`` (the line store)
   * - Candidate builder (``mvm_builder``)
     - neighbour fetch, temporal scaling, ``LANES`` list lanes, pruning,
       list buffer, completion stage
     - none
   * - Collocated fetch (``mvm_col_fetch``)
     - AXI4 read master, row fill, row tags
     - 2 x ``RM_IHPSG13_1P_256x32_c2_bm_bist``
   * - Collocated compressor (``mvm_compressor``)
     - 16x16 reduction, row staging, AXI4 write drain
     - 2 x ``RM_IHPSG13_1P_256x32_c2_bm_bist``
   * - Control (``mvm_control``)
     - ring node and registers, commit handshake, active configuration,
       memory BIST, test access port
     - none

The block works on one stream's frame at a time, in raster order of blocks.
Mode decision writes back the final motion of block ``P + 1`` as four beats.
The bottom 4x4 row goes to the line store, the right column to the
left-column flops and the top-left entry to the compressor. As soon as the
last beat is in, ``P`` advances and the builder starts on the lists of the
next block. The search clients run ahead of mode decision and are served
from the line store, the collocated macros and the flops, under the
availability rules of the interface specification.

The block loop
--------------

A spatial neighbour of block n is only final once block n-1 is written back,
so the lists cannot be built ahead. Every block therefore goes round the same
loop:

1. write-back of block n-1 (four beats),
2. neighbour fetch, temporal scaling and the list build of block n,
3. list responses to mode decision,
4. mode decision's own decision time,
5. write-back of block n, which closes the loop.

The builder first reads the five above entries and the two collocated blocks
it needs and scales the temporal vectors, which we allow nine cycles. Each
lane then turns out one list every six cycles, and the 15 lists of a block
are divided among the lanes. After the last list, the last response leaves
within the five-edge bound, one more cycle for a two-beat merge list. The
testbench's mode-decision model then spends 40 cycles before it sends the
first write-back beat, which is the decision time we plan with.

====== ================ ============ =============================
LANES  Lists per lane   Build        Loop (4 + build + 6 + 40)
====== ================ ============ =============================
1      15               99 cycles    149 cycles
2      8                57 cycles    107 cycles
3      5                39 cycles    89 cycles
4      4                33 cycles    83 cycles
====== ================ ============ =============================

One lane misses the budget by far, so ``LANES`` is 2 to 4. It is 2 until
trial synthesis gives the area of a lane, and the cheapest count that keeps
the sustained run at or under 128 cycles is kept. With two lanes the loop
leaves 21 cycles of the budget, which mode decision can use for a longer
decision or for the completion requests of PUs 2 and 4.

Throughput
~~~~~~~~~~

Four streams of 1920 x 1088 at 30 frames per second are
4 x 30 x 120 x 68 = 979,200 blocks per second. At 133 MHz that allows 135.8
cycles per block, and we hold the block to 128, which leaves 7.8 cycles
(about 6%) for frame starts and row ends. A frame start waits for the row-0
collocated fill, four bursts of 15 beats plus the memory latency. In the
sustained run a stream switch comes every two block rows (240 blocks), so
even a fill of 200 cycles costs under one cycle per block.

Bank cycles per block
~~~~~~~~~~~~~~~~~~~~~

An above-row access of block column x touches entries ``4x`` to ``4x + 3``
(``4x + 4`` for the neighbour fetch), one word in each of four or five banks,
all in one cycle. We plan with one seed set and one above-row read per search
client and block.

========================================= ==================
Access                                    Cycles per block
========================================= ==================
write-back, bottom row                    1
corner copy of entry ``4x + 3``           1
builder neighbour fetch                   1
coarse search, seed set and read          2
fine search, seed set and read            2
mode decision reads                       up to 3
total                                     about 10
========================================= ==================

A bank is busy for at most ten of the 128 cycles, so contention between
ports shows only as latency. Even four times this client traffic would
leave the banks three quarters free.

Collocated and staging accesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A collocated read returns a block's L0 entry from one macro and its L1 entry
from the other in the same cycle. Per block each collocated macro sees one
fill write (a row of 120 blocks is 120 writes per macro), two builder reads
for the bottom-right and centre positions and about three client reads for
seed sets and ``READ_COL``, so about six accesses. Client reads have priority
over fills, and a row fill of 120 write cycles has 15,360 cycles (120 blocks
of 128 cycles) before its row is needed.

A staging macro takes two writes per block while it stages a row (the L0 and
L1 entries) and two reads per block while that row drains, 60 beats of 128
bits. Both AXI ports carry under 1% of their bandwidth (960 bytes per block
row each way).

Read path and latency
---------------------

A request is answered in at most five rising edges without contention. That
bound and the SRAM clock-to-output leave exactly one register per edge, and
there is no spare stage.

==== =================================== ========================================
Edge Register                            Path that follows it
==== =================================== ========================================
0    port request register               arbitration, bank address
1    bank address register               route to the macro pins
2    SRAM input edge (early macro clock) SRAM read, 5.2 to 5.4 ns
3    capture register beside the macro   bank mux, seed pruning, route, 3.0 to 4.2 ns
4    port output register                pin and the client's own path
5    client samples the first beat
==== =================================== ========================================

The figures are at the slow corner. The capture register sits beside its
macro because the SRAM output alone takes most of a cycle. Because the macro
clock leads the register clocks by 1.1 ns (see Clock tree), the read from
edge 2 to edge 3 has 7.518 + 1.1 - 5.4 - 0.23 = 2.99 ns, less the capture
register's setup, against 1.89 ns without the lead. The address path from
edge 1 to edge 2 loses the same 1.1 ns and still has about 5.8 ns.

From edge 3 to edge 4 the worst path runs from a bank at the far west end of
the upper group to the mode decision port on the east edge, about 2.35 mm.
With 0.4 ns clock-to-output, up to 4.2 ns of mux and buffered wire, about
1 ns of equal-motion compares for a seed set, 0.15 ns setup and 0.23 ns
uncertainty, that path takes about 6 ns of the 7.518 ns. It is the first
path we read after placement.

The testbench prints ``FIGURE response_latency N`` from the latency run and
``FIGURE block_cycles N`` from the sustained four-stream B-frame run, and
the sign-off holds them to 5 and 128.

Port budgets
------------

Every input and output of a client, AXI, ring or test port is registered at
the port, with no logic between the pin and the register. The one exception
is a ready input, which may reach its own channel's valid and data register
enables through one level of logic. Without it a valid/ready output cannot
hold a beat while ready is low and still move it exactly once.

Budgets outside the block count from the mean clock arrival at the port
registers, so the inside share is the period less the outside budget, and
the setup uncertainty of 0.23 ns comes out of the inside share.

============================= ============== ============== =====================
Ports                         Outside        Inside         Inside less 0.23 ns
============================= ============== ============== =====================
``cs_``, ``fs_`` (west)       3.4 ns         4.118 ns       3.888 ns
``md_`` (east)                4.9 ns         2.618 ns       2.388 ns
``axr_``, ``axw_`` (south)    3.0 ns         4.518 ns       4.288 ns
ring ports, TAP inputs        25 ns          25 ns          24.77 ns
``tap_tdo`` (north)           12.5 ns        12.5 ns        12.27 ns
============================= ============== ============== =====================

The mode decision port is the tight one, because its final cost compare uses
most of its own cycle and it sits across the encoder. Its registers are
placed against the east edge. ``md_resp_ready`` is the hardest case, since
through its one level of logic it must reach the enables of 258 output
registers. A fanout tree of three levels and the gate itself, at up to
0.3 ns a gate, plus the setup of an enable flop take about 1.5 ns. That
leaves under 0.9 ns for the wire from the pin, so these registers sit right
against the east edge.

``tap_tdo`` changes on the falling edge of ``ring_clk``, as IEEE 1149.1
requires, so it is launched half a period late and only a quarter period is
left outside. A half-period budget would leave -0.5 ns.

Clocks and resets
-----------------

============== ======================== ============ =========================
Clock          Drives                   func, mbist  shift
============== ======================== ============ =========================
``core_clk``   everything but the ring  7.518 ns     40 ns
``ring_clk``   ring node, ring-side     50 ns        40 ns
               registers, TAP (TCK)
============== ======================== ============ =========================

The two clocks are asynchronous, and there is no third test clock. Every
crossing is one of two kinds. A single-bit level goes through a two-flop
synchronizer (``mvm_sync``). Configuration moves as a request and acknowledge handshake, whose data
registers hold still while the request is up, so they are never sampled in
flight. Multi-bit buses never go through synchronizers. The ring-side
registers of each handshake are reset synchronously to ``ring_clk``, so their
data can only change at a ring edge.

Each domain has its own reset synchronizer (``mvm_reset_sync``), which
asserts asynchronously and releases after two edges of its clock. A reset of
one domain leaves the other running, and the ports of the domain in reset
hold ready and valid low. The minimum length of each reset is given in the
interface specification, section Minimum reset length. It is counted in ring
periods because the longest thing a reset has to clear is a ring-to-core
handshake, whose slow side is the ring. ``core_rst_n`` is also the reset of
both AXI ports, so the chip's AXI interconnect must be reset with it.

Clock tree
~~~~~~~~~~

The core clock enters at the middle of the north edge. Trunk levels down to
the last level above the leaf buffers are routed at double width and double
spacing, and insertion delay must stay at or under 3.0 ns at the slow corner.

The SRAM data inputs need about 1.06 ns of hold at the slow corner (the
macros' Liberty tables) and about 0.41 ns at the fast corner. We meet this
with the clock rather than with delay cells. The macro clock pins are hung
from the tree so that they lead the registers that launch into them by at
least 1.1 ns at the slow corner and 0.48 ns at the fast corner. Both bounds
are needed because a lead built from buffer delay shrinks to about half at
the fast corner. The launching register's clock-to-output adds to the lead
and covers the 50 ps hold uncertainty and the 5% derate.

Padding the roughly 900 data, address and control pins instead would take
one or two delay cells (16.3 um2 and about 0.6 ns each at the slow corner)
per pin. That is up to half of the 8% of cell area that hold buffers may
take, before any other hold repair.

The bit masks are tied high and the BIST data pins of a macro are driven
from one pattern net, so their hold is fixed once per net.

Modes
-----

======== ============== =========== ========================================
Mode     ``test_mode``  ``scan_en`` What runs
======== ============== =========== ========================================
func     0              0           functional traffic at 133 MHz
mbist    0              0           memory BIST at 133 MHz, no client traffic
shift    1              1           scan shift at 25 MHz on both clocks
======== ============== =========== ========================================

Every bank, every response port, the write-back port and each collocated and
staging macro has a clock gate with a test enable (``mvm_clock_gate``).
``test_mode`` opens every gate and bypasses both reset synchronizers, so the
reset pins control the resets during scan. In mbist the BIST controller
drives the macros' BIST ports at the core clock, and no macro is accessed in
the cycle before or after its ``A_BIST_EN`` changes.

Memories
--------

========================================== ===== ===================== ==========================================
Macro                                      Count Use                   Word layout
========================================== ===== ===================== ==========================================
``RM_IHPSG13_1P_64x64_c2_bm_bist``         8     line store            entry ``e`` in bank ``e mod 8``, word
                                                                       ``e div 8`` (60 of 64 words)
``RM_IHPSG13_1P_256x32_c2_bm_bist``        2     collocated fetch      one macro L0, the other L1, block ``x``
                                                                       of row ``y`` at word ``x`` of half
                                                                       ``y mod 2``
``RM_IHPSG13_1P_256x32_c2_bm_bist``        2     compressor staging    one row each, alternately, L0 of block
                                                                       ``x`` at word ``2x``, L1 at ``2x + 1``
========================================== ===== ===================== ==========================================

The line store holds the above row's 480 entries of 64 bits. An even block
column lies in banks 0 to 3 and an odd one in banks 4 to 7, so slot ``s`` of
a beat is always bank ``s`` or ``s + 4`` and the crossbar is a two-way choice
per slot. One 256-bit write bus serves both halves. Every write is a whole
entry.

The collocated macros were first planned as a ping-pong pair with one row
each. A seed set then needed two reads of one single-port macro for its L0
and L1 entries, one edge too many. Splitting them by list, with the two row
halves alternating, gives both entries in one cycle. The price is that a
fill of row ``y + 2`` now uses the same macros as reads of row ``y + 1``,
which the priority of client reads settles. The staging layout matches the
memory layout of a collocated row, so a drain reads the words in order.

Floorplan
---------

The outline is a 1.5:1 rectangle sized for 53% utilization, counting the
macros, from the area of the first full synthesis. It is provisional until
RTL freeze. The macros cover 0.60 mm2 (eight strips of 784.48 x 64.36 um and
four blocks of 416.64 x 118.78 um). With about 0.7 mm2 of cells the core is
(0.7 + 0.6) / 0.53 = 2.46 mm2, about 1920 x 1280 um, and we start from
1950 x 1300 um. The cell area of the first full synthesis is not measured
yet.

=================== ===========================================================
Region              Contents
=================== ===========================================================
North band          ring node, TAP, BIST controller, clock and reset entry,
                    north pins
Upper bank group    banks 0 to 3 as two rows of two strips facing a common
                    horizontal channel (R0 above, MX below), the channel holding
                    their capture and address registers and opening into a
                    central gap between the west and east strips
Middle band         crossbar and arbiter in the centre, builder lanes and list
                    buffer beside them, left-column and corner flops beside the
                    builder, search ports along the west edge, mode decision
                    ports along the east edge
Lower bank group    banks 4 to 7, placed the same way
South               the four 256x32 macros in one row with their pins facing
                    the AXI logic along the south edge, the collocated fetch
                    under the west half near ``axr_``, the compressor under
                    the east half near ``axw_``
=================== ===========================================================

The strips have all their pins on one long edge and block Metal1 to Metal4.
Every bank's read data, the write bus, addresses, enables and BIST nets must
leave its group through the central gap. Per group that is 4 x 64 read bits,
256 write bits, 24 address bits, the enables and the BIST pattern nets, about
550 signals. At 1950 um the gap is 1950 - 2 x 784.48 = 381 um wide, or about
351 um once the strips keep clear of the edges, which is 1,461 to 1,588
vertical tracks on Metal2 and Metal4 at 0.48 um pitch, so the gap is 35 to
38% full. With all eight banks in one group the same gap would carry about
1,616 signals, more than its tracks. Channel heights, gap widths and exact
macro positions are set from the congestion map of the first global route,
and all scripts find macros and pins by query.

Signals and the power grid use Metal1 to TopMetal1. TopMetal2 is left to the
chip.

Pins
~~~~

================================ ======= =====
Interface                        Edge    Pins
================================ ======= =====
``cs_``, ``fs_``                 west    562
``md_``                          east    689
``axr_``, ``axw_``               south   378
clocks, resets, scan, ring, TAP  north   59
================================ ======= =====

The west and east pins stand along the middle band, next to the port
registers. On the densest edge, the east, 689 pins at 0.42 um pitch take
289 um of one horizontal layer, or half that on two, so they fit beside the
middle band.

Power grid
----------

The grid has Metal1 rails along the rows, Metal5 straps across the rows and
over the macros, where they also cross the macros' Metal4 supply pins, and
TopMetal1 straps from the north edge to the south edge. VDD and VSS each
enter at five TopMetal1 taps on the north edge and five on the south edge.
The worst drop is expected in the middle band, farthest from both edges and
where the crossbar switches most.

The requirement is 2% of the 1.08 V slow-corner supply, 21.6 mV per rail, at
1.25 times peak power. Static drop scales with current, so at peak power it
is 21.6 / 1.25 = 17.28 mV, which is 1.44% of the typical corner's 1.2 V.
That is the limit the sign-off's drop check gets, on the power of the
sustained run, which is the peak workload. Peak power and the drop map are not
measured yet.

Supply current density at 1.25 times peak must stay within half the DC
limits of the technology LEF, for the 15-year life at 125 C.

============================ ================ =================
Layer                        LEF DC limit     Half, our limit
============================ ================ =================
Metal1                       1 mA/um          0.5 mA/um
Metal2 to Metal5             2 mA/um          1 mA/um
TopMetal1                    15 mA/um         7.5 mA/um
============================ ================ =================

Vias are held to half of their LEF values in the same way. In run r05 the
worst segment reached 73% of that half limit (a Via1 cut on VSS), and the
drop at 1.25 times the sustained power was 7.5 mV, both by the project's own
supply check on sign-off's drop analysis.

Design for test
---------------

Scan
~~~~

The design is full scan in at most eight chains. No chain mixes the two
clock domains, so the ring domain has a chain of its own, and no chain ends
on the first stage of a synchronizer. The TAP's falling-edge output register
stands at the head of the ring chain. Flops are swapped for scan flops after
the floorplan and stitched by location after a first global placement, and
``scan_en`` gets a buffer tree. In run r05 the 13,850 flops form seven
core chains of 1,900 or 1,901 flops and one ring chain of 547.

Memory BIST
~~~~~~~~~~~

The BIST controller in ``mvm_control`` runs a March C- test on all 12 macros
through their BIST ports at the core clock. It is started from the ring
(``BIST_CTRL``) or from the TAP's BIST instruction, and the result is one
fail bit per macro. Functional traffic must be stopped while it runs, and a
frame start is needed afterwards.

Test access port
~~~~~~~~~~~~~~~~

An IEEE 1149.1 TAP with ``ring_clk`` as TCK and ``ring_rst_n`` as TRST gives
the IDCODE, the BIST start and status, and BYPASS. It has no boundary scan
register, because ``mvm`` is not a chip.

Verification
------------

The interface specification and a reference model (``model/``, a
SystemVerilog package) come before the RTL. The self-checking testbench in
``tb/`` is written from the specification without reading the RTL, and
checks every response against the model. It runs in Verilator and in the
simulator, one run per plusarg.

=============== =================================================================
Run             What it checks
=============== =================================================================
workload        sustained four-stream B-frame run, all clients and both AXI ports
                busy, 40-cycle decision time, ``FIGURE block_cycles``, activity
                for power
latency         every request kind without contention, ``FIGURE response_latency``
lists           AMVP and merge lists, first-PU motion, target indices above 0,
                scaled vectors beyond 12 bits
stall           one response port held not ready for over 1,000 cycles, long AXI
                back-pressure
axi             AXI error responses, a frame switch during a drain under write
                back-pressure with every address checked
core_reset      ``core_rst_n`` alone at each beat of a read and a write burst, at
                minimum length, an access in the first cycle after
ring_reset      ``ring_rst_n`` alone at each ring cycle of a commit handshake
resets          both resets alone and together from a random start state
config          ring writes, commit, read-back, frame start during an update,
                status read-clear
frames          stream switches while the search clients run ahead, released
                rows
mbist           memory BIST of all 12 macros from the ring
tap             IDCODE, BYPASS and the BIST instruction
=============== =================================================================

The sign-off command ``signoff`` runs the testbench on the RTL and on both
netlists, measures coverage and mutants, proves equivalence, checks the
clock-domain crossings, times every mode at both corners with extracted
parasitics and 5% OCV, and checks the layout, the grid, the drop, DRC and
LVS. The project's own short scripts cover the rest:

* a scan shift simulation through every chain of the final netlist,
* a short four-state simulation in which no control output is unknown after
  reset,
* the floorplan and scan targets of the placed design (utilization,
  keep-outs, pin sides, macro orientation, chains, routing layers),
* the targets that the sign-off does not measure: current density at 1.25
  times peak, double-width clock trunks, insertion delay, the hold-cell
  share of cell area, and a check that the layout draws no TopMetal2.

Sign-off
--------

``mvm`` is the only level, with no hardened partition, so its flat timing is
the sign-off's own. ``signoff/mvm.toml`` includes the locked limits
(``signoff/mvm.limits.toml``) and names the design, its files, modes and
macros. ``make signoff`` rebuilds the block from a clean checkout to GDS and
runs the sign-off and the scripts above. The block is signed off when one
such run gives SIGNOFF PASS and the scripts pass. Until then every miss
stands in ``signoff/pending`` with its figure.

CI runs the lock, design and bench checks, the flow through global placement
with an equivalence proof of its netlist, the early sign-off on the placed
design and the floorplan and scan target check. No figure of the layout is
measured yet.
