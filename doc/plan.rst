Sinter-MVM plan
===============

``mvm`` is the motion vector line manager of a four-stream 1080p30 H.265
encoder. It keeps the motion of the block row above the current 16x16 block,
builds the candidate lists that coarse search, fine search and mode decision
ask for, fetches the collocated motion of the reference frame and writes the
compressed motion of the current frame back to memory. It is one flat hard
block in IHP SG13G2, timed at 133 MHz at the slow corner, with 12 SRAM
macros and about 71,000 synthesized cells.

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
within the five-edge bound, one more cycle for a two-beat merge list. We
plan with a mode decision that asks for the lists of PUs 1 and 3 first, asks
for the completion lists of PUs 2 and 4 as soon as those are answered, and
spends 40 cycles after the last response before it sends the first
write-back beat. With ``LANES`` = 2 that order takes about 117 cycles a block
on the sustained run. Asking for the five merge lists first and for the
completion lists only after every other list is answered takes about 128.3,
over the budget of 128 (Throughput, below).

====== ================ ============ =============================
LANES  Lists per lane   Build        Loop (4 + build + 6 + 40)
====== ================ ============ =============================
1      15               99 cycles    149 cycles
2      8                57 cycles    107 cycles
3      5                39 cycles    89 cycles
4      4                33 cycles    83 cycles
====== ================ ============ =============================

One lane misses the budget by far, so ``LANES`` is 2 to 4 (Sinter-MVM design
review, R2). The builder synthesized alone after its area rework (run r02)
gives the cost of each count.

====== ======= ========== ============ ==========================
LANES  Cells   Registers  Area         Cycles to all 15 lists
====== ======= ========== ============ ==========================
2      29,301  3,533      416,159 um2  56
3      35,474  3,938      491,986 um2  44
4      35,798  3,981      501,155 um2  38
====== ======= ========== ============ ==========================

Two lanes are the cheapest and keep the sustained run at 122 cycles per
block (bench run ``workload``, whose mode-decision model sends the 15
requests of a block back to back, merge lists first, with the first PUs'
motion chosen beforehand), so ``LANES`` is 2. The planned loop of 107
cycles leaves 21 cycles of the budget, which mode decision can use for a
longer decision or for the completion requests of PUs 2 and 4.

Size of the block
~~~~~~~~~~~~~~~~~

The requirements estimated about 32,000 cells. At ``LANES`` = 2 the block
synthesizes to about 69,000 (run r02: 69,458 cells, 13,850 of them
registers, 1,187,124 um2 of cells). The first synthesis (r01) gave
87,562 cells, and the builder was then reworked for area without changing
what it returns. Most of the remaining excess is registers that the
interface specification asks for: three response ports with five 257-bit
stages each (3,855 flops), the configuration banks of four streams with
their pending and active copies (about 2,400 flops), the list buffer and the
request queues.

We neither pad nor cut the design to reach the estimate. The floorplan is
sized from the measured area below.

Release 2.0's RTL was frozen at commit e319aa8. A later change to the RTL
needs a reason from a run record, the design review or a failing test. One
change followed, at commit b192364: run r48's sign-off missed setup by
0.0884 ns from ``md_resp_ready`` into the mode-decision port's output
register, and the response ports got two output registers behind a select
register (Worst setup path, below). The figures of this paragraph are the
frozen RTL's. The frozen RTL synthesizes to 71,159 cells
with the kit's cell Liberty 0.1.4, against 69,477 in release 1.1 (run r28),
and to 1,209,920 um2 of cells, 1,811,787 um2 with the macros. It has 14,000
registers, 150 more than release 1.2 (run r41). The request ports' front
registers add 151, the BIST status crossing takes away three net, and
synthesis now keeps two constant bits of the builder. The response ports
keep their 3,870 registers, because the output, skid and queue registers
hold five beats as the five stages did. The rest of the growth is logic,
mostly the AND-OR selects of the bank address path and its three round-robin
grants formed side by side. The later change of the response ports (see
Worst setup path) adds 24 registers, the eight copies of each port's select
register, and removes the three-way data select in front of each output
register.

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
is a ready input, which may reach its own channel's valid registers and the
data select or load enable of its output registers through one level of
logic. Without it a valid/ready output cannot hold a beat while ready is low
and still move it exactly once. A response ready never reaches a clock gate
enable.

Budgets outside the block count from the block's reference arrival of the
port's clock: the mean clock arrival over every register of that clock,
each taken midway between its early and late arrival, at the corner being
timed (Sinter-MVM interface, section Port timing, which gives the figure of
each clock and corner). The inside share is the period less the outside
budget, and the setup uncertainty of 0.23 ns comes out of the inside share.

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
placed against the east edge. ``md_resp_ready`` is the hardest case. It
reaches ten registers of the response port (two valid registers and eight
copies of its select register) through three gates and a short buffer tree.
At up to 0.3 ns a gate, these and the setup of a flop take about 1.5 ns,
which leaves about 0.9 ns for the wire from the pin, so these registers sit
against the east edge. The response data leaves through a 2:1 select that
the select copies drive. Their wires along the edge and the select take over
1 ns of the output budget, so the response data outputs are now as tight as
``md_resp_ready``.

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
synchronizer (``mvm_sync``). Configuration and the BIST result move as data
held still around a synchronized level (the commit request, the BIST's
``running``), so they are never sampled in flight. Multi-bit buses never go
through synchronizers. The ring-side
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

BIST status crossing
~~~~~~~~~~~~~~~~~~~~

A BIST run crosses the clocks twice, once for the start and once for its
end. The ring side raises ``start_request`` on the edge that takes a start.
The core takes it through ``u_request_sync`` when the controller is idle and
sets ``running``, which stays 1 until the last access has been checked.
``running`` is the only status signal that crosses back, through one
``mvm_sync``. The ring side drops its request when it sees ``running``
rise, and ends the run on the edge that sees it fall.

The result goes as data. The core sets ``completed`` on the edge that clears
``running`` and clears it when it takes a start or is reset. The wrappers'
fail bits are cleared by ``bist_clear`` at a start and by nothing else, the
core reset included. When the ring side sees the fall, both have been still
for at least one ring period, and on that edge it clears busy, loads done
from ``completed`` and loads the fail bits. BIST_FAIL shows the loaded bits
only while done is 1, so a single sample of ``completed`` decides both
registers even if a core reset lands on that edge. In releases 1.0 to 1.3
busy and done came through synchronizers of their own, and in silicon they
could resolve a ring cycle apart.

The ring side needs no edge history. It raises the request only on an edge
where the synchronized ``running`` reads 0, so a 1 seen while the request is
up is this run's rise, and a 0 seen after that rise is its end. A start that
arrives while ``running`` still reads 1 (the core finishing a run that a
ring reset cut off from the ring side) sets busy and waits for the 0 before
raising the request. The synchronizer of ``running`` is kept out of the ring
reset, so that it never shows a 0 while the core still runs. The request,
busy and the rise are reset synchronously (``ring_clear_n``), like the other
handshake registers, and done and BIST_FAIL asynchronously.

A core reset clears ``running`` and ``completed`` at once. In mid-run, the
ring side sees the fall and loads done = 0, so the run reads as ended
without done and the next start is taken normally. Between the core's end
of run and the ring's load, ``completed`` is already 0 when it is sampled,
with the same outcome. Only a reset that falls at the sampling edge itself
can go either way, and the other outcome is the true result, because the
fail bits are held. A reset before the core has taken the start, or so soon
after it that the ring side never saw ``running`` high, leaves the request
up, and the core runs once its reset ends.

Crossing audit
~~~~~~~~~~~~~~

Every crossing of the block was read from the RTL and checked for two
signals of one event that meet again after separate synchronizers. Where
they do, one synchronizer can resolve a cycle before the other, so the
logic that joins them can see a state that never existed.

================================ ================================= ============ ==========================================================
Crossing                         Synchronizers                     Reconverge   Why it is safe, or the fix
================================ ================================= ============ ==========================================================
configuration commit request     ``u_capture.u_request_sync``      no           one level, and the bank and stream are held until the
and bank (ring to core)          (core)                                         acknowledge has come and gone, so they are captured as
                                                                                data. The bank clock gates open only in the first core
                                                                                cycle in which the synchronized request reads 1, since the
                                                                                acknowledge register follows it a cycle later and closes
                                                                                them. A ring reset drops the request one ring edge before
                                                                                it clears the bank and stream, so a core that still sees
                                                                                the request takes the held bank whole
commit acknowledge (core to      ``u_pending.u_acknowledge_sync``  no           one level, not reset by the ring reset, so a ring reset
ring)                            (ring)                                         never shows it low before the core has dropped it
committed flags                  four ``u_committed_sync`` (ring)  yes, with    each flag is set by its own commit, so one commit moves one
``cfg_committed[3:0]``                                             the commit   bit. A core reset clears all four, and a STATUS read in
(core to ring)                                                     acknowledge  that ring cycle can show some of them still 1, which each
                                                                                bit's own meaning allows. The acknowledge rises on the
                                                                                same core edge as the flag, but STATUS bit 3 falls only
                                                                                after the acknowledge has risen and fallen again on the
                                                                                ring side, at least three ring edges after it rose there,
                                                                                so a flag that resolves a cycle late already reads 1
``wb_dropped``, ``axr_error``,   ``u_request_sync`` (ring) and     no           a four-phase handshake of one request and one acknowledge
``axw_error`` events             ``u_acknowledge_sync`` (core)                  each. The three events are independent, and each sticky
(``u_control_event``)            in each of the three                           bit is set from its own synchronized request alone
BIST start                       ``u_bist.u_request_sync`` (core)  no           one level, dropped only when ``running`` is seen to rise or
                                                                                by the ring reset
BIST status, 1.x                 ``u_busy_sync``, ``u_done_sync``  yes          busy and done of one end of run could resolve a ring cycle
                                 (ring)                                         apart and a capture read ``000``. Replaced in 2.0
BIST status, 2.0                 ``u_bist_ring.u_running_sync``    no           one level. ``completed`` and the fail bits are data, still
``running`` with ``completed``   (ring)                                         for a ring period before the edge that samples them. A core
and the fail bits                                                               reset clears ``completed`` asynchronously and can do so at
                                                                                that edge, and done then samples a changing signal. That is
                                                                                safe because no read or capture sees done before the next
                                                                                ring edge, so it has 50 ns to settle, and either value is
                                                                                an outcome that the specification allows
core reset                       ``u_core_reset`` (core)           no           asserted asynchronously, released by two core edges
ring reset                       ``u_ring_reset`` (ring), then     no           asserted asynchronously, released by two ring edges. The
                                 ``u_clear_sync`` (ring)                        second stage gives the handshake registers a synchronous
                                                                                clear inside the ring domain and is not a crossing
================================ ================================= ============ ==========================================================

The two resets are independent, and each handshake tolerates either order of
their release, because a request stays up until the other side has answered
it. The test access port, the ring node and the pending bank are in the ring
domain alone.

Clock tree
~~~~~~~~~~

The core clock enters at the middle of the north edge. Trunk levels down to
the last level above the leaf buffers are routed at double width and double
spacing, and insertion delay must stay at or under 3.0 ns at the slow corner.
A trunk net is any clock net that feeds a buffer, an inverter, a lead delay
cell or a clock gate, so the nets of gated branches above their leaves are
trunks too (Place in the clock tree).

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

Spread of the register clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0's own clock check gave register clock arrivals from 1.92 to
2.77 ns at the slow corner, 0.85 ns apart. Most of that is not imbalance.
The check takes the earliest arrival with the early derate (0.95) and the
latest with the late one (1.05), and on a 2.4 ns tree that alone puts about
0.25 ns between the two ends. Taken with the late derate throughout and
sign-off's extraction, r18's registers arrived from 2.19 to 2.76 ns
(``scripts/clock_spread.tcl``, ``make clock-spread``).

=================================== ==================== ====================
Branch (slow corner, late)          r18                  r28
=================================== ==================== ====================
macros, through their own gates     1.02 to 1.22 ns      1.02 to 1.23 ns
registers with no gate              2.19 to 2.76 ns      2.32 to 2.89 ns
registers behind one gate           2.31 to 2.72 ns      2.39 to 2.78 ns
registers behind split port gates   2.35 to 2.69 ns      2.38 to 2.80 ns
spare flops                         none                 2.36 to 2.74 ns
=================================== ==================== ====================

The intended part is the macros' lead of at least 1.2 ns, which keeps them
out of the registers' figure, and the split port gates, which are tapped so
that their registers meet the mean arrival and stay inside the registers'
range. The rest, 0.57 ns in both runs, is imbalance that the tree builder
leaves once the wires are extracted. In release 1.1 the clock tree stage
takes out what it can see: a register that crosses a strip moves only to a
leaf of its own depth, and every clock gate whose registers miss the mean
by more than 0.1 ns moves to a tap that brings them to it. Without these,
the spare-cell layout had the write-back gate hung from a leaf and its
registers at 3.55 ns (run r23). The lead now takes a buffer before a delay
cell, which took 0.11 ns off every register (run r25). In release 2.0 the
delay cells aim at a lead of 1.10 ns and overshoot it by 0.05 ns at most, a
size that overshoots by more being taken back for a smaller cell and another
after it. In run r51 one delay cell had overshot the lead by 113 ps (1.263
ns), and the latest register reached 3.086 ns. Run r53 has a lead of 1.140
ns at the slow corner and 0.375 ns at the fast one, and its registers arrive
from 2.052 to 2.910 ns.

What is left we keep. The latest registers of r28 are bank 3's capture
registers, at the end of an SRAM read path, which is the block's binding
internal path, and a later capture clock gives that path time. The earliest
are builder registers and bank 2's address and capture registers. Moving
either end on the routed wires would take setup from the paths that the
ECO has just closed, and a trial that moved gates again in the ECO stage
took its second round to -2.4 ns (run r24).

Worst setup path
~~~~~~~~~~~~~~~~

In release 1.0 the worst setup path (+0.038 ns) ran from ``md_resp_ready``
through nine cells to the enable of one of the mode-decision response port's
split clock gates. In release 1.1 (run r28) the same path has +0.076 ns, and
the worst is inside the builder, from ``complete.held_product_x`` to
``list_data`` at +0.052 ns. The gate is clocked above the leaf level, about 1.1 ns
ahead of its registers, so its enable has that much less time than a
register's data input. The layout could gain only a few tens of picoseconds
there, and the cells of that path are among those that the kit's cell
Liberty 0.1.4 makes up to 1.29 times slower, so release 2.0 changes the RTL.

Each response port now holds its beats in two output registers, a select
register and a queue of three. The pins show the output register that the
select names, and the other one serves as the skid register. It takes the
head of the queue (or the incoming beat) whenever it is empty, and the queue
moves only while it is empty. Both are a register's state, so every clock
gate enable of the port comes from registers. Ready only flips the select
and sets the two valid bits. After a handshake the select turns to the skid
register if that holds a beat, and a beat that arrives while the port shows
none is shown in the next cycle. The port keeps five beats in all, as
before, and shows the same beats in the same cycles. All three response
ports use this structure.

The first 2.0 RTL had a single output register whose next data ready chose
(its own beat, the skid register's or the queue head). That kept ready off
the clock gates, but ``md_resp_ready`` still fanned out to 257 data selects
through a tree of about ten inverters and buffers, and with release 1.3's
pin positions the routed layout missed the releases' margin on that path
(``md_resp_ready`` to ``u_xbar.g_response[2].u_response.out_beat``) at the
slow corner. With two output registers the data registers load only from
registers' state, and ``md_resp_ready`` ends at the two valid registers and
the eight select copies, none of them a clock gate enable. The select is
kept in eight equal registers, each for 32 output bits (33 in the last),
because a single one would have to reach 257 selects along the east edge
within the output budget. In a trial layout of this RTL (run r49, the flow's
own extracted timing), the worst ``md_resp_ready`` path has +0.108 ns at the
slow corner, and the block's worst setup path runs from a select copy to
``md_resp_data[99]`` at +0.086 ns, against the releases' margin of
+0.050 ns. Run r53's sign-off reads +0.080 ns on the ``md_resp_ready``
path and +0.059 ns on the block's worst, between the request queues.

Bank address path
~~~~~~~~~~~~~~~~~

With the kit's cell Liberty 0.1.4, release 1.2's layout misses setup at the
slow corner by 0.235 ns at a bank address register
(``u_xbar.g_bank[3].u_bank.addr_q[2]``). That path starts at the request
queues, runs through request decode and arbitration in the middle band and
ends at the bank address registers beside the macros, so the wire to the
bank comes on top of the logic. Release 2.0 shortens the logic in four ways,
none of which adds a register to the read path:

* A front register in each request queue holds the entry at the read
  pointer, so the head reaches decode through one 2:1 select.
* The collocated claim (whether the block's row has passed the write-back
  pointer) compares the request's row with the pointer's row instead of
  computing raster indices.
* The grants of the three round-robin orders are formed side by side, and
  the round-robin register picks one of them at the end.
* Because the write-back, the builder and the granted ports never share a
  bank, each bank address is an AND-OR of one-hot selects, and the bank
  address register loads at every edge. The macro reads it only with its
  access bit set.

Data slew limit
~~~~~~~~~~~~~~~

Every mode limits the slew on data paths to 0.6 ns. The limit is set once in
the clock constraints, as ``set_max_transition -data_path`` on ``core_clk``
and ``ring_clk``, so it holds at every pin on a path of either clock, and the
hand-off SDC carries it in that form. Clock pins keep the Liberty's limit and
the 150 ps at the typical corner that sign-off's clock check sets. In release
2.1 the only data limit was the cell Liberty's, at the last point of its
tables.

Fill costs a long net time in proportion to its slew. Most of such a net's
load is wire, and fill at the kit's spacing adds up to about 7% to it. The
driver's delay and its output slew both grow with the load, the delay about
three quarters as fast (``sg13g2_a22oi_1`` at 65 to 108 fF), so the driver
loses about 5% of the net's slew. The slower edge then costs each cell that
the net drives about 0.3 ns per ns of extra input slew, another 2%. A net at
slew S therefore loses about 0.07 S to fill. Release 2.1's worst fill-aware
path fits this. Its 81 fF net from an ``sg13g2_a22oi_1`` at 1.07 ns lost 8 to
10 ps to the 1 fF that fill 3 to 6 um away still added (run r58), so the fill
corridors had to trade that path's margin against Metal3. We want no single
net to be able to use up the releases' setup margin of 0.050 ns on its own.

The tables set a second bound. The cell tables run to 2.5 ns, but their last
steps are wide, and above 0.64 ns a delay is interpolated over 0.6 ns or more
of slew. The macros' input tables end sooner, although most of their pins
default to a 1.0 ns limit. The repairs after the clock tree aim 10% under the
limit, which also covers the fill's 7%, so a repaired macro input stays
inside its tables on the filled layout as well.

The period allows more than either bound. The ring and shift clocks have over
five times the core period, and neither the fill nor the tables depend on it,
so the three modes share one limit, and the flow, which repairs in the
functional mode, meets it for all of them.

======================================== ==================
Bound                                    Slew it allows
======================================== ==================
a tenth of the core period               0.75 ns
fill's cost (0.07 S) within the margin   about 0.7 ns
dense part of the cell tables            0.6408 ns
macro input tables (both macros)         0.5952 ns
======================================== ==================

The flow's repair keeps 10% under the limit after the clock tree and in the
ECO, and 20% on the global routes. OpenROAD's ``repair_design`` checks slew
without a clock's limits, so the flow also sets the value on the design in
its own sessions. Reset, test-mode and scan enable nets belong to no clock,
so the SDC's form does not reach them and sign-off holds them only to the
Liberty. The flow's repair reaches them too, except the nets that it keeps
untouched. On release 2.1's layout, 3,900 data nets are over the limit at
the slow corner in the functional mode (sign-off's electrical check on run
r59's database), and the worst reaches 2.14 ns. The 2.2 layout is repaired
to the limit from placement on. The reset and scan enable trees, which no
repair touches after placement, take groups of four above their leaves (two
above the scan tree's fourth level) and strong cells on the reset tree's
upper levels, and the ECO gives a kept tree net that is still over the limit
a stronger driver or a second one. In run r69 no pin is over the limit in
any mode or corner.

What the limit costs: release 2.1's RTL placed by the 2.2 flow takes
2,243,181 um2 of placed area with the limit against 2,162,413 um2 without it
(3.7% more, trial placements of 2.1's RTL), and 2.2's gated RTL, whose gates
take the load multiplexers, 2,204,381 um2 with it. The cells other than flops, the tree and the gates draw
5.70 mW in run r69 against 5.29 mW in 2.1 (r61). The limit's buffers are
most of both. They also crowd the repairs of the ECO's first round, which
left the router faults of run r69.

Last ECO stage
~~~~~~~~~~~~~~

A net that crosses a bank strip is routed round the strip's end, because
the strips block Metal1 to Metal4 and the widened straps take most of the
Metal5 and TopMetal1 tracks over them. Such a net is two to five times as
long as its span, and the repairs estimate it as a straight tree, so a net
that they leave under the limit can come out over it once routed.

The ECO therefore ends with a stage that mends what is left on the routed
database and routes only the nets that it changes, around the wires in
place (``flow/eco_last.tcl``). Each step is extracted again before the
next.

#. A clock gate whose latest register arrives after 2.9 ns at the slow
   corner moves to the tree net that brings its registers to the mean
   arrival, as the clock tree stage does on its estimates (Place in the
   clock tree). A leaf buffer that the moves leave with no load is taken
   out, as in the ECO rounds.
#. A data net with a load over 0.54 ns (the limit less the repairs' 10%)
   and a routed path of at least 300 um gets a ``buf_8`` halfway along its
   routed path to its slowest load, away from the macros, and the buffer
   drives the loads that are over. A clock net over the limit gives its
   slowest load a buffer of the driver's cell, with the trunk rule.
#. An output with less than 0.30 ns of setup at the slow corner has the
   drivers of its worst path sized up, one at a time, each to the size of
   its own cell that gives the output the most slack, while every other
   path keeps the setup margin and every endpoint the hold margin
   (``flow/output_paths.tcl``). The chip reads every output about 0.21 ns
   worse than the block's own timing (Timing models in the integration
   notes), and the rest of the margin is room for the fill and for the
   nets that the sizing routes again. The mode-decision response's output
   stage stands about 1,450 um west of its pins on the east edge, and its
   routes there were driven by ``buf_2``, ``inv_2`` and ``inv_4`` cells.
#. A hold endpoint under 0.05 ns at the fast corner gets a
   ``dlygate4sd1_1`` if its setup has 0.5 ns to spare. The fill takes
   about 20 ps more off hold than this extraction shows.

On run r86 the stage moved 24 gates, took out 5 leaf buffers, added 38
buffers, sized up 12 drivers of 11 mode-decision outputs (the worst,
``md_resp_data[163]``, from +0.055 ns to over +0.30 ns, and the worst of
the 11 at +0.316 ns once routed), added 37 delay cells and routed 192 nets
again without a router fault. Its own timing went from setup +0.03 ns and
hold -0.01 ns with 34 pins over the limit to setup +0.152 ns and hold
+0.038 ns with none.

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

The outline is a 1.5:1 rectangle of 2280 x 1520 um (3,465,600 um2), fixed
at RTL freeze. It is sized from the synthesis of the frozen RTL (run r02)
for 53% starting utilization, with the macros counted as cell area.

================================== ==============
Item                               Area
================================== ==============
8 strips of 784.48 x 64.36 um      403,913 um2
4 blocks of 416.64 x 118.78 um     197,954 um2
standard cells (r02)               1,187,124 um2
total                              1,788,991 um2
================================== ==============

At 53% the core must hold 1,788,991 / 0.53 = 3,375,455 um2, which as a
1.5:1 rectangle is 2250 x 1500 um. With a core margin of 10 um on every side
we round up to a die of 2280 x 1520 um, exactly 1.5:1. Its rows cover
2259.84 x 1496.88 = 3,382,709 um2, so the block starts at 52.9%.

The same area can also be checked with the cells alone. The macros and
their 5 um halos take 692,391 um2 and leave 2,690,318 um2 of rows, of which
the synthesized cells fill 44%. Scan flops, buffers, the clock tree and hold
repair, and in release 1.1 the spare cells, then grew the cells to
1,616,554 um2 in run r28. That is 60% of the free rows and 65.6% of the core
with the macros, inside the 68% that the layout settings allow.

Release 2.0 keeps this outline. Its synthesis with the macros fills 53.6% of
the rows at the start, a little above the 53% that the outline was sized
for, and its layout adds more cells than release 1.1's did. The table sorts
the cells of the final layouts by the part of the flow that made them, as
their instance names tell.

=============================== ========================== ==============================
Cells                           r28 (release 1.1)          r53 (release 2.0)
=============================== ========================== ==============================
synthesized logic, clock gates  49,000, 453,910 um2        50,000, 465,849 um2
and ties
registers                       13,850, 880,055 um2        14,022, 891,202 um2
``scan_en`` tree                none                       2,045, 32,269 um2
clock tree                      2,624, 49,326 um2          2,478, 63,413 um2
hold cells                      3,067, 27,521 um2          3,074, 30,816 um2
port, reset and repair buffers  23,207, 182,518 um2        21,676, 188,632 um2
spare clusters                  1,280, 23,224 um2          1,328, 24,095 um2
total                           93,028, 1,616,554 um2      94,623, 1,696,277 um2
=============================== ========================== ==============================

The registers and the synthesized logic grow with the RTL, as above. The
``scan_en`` tree is new, about 2,000 buffers (see Scan enable tree), where
release 1.1 had a chain of about 30 repair buffers. The clock tree is now
built of ``buf_8`` and ``buf_16`` alone, so it has fewer buffers but more
area. The port buffers are sized for their loads and are mostly ``buf_4``.
Hold repair adds about as many delay cells as in release 1.1, 1.82% of the
cell area against the 8% limit. The three ring clock spare clusters add 48
cells and 871 um2.

Run r53 places 2,162,413 um2 of cells and macros, 64% of the core, which the
floorplan check holds to the 68% of the layout settings. The clock tree,
hold repair and the ECO then bring the final layout to 67.9% of the core
with the macros and 63.1% of the free rows. The check does not apply after
placement.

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

The layout settings give the bands and margins, and the macro script snaps
each macro to the rows. In the r18 layout the bands lie as follows, with y
measured from the south edge.

=============================================== ==================== ==========
Band                                            y                    Height
=============================================== ==================== ==========
south band, collocated row at y = 98.3 um       0 to 298.6 um        298.6 um
lower bank group (banks 4, 5 below, 6, 7 above) 298.6 to 548.2 um    249.6 um
middle band                                     548.2 to 1183.1 um   634.9 um
upper bank group (banks 2, 3 below, 0, 1 above) 1183.1 to 1428.9 um  245.8 um
north band and core margin                      1428.9 to 1520 um    91.1 um
=============================================== ==================== ==========

Across the die every bank row is the same: a side margin of 120 um inside
the core margin, a west strip from x = 130.1 to 914.6 um, the central gap
and an east strip from x = 1365.6 to 2150.1 um.

The strips have all their pins on one long edge and block Metal1 to Metal4.
Every bank's read data, the write bus, addresses, enables and BIST nets
leave the channel of their group through the central gap or round the outer
ends of the strips. The first global route of run r03 overflowed by about
6,250 tracks, mostly at the mouths of the channels. From its congestion map
the bank channels and side margins were widened to 120 um and the north band
thinned to 80 um, among other changes, which took the excess to 270 tracks
on 253 edges with no edge short of real tracks. The sizes below follow from the nets that r03
counts and the track pitches of the layers. The vertical layers Metal2 and
Metal4 have a pitch of 0.48 um, the horizontal layers Metal3 and Metal5
0.42 um, and the global route after placement derates Metal2 to Metal5 to
70% of their tracks.

Central gap
  The gap takes what the die leaves:
  2280 - 2 x 10 - 2 x 120 - 2 x 784.48 = 451.04 um. That is
  2 x 451.04 / 0.48 = 1,879 vertical tracks, or 1,315 after the derate. In
  r03 about 430 nets pass beside the lower row of the upper group and about
  320 beside the upper row of the lower group, against the 550 estimated in
  the review (Sinter-MVM design review, R9). The gaps are therefore 33% and 24% full. The 430
  nets alone would need 430 / (2 x 0.7 / 0.48) = 147 um, and the rest of the
  gap holds cells.

Bank channel
  The channel holds the capture registers of both rows and the wires from
  the pins to the gap. Each capture strip is three rows (11.34 um) behind a
  5 um halo in the current placement, so the two take 32.7 um. The 430 nets that leave the upper
  channel come about half from each side of the gap, so some 215 run along
  each half of the channel on Metal3 and Metal5. At 2 x 0.7 / 0.42 = 3.33
  tracks per um that is 65 um. The 120 um channel leaves the remaining 22 um
  for the mouth, where the nets turn into the gap. Snapped to the rows the
  channels are 117.1 um (upper group) and 120.9 um (lower group).

Side margins
  The 120 um margins carry the nets that go round the outer ends of the
  strips, 2 x 120 / 0.48 x 0.7 = 350 vertical tracks each.

The macro and pin scripts find macros and pins by query, by master and
instance name.

Signals and the power grid use Metal1 to TopMetal1. TopMetal2 is left to the
chip.

Pins
~~~~

================================ ======= ===== =======
Interface                        Edge    Pins  Layer
================================ ======= ===== =======
``cs_``, ``fs_``                 west    562   Metal3
``md_``                          east    689   Metal3
``axr_``, ``axw_``               south   378   Metal4
clocks, resets, scan, ring, TAP  north   59    Metal4
================================ ======= ===== =======

The counts are those of the pin placement, the same in the r18 layout, with
1,688 signal pins in all. The west and east pins stand along the
middle band, from y = 597.2 to 1130.2 um, 50 um clear of the strips and next
to the port registers. The east edge is the densest, and its 689 pins at
0.42 um pitch take 289 um of those 533 um. On the south edge ``axr_`` keeps
to the west half and ``axw_`` to the east half. ``core_clk`` enters within
15 um of the middle of the north edge, and the other north pins may stand
anywhere along it.

Power grid
----------

The grid has Metal1 rails along the rows, Metal5 straps along the rows and
over the macros, where they also cross the macros' Metal4 supply pins, and
TopMetal1 straps from the north edge to the south edge.

=========== ===================== ==================================================
Layer       Shapes                Width and pitch
=========== ===================== ==================================================
Metal1      rails                 0.44 um, every row
Metal5      straps along the rows 2 um, a VDD and a VSS strap every 120.96 um
                                  (32 rows), each over a rail of its own net
Metal5      straps over macros    3 um, one of each net every 38 um, the first VDD
                                  strap 12 um from the macro's lower edge
TopMetal1   straps                6 um, one of each net every 80 um
=========== ===================== ==================================================

VDD and VSS each enter at five TopMetal1 taps on the north edge and five on
the south edge. A tap is the end of one of the top straps, chosen evenly
across the width (the integration notes give their positions). At
1.25 times the sustained power of run r59 (73.5 mW at the typical corner,
from the sign-off's power check) each rail carries about 77 mA, or 7.7 mA
a tap if the ten taps share it evenly. A 6 um TopMetal1 strap may carry 45 mA at
half its LEF limit, so the taps and top straps are far from their limit, and
the drop and the small vias near the taps size the grid.

Each rail reaches every top strap of its net through a stack of four-cut via
arrays, which keeps most of Metal2 to Metal4 under the straps free for
signals. Close to a tap, the rails of the edge rows also carry current
sideways from the untapped straps into the tapped one, so their stacks under
that strap carry about ten times the current of a stack elsewhere. Within
100 um of the north and south edges, the Via1 arrays under the tapped straps
therefore span the strap's 6 um with 14 cuts. This closes Metal2 under those
straps in the edge rows and leaves Metal3 and Metal4 as they were.

The requirement is 2% of the 1.08 V slow-corner supply, 21.6 mV per rail, at
1.25 times peak power. Static drop scales with current, so at peak power it
is 21.6 / 1.25 = 17.28 mV, which is 1.44% of the typical corner's 1.2 V.
That is the limit the sign-off's drop check gets, on the power of the
sustained run, which is the peak workload.

Supply current density at 1.25 times peak must stay within half the DC
limits of the technology LEF, for the 15-year life at 125 C.

============================ ================ =================
Layer                        LEF DC limit     Half, our limit
============================ ================ =================
Metal1                       1 mA/um          0.5 mA/um
Metal2 to Metal5             2 mA/um          1 mA/um
TopMetal1                    15 mA/um         7.5 mA/um
============================ ================ =================

Vias are held to half of their LEF values in the same way. The measured
figures are those of run r59, release 2.1's layout with its fill, on the
release testbench's workload.

=================================== ============== ============================= =============================
Figure                              Limit          r59                           Measured by
=================================== ============== ============================= =============================
static drop at peak power           17.28 mV       7.18 mV                       sign-off's drop analysis
drop at 1.25 times peak, VDD        21.6 mV        8.98 mV at (2258.2, 158.8)    own supply check
drop at 1.25 times peak, VSS        21.6 mV        8.96 mV at (2256.5, 1387.3)   own supply check
current density, VDD                half the LEF   69% of the limit, on Metal1   own supply check
                                                   at (2072.6, 1489.3)
current density, VSS                half the LEF   80% of the limit, on a        own supply check
                                                   TopVia1 cut at
                                                   (2026.4, 1395.6)
=================================== ============== ============================= =============================

The own supply check scales sign-off's drop analysis to 1.25 times the
power and measures current density segment by segment. Positions are in um.
In r59 the worst drop of VDD is at the south-east corner of the core, as in
r05 and r53, and that of VSS at the east end of the upper bank group, as in
r29 (beside bank 1 in r18), and not in the middle band as we first
expected. The worst current density is on VSS at a
single TopVia1 cut under the strap of a north tap, and on VDD in a Metal1
rail near the north edge. The drop and current maps of r59 are kept with
the run records.

Power budget
------------

Release 2.1 draws 73.51 mW on the sustained workload in sign-off's power
check (run r59). The check runs the testbench's ``workload`` run on the
final netlist and annotates every pin with the toggle rate and static
probability that the run gave it, over the whole run (944.588 us, 125,643
core cycles, as the sign-off configuration sets no window). It reads the
typical corner with extracted parasitics and defines no clock, so a clock
pin takes its own annotated activity like any other pin. A free-running
core clock pin reads 2.66028e8 toggles a second. The tables of this section
are printed by ``make power-budget`` (``scripts/power_budget.py``) from a
sign-off folder, here r59's, and the same command with ``POWER_BEFORE``
prints the before-and-after table of a later release.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

We share each leaf buffer out over the units of the flops and macros that
it drives. The rest of the tree, the logic, the repair, hold and port
buffers and the spare cells are not split by unit.

=================================== ===== ================== =============== ========= ========
Unit                                Flops Flops and gates mW Leaf buffers mW Macros mW Total mW
=================================== ===== ================== =============== ========= ========
crossbar and line store             6901  16.584             6.959           0.043     23.586
candidate builder                   3582  18.256             7.888           0.000     26.145
collocated fetch                    458   2.248              0.987           0.012     3.247
collocated compressor               450   2.230              0.972           0.008     3.210
control, ring and BIST              2627  0.882              0.125           0.000     1.007
upper clock tree, logic and buffers                                                    16.315
total                                                                                  73.510
=================================== ===== ================== =============== ========= ========

Flops and their clocks
~~~~~~~~~~~~~~~~~~~~~~

The check counts a stopped clock pin as stopped. The 2,030 configuration
capture flops (``u_control.u_capture``) have their clock pins annotated at
2117 or 8469 toggles a second and draw 3.8 nW each on average, of which
about 0.7 nW is leakage, and
the 2,313 response queue flops whose gates never open on the workload draw
0.09 uW each. Only the flops on the free-running core clock draw full clock
power.

=================================== ====== ========= =========
Clock pin (r59)                     Flops  Power mW  Each uW
=================================== ====== ========= =========
core clock, free-running            7,447  37.74     5.07
core clock, gated, capture flops    2,030  0.008     0.004
core clock, gated, other            1,847  2.41      1.31
core clock, gated, never opened     2,313  0.20      0.087
ring clock, 20 MHz                  551    0.50      0.91
=================================== ====== ========= =========

The free-running group holds 160 spare flops, which draw 0.93 mW. Spread
over all 13,637 core flops, the flops' 40.78 mW comes to about 22 fJ a flop
and cycle. That average only looks like the clock-pin energy of a flop
clocked on every cycle.

A free-running ``sg13g2_sdfrbpq_1`` takes 5.07 uW on average, 37.7 fJ of
internal energy per cycle. ``make power-trace`` (``scripts/power_trace.tcl``)
puts one flop in the timer with the kit's typical Liberty and no clock, as
the check does, and sets the activity of its pins.

=============================================== ===================
Case (``make power-trace``, CLK slew 0.1 ns)    Internal energy per
                                                core cycle
=============================================== ===================
free-running, D and Q held at 1                 42.58 fJ
free-running, D at 1 and Q at 0                 21.18 fJ
free-running, D and Q at 0.5                    31.73 fJ
free-running, Q changing on 1 in 10 cycles      38.24 fJ
capture flop, CLK at 8469 toggles a second      0.0002 uW in all
stopped clock                                   0
=============================================== ===================

The CLK pin of the scan flop has seven internal power groups with a
``when`` condition and one without. With ``SCE`` low, the conditions that
can hold are ``D & RESET_B & !SCE & Q`` and ``!D & RESET_B & !SCE & !Q``.
Each of them, and the group without a condition, gives 10.7 to 11.1 fJ an
edge at small slew. The check weights each group by the probability of its condition,
taken from the static probabilities of its pins as if they were
independent, and adds the group without a condition at full weight. So a
quiet flop whose D and Q agree pays both groups, 43 fJ a cycle, a flop
whose D and Q sit at 0.5 pays one and a half, 32 fJ, and the state that no
condition covers pays the default group alone, 21 fJ. The Q pin's arcs
related to CLK (one with ``SCE``, one with ``!SCE`` and one without a
condition) add energy only when Q changes, about 65 fJ for each change of
Q together with D and the scan data pin. The energy barely depends on the
clock slew: a held flop takes 43.4, 42.6, 43.0 and 44.7 fJ at 0.05, 0.1,
0.2 and 0.4 ns. The mean of 37.7 fJ over the free-running flops is that of
flops whose D and Q mostly agree and seldom change.

Note that Liberty's group without a condition can also be read as the
default for the states that no condition covers. Read that way, a quiet
free-running flop would take about 21.6 fJ a cycle in place of 43. We keep
the check's counting for this budget and for every later figure, so that
releases are compared on the same terms.

Register groups
~~~~~~~~~~~~~~~

A register group is the flops of one module instance, down to the third
level of the hierarchy. The clock runs for the mean CLK toggle rate over the
free-running one. A flop's output changes on a far smaller fraction of
cycles, which is a lower bound for the fraction of cycles on which a gate
in front of it would have to open.

=============================== ===== ================================================ ============ =========== ========
Register group                  Flops Clock                                            Clock runs % Q changes % Power mW
=============================== ===== ================================================ ============ =========== ========
u_builder                       1800  1800 free-running                                100.0        0.8         8.874
u_builder.complete              1285  1285 free-running                                100.0        0.6         6.507
u_xbar.u_writeback              1093  788 free-running, 305 gated                      86.8         7.3         5.710
u_xbar.u_md_request             676   676 free-running                                 100.0        0.5         3.586
u_xbar.g_bank[n].u_bank         600   600 free-running                                 100.0        0.5         2.914
u_col_fetch                     454   454 free-running                                 100.0        0.8         2.220
u_compressor                    446   446 free-running                                 100.0        0.2         2.203
u_xbar                          378   378 free-running                                 100.0        1.0         1.998
u_builder.scalers[n].scale      230   230 free-running                                 100.0        17.4        1.491
u_builder.lanes[n].unit         232   232 free-running                                 100.0        3.9         1.204
spare flops                     166   160 free-running, 6 ring clock                   96.9         0.0         0.926
u_xbar.g_response[n].u_response 3894  2313 gated, stopped, 1542 gated, 39 free-running 2.3          0.2         0.858
u_xbar.u_cs_request             130   130 free-running                                 100.0        0.2         0.664
u_xbar.u_fs_request             130   130 free-running                                 100.0        0.1         0.652
u_control.u_pending             410   410 ring clock                                   15.0         0.0         0.351
u_control.u_bist                33    33 free-running                                  100.0        0.0         0.189
u_builder.merge                 35    35 free-running                                  100.0        0.8         0.181
other groups of u_control       58    42 ring clock, 16 free-running                   38.5         0.0         0.129
u_control.u_node                46    46 ring clock                                    15.0         5.2         0.067
u_control.u_tap                 45    45 ring clock                                    15.0         0.0         0.039
u_control.u_capture             411   406 gated, 5 free-running                        1.2          0.0         0.031
other groups of u_col_fetch     4     4 free-running                                   100.0        0.0         0.023
other groups of u_compressor    4     4 free-running                                   100.0        0.0         0.023
reset synchronizers             4     2 free-running, 2 ring clock                     57.5         0.0         0.013
u_control.u_capture.g_stream[n] 1624  1624 gated                                       0.0          0.0         0.005
=============================== ===== ================================================ ============ =========== ========

The groups of the builder, the completion stage, the crossbar, the
collocated fetch and compressor and the BIST controller are free-running
and change on under 3% of cycles (the scalers' pipeline on 17%). The 305
gated write-back flops run on 52.6% of cycles and the response output
stages on 3.3%. The response queues never open and the capture banks open
only on a commit or a frame start.

Clock tree
~~~~~~~~~~

The core clock tree of r59 has 2,591 cells from the ``core_clk`` port down,
clock gates included, and takes 27.09 mW. Level 1 is driven by the port.
The first three levels carry the macro lead (two delay cells) and the
trunks, and the 12 macro gates hang at level 4. Over four fifths of the
tree's power is in levels 10 and 11, the last buffers above the flops,
nearly all ``buf_8``. The 1,912 leaf buffers, which drive flops or macros,
take 17.46 mW, and the 472 buffers above them 9.19 mW.

===== ===== ================================== =========== ============ ========
Level Cells Cell types                         Internal mW Switching mW Power mW
===== ===== ================================== =========== ============ ========
1     2     1 dlygate4sd1_1, 1 buf_16          0.023       0.032        0.055
2     2     1 buf_16, 1 dlygate4sd2_1          0.024       0.044        0.068
3     3     3 buf_16                           0.061       0.179        0.239
4     13    12 slgcp_1, 1 buf_16               0.046       0.035        0.080
5     2     2 buf_16                           0.039       0.064        0.103
6     5     4 buf_16, 1 buf_8                  0.092       0.238        0.329
7     19    10 buf_16, 9 buf_8                 0.281       0.269        0.550
8     40    23 buf_16, 9 buf_8, 8 slgcp_1      0.557       0.548        1.104
9     145   107 slgcp_1, 19 buf_8, 19 buf_16   0.728       0.933        1.662
10    293   233 buf_8, 60 buf_16               2.039       3.190        5.229
11    1651  1596 buf_8, 54 buf_16, 1 antennanp 9.954       7.384        17.340
12    416   326 buf_8, 80 slgcp_1, 10 buf_16   0.266       0.067        0.333
all   2591                                     14.109      12.983       27.093
===== ===== ================================== =========== ============ ========

By gate branch, almost the whole tree is free-running. A branch holds the
gates of one wrapper, which the tree builder may split into copies, the
buffers below them and their flops and macros. The 80 spare gates drive
nothing and draw only their clock pins.

================================================= ===== ======= ======= ===== ============ ========
Branch                                            Gates Buffers Tree mW Sinks Clock runs % Sinks mW
================================================= ===== ======= ======= ===== ============ ========
free-running part                                 0     1242    25.780  7447  100.0        37.735
u_xbar.u_writeback.u_gate                         5     64      0.704   305   52.6         1.957
u_xbar.g_response[n].u_response.g_out[n].u_gate   30    253     0.263   1542  3.3          0.455
spare gates                                       80    0       0.160   0                  0.000
u_xbar.g_response[n].u_response.g_queue[n].u_gate 45    393     0.090   2313  0.0          0.201
u_control.u_capture.g_stream[n].u_bank_gate       28    342     0.056   1624  0.0          0.005
u_xbar.g_bank[n].u_bank.u_sram.u_gate             8     0       0.017   8     1.6          0.043
u_control.u_capture.u_active_gate                 7     90      0.014   406   0.0          0.002
u_col_fetch.u_l1.u_gate                           1     0       0.003   1     5.1          0.006
u_col_fetch.u_l0.u_gate                           1     0       0.003   1     5.1          0.006
u_compressor.u_stage0.u_gate                      1     0       0.002   1     1.5          0.004
u_compressor.u_stage1.u_gate                      1     0       0.002   1     1.5          0.004
================================================= ===== ======= ======= ===== ============ ========

Macros
~~~~~~

Each macro's clock passes through its own gate, enabled by its access, so
the macro sees a clock edge only when it is read or written.
``make macro-access`` counts those edges on the workload with a module
bound into the testbench's SRAM models, over the same window as the power
check, and multiplies them by the master's own ``A_CLK`` energies at the
typical corner (``A_MEN & !A_WEN & A_REN`` for a read, ``A_MEN & A_WEN &
!A_REN`` for a write).

=============================== ===== ============== ======== ==============
Macros (``make macro-access``)  Count Reads each     Writes   Power each
                                                     each
=============================== ===== ============== ======== ==============
line store banks 0 and 4        2     1,917, 1,921   480      0.105 mW
line store banks 1, 2, 5 and 6  4     720 or 721     480      0.055 mW
line store banks 3 and 7        2     2,881, 2,876   480      0.145 mW
collocated                      2     4,794          1,560    0.187 mW
staging                         2     960            960      0.060 mW
=============================== ===== ============== ======== ==============

Over the run's 960 blocks the eight banks take 13.0 reads and 4.0 writes a
block in all, a collocated macro 5.0 reads and 1.6 writes, close to the six
accesses of Collocated and staging accesses, and a staging macro one of
each.

================= ===== ======= ======== =============== ================
Macro             Count Read pJ Write pJ Counted mW, all Sign-off mW, all
================= ===== ======= ======== =============== ================
256x32_c2_bm_bist 4     26.006  33.4496  0.4953          0.0199
64x64_c2_bm_bist  8     39.0507 50.4983  0.7211          0.0432
================= ===== ======= ======== =============== ================

Sign-off's check gives the 12 macros 0.063 mW. It takes an enabled edge's
energy as the clock pin's toggle rate times the probability of the
``when`` condition, which it forms from the static probabilities of
``A_MEN``, ``A_WEN`` and ``A_REN``. Because the clock toggles only on access
cycles, the access fraction is counted twice. Bank 0 of r59 has ``A_CLK``
at 5.075e6 toggles a second and ``A_MEN`` and ``A_REN`` high 1.91% and 1.53%
of the time, so its clock pin is given 0.07 uW where its 1,917 reads and 480
writes take 104.9 uW (``make power-trace``). The rest of the check's figure
is the address and data pins.

Sign-off's ``[power] macro_mw`` adds a fixed power to every instance of a
master, so we set one averaged figure per master from the count: 0.0901 mW
for ``RM_IHPSG13_1P_64x64_c2_bm_bist`` and 0.1238 mW for
``RM_IHPSG13_1P_256x32_c2_bm_bist``. The collocated and staging macros share
the 256x32 figure, although a collocated macro takes three times the power
of a staging macro. The check still adds its own figure for the other pins.
The pending list keeps the check's macro analysis as a fault of the
command, with both figures. The energies come from the macros' typical
Liberty alone, so the macro figures are estimates.

Release 2.1 counted the same way
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the counted macro figures in the configuration, we ran the power and
drop checks again on r59's database, from a build folder whose backend,
synthesis, hand-off and flow folders link into r59's build
(``signoff run signoff/mvm.toml --only power,ir -j 4 --out
build/so_power21``). Both checks passed. The instance table is r59's line
for line, and only the macro figure moves.

=============================== ========== ============
Figure                          r59        so_power21
=============================== ========== ============
power                           73.51 mW   74.73 mW
macros                          0.063 mW   1.279 mW
flops                           40.86 mW   40.86 mW
clock tree and gates            27.30 mW   27.30 mW
static drop, VDD                7.18 mV    7.24 mV
static drop, VSS                7.17 mV    7.22 mV
=============================== ========== ============

The 74.73 mW of so_power21 is release 2.1's power as a later release will be
counted, so 70% of it is 52.31 mW on the same workload.

Expected savings
~~~~~~~~~~~~~~~~

A gated group's flops and the leaf buffers that drive them draw clock
power only on the cycles on which the gate opens, when the gate sits above
the leaves. A gate at a leaf saves the flops alone. The enable fractions
will come from the gated RTL on the workload, so the table gives the
saving with each gate open on a quarter and on a half of the cycles.
Resizing takes half of the internal power of the free-running leaves,
since ``buf_4`` has half the internal energy of ``buf_8`` per transition in
the kit's Liberty, and overlaps the gating rows, because a gated leaf
switches less anyway. Release 1.1's tree of mostly ``buf_4`` leaves took
6.92 mW less than 2.0's (runs r56 and r53).

==================================== ===== ======== =============== =========== =================== ===================
Change                               Flops Flops mW Leaf buffers mW Q changes % Saving, open 25% mW Saving, open 50% mW
==================================== ===== ======== =============== =========== =================== ===================
candidate builder                    2297  11.750   5.088           2.74        12.628              8.419
completion stage                     1285  6.507    2.801           0.60        6.980               4.654
crossbar                             2741  13.769   6.374           0.57        15.107              10.071
collocated fetch                     458   2.243    0.987           0.82        2.423               1.615
collocated compressor                450   2.225    0.972           0.17        2.398               1.599
BIST                                 35    0.201    0.081           0.00        0.212               0.141
all planned groups                   7266  36.694   16.303                      39.748              26.499
leaf buf_8 and buf_16 halved in size                16.874                      4.839               4.839
==================================== ===== ======== =============== =========== =================== ===================

Gating the planned groups alone brings 2.1's 74.73 mW (so_power21) to 70%
if their gates open on at most 58% of cycles. Outside the
planned groups there remain the 160 spare flops on free-running leaves
(0.93 mW) and the buffers above the leaves, which gates placed toward the
root would also reduce.

The budget rests on the typical corner and on activity without glitches, as
sign-off's check does. The macro count ran on the RTL of this branch, whose
only change from 2.1's RTL is the ``test_mode`` connection of the builder and
completion stage, held low in the workload, and its bank 0 count equals the
rising edges that the check annotated on the netlist (2,397). The own
supply check was not run again at 1.25 times 74.73 mW.

Register clock gating
---------------------

Release 2.2 puts the core clock's register groups whose load enable is low
on most cycles behind clock gates, written in the RTL. Each group gets one
``mvm_clock_gate`` with ``test_mode`` on its test enable, and its registers
load their next value on every edge of the gated clock. We chose the RTL
over the synthesis tool's own gating for three reasons. The tool leaves a
register that the flow keeps by name with its load multiplexer, and every
register here is kept for sign-off and equivalence. Its gates would not
pass through the wrapper, whose test enable opens them for scan. And the
rules below choose enables by source and timing, group by group, which the
tool does not do.

A group is gated under these rules:

- Its enable covers every cycle in which a register of the group may
  change. A synchronous clear or priority term belongs to the enable, and
  where the enable is wider than the load term the old hold arm stays in
  the code, so the next value equals 2.1's next-state function whenever the
  gate is open.
- No enable comes in the same cycle from an input pin of the mode-decision
  port or from a response ready. Port registers that sample their pins every
  cycle stay free-running.
- The enable's slack at the slow corner covers the gate's clock lead over
  its registers plus 0.050 ns (Enable timing, below).
- Only ``core_clk`` groups are gated. The 551 ring flops take 0.50 mW and
  stay on ``ring_clk``.
- A group has at least about six flops, because a gate costs about 2 uW of
  its own at full rate.

Gates by unit
~~~~~~~~~~~~~

The 71 new gates hold 5,556 flops, so 104 of the block's gates clock
registers or macros (33 in 2.1, 83 spare gates aside). The open fraction is
the share of the workload's cycles on which the enable is high, estimated
from 2.1's activity (run r59) and for the crossbar from a count on the
workload. The saving is 2.1's power of the group times the closed fraction,
less 2 uW a gate.

===================== ===== ===== =========================================== ========== ==========
Unit                  Gates Flops Main groups (enable)                        Open       Saving mW
===================== ===== ===== =========================================== ========== ==========
candidate builder     19    1,766 neighbours (start or an above or            1 to 40%   8.05
                                  collocated beat), list buffers (a lane's
                                  write), temporal candidates, lanes and
                                  sequencers (running and phase)
completion stage      11    1,210 factor table by list (a table write),       0.2 to 26% 5.57
                                  records by list (a record write), held
                                  request values (a completion request),
                                  targets (a change), fill sequence
crossbar              30    1,967 bank capture (``read_q``), request queue    0.4 to 56% 9.34
                                  entries (an accepted request at their
                                  write pointer), issue records, write-back
                                  rows by ``row_q``, left column and corner,
                                  block pointer
collocated fetch      5     236   held beat (a pushed R beat), burst issue    0.01 to 1% 1.16
                                  (an AR offer), job base, half tracking,
                                  beat count
collocated compressor 5     346   W data (``read_p2``), entry queue (a staged 0.01 to 2% 1.68
                                  entry), row base, AW address, beat counts
BIST controller       1     31    sequencer (a request, a run, a clear or an  0 in func  0.18
                                  access strobe)
all                   71    5,556                                                        26.0
===================== ===== ===== =========================================== ========== ==========

The saving counts the flops alone. The buffers below a gate stop with it,
which the tree's figures show (Power of release 2.2, below).

Groups left ungated
~~~~~~~~~~~~~~~~~~~

=================================================== ===== ======== ===============================================
Registers                                           Flops 2.1 mW   Reason
=================================================== ===== ======== ===============================================
``u_builder.list_data``                             256   1.53     loads every cycle; an enable would change its
                                                                   value in cycles where nothing reads it
``u_builder.scalers[n].scale``                      230   1.49     a pipeline with no load term; an exact enable
                                                                   would compare each stage behind the ROM and the
                                                                   multiplier (+0.18 ns in 2.1)
request ``payload_q`` and ``front``, three ports    302   1.60     ``payload_q`` samples the pins; ``front`` loads
                                                                   on the grant, which ends on 2.1's worst path
``s2_record``, ``s3_record``, ``col_hold``, bank    220   1.2      copies that load every cycle with no hold arm,
``addr_q``, list registers of ``u_xbar``                           or an enable on the grant itself (R30)
completion products (``product_*``, ``write_*``)    75    0.42     follow the configuration, which changes on a
                                                                   frame start that the stage cannot see
fetch ``r_data`` and the R and B port registers     137   0.66     port registers, free-running by rule
fetch ``col_data``, compressor ``capture``          128   0.60     load the macro output every cycle
spare flops                                         160   0.93     kept on free-running leaves for metal-only
                                                                   changes
groups under six flops                              about 0.5
                                                    100
=================================================== ===== ======== ===============================================

Place in the clock tree
~~~~~~~~~~~~~~~~~~~~~~~

A gate of more than 96 registers is copied at its registers, and every copy
clocks at most 64 of them (Clock tree). Each copy therefore stands at the top
of a branch of about eight leaves, two levels above them, and the whole
branch stops when it closes. The clock tree stage then moves every split
gate, and every gate whose registers miss the mean arrival of all registers
by more than 0.1 ns, to the tree net whose arrival brings its registers to
that mean. So a gate's depth follows from the depth of the branch below it,
and its clock leads its registers by 0.4 to 0.9 ns. No gate was held nearer
the leaves for its enable, since every enable has over 2 ns of slack there.

The trunk rule follows the tree through each gate. The net that carries a
gate, its ``GCLK`` net and the buffer nets between it and the leaf buffers
are drawn at double width and spacing, and the fill keeps its trunk distance
from them. The own clock check walks the tree the same way and measures each
of these nets, and its bad case ``clock_gate_no_rule`` (a gated branch whose
``GCLK`` net lacks the rule) must fail. On release 2.2's clock tree this
rules 911 nets: 133 carry a gate and 659 lie below one.

On the routed wires the gated branches arrive later than the clock tree
stage estimates. The builder's gates hang from leaf buffers and three buffer
levels follow each gate, for 60 to 64 registers, so their registers arrive
up to 0.4 ns after the latest ungated register. The ECO's last stage moves
every gate whose latest register is over 2.9 ns to the tree net that brings
its registers to the mean arrival again (Last ECO stage). On run r86 the
latest register arrives at 3.196 ns under fill-aware timing, over the
3.0 ns limit, since no tree net with room under the fanout limit lies early
enough near those gates. A gated branch one level shallower needs the clock
tree stage again.

The leaves are ``buf_4`` where their clock pins stay under 0.20 ns of slew
at the slow corner, and ``buf_8`` elsewhere (14 of 1,955 leaves on run r65's
tree). A ``buf_4`` has half the internal energy of a ``buf_8`` per edge. The
register tree arrives about 0.09 ns later for it, which the lead cells ahead
of it take back, so the insertion delay does not grow by that amount.

Enable timing
~~~~~~~~~~~~~

The clock tree stage of run r65 times every gate's enable at the slow
corner against its own clock, with the tree built and the lead included.
The worst enable of each unit:

===================== ===== ==================================== ==========
Unit                  Gates Worst enable                         Slack ns
===================== ===== ==================================== ==========
completion stage      21    ``target_gate``                      +2.085
candidate builder     38    ``amvp_buffer_gate``                 +2.779
collocated compressor 8     ``u_queue_gate``                     +3.104
crossbar              32    ``u_writeback.u_pointer_gate``       +3.243
collocated fetch      7     ``u_ar_gate``                        +3.293
BIST controller       1     ``u_sequencer_gate``                 +5.430
===================== ===== ==================================== ==========

The counts include the copies. The figures are placement estimates, and
sign-off's gating check at every corner holds the routed ones.

Equivalence with release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make equiv-2.1`` synthesizes release 2.1's RTL beside the current one and
compares the two netlists register by register, with every clock gate read
as the load enable of its registers and ``scan_en`` and ``test_mode`` held
at 0. It passes only when every paired register and every output is equal
and the objects of one release alone are exactly the committed list, which
holds the new gates. ``make equiv-2.1-bad`` must see two faulty gates fail at
exactly their registers (a gate without its clear term, and one shut on a
burst too early).

Release 2.2 also changes one function. A frame start of mode decision takes
effect from behind a request for its frame that waits at the head of the
queue (Sinter-MVM interface, FRAME_START), where release 2.1 stalled the
port. That change adds no register, and the 2.1 side of the comparison
carries it as a patch (``tests/cases/equiv_gating/frame_start.patch``), so
that every register is still compared. The faulty gates are compared with
release 2.1 itself.

The proof covers the functional and BIST modes. It does not cover the
enable's timing or glitches on a gated clock, which the layout's timing
holds, nor scan capture or the test enable, which the scan shift
simulation of the final netlist covers.

Power of release 2.2
~~~~~~~~~~~~~~~~~~~~

Sign-off's power check of run r69, on the same workload and with the same
per-master macro figures as release 2.1's recount (so_power21, run r61),
gives 32.37 mW: 31.15 mW in the cells' own table and 1.216 mW of counted
macro power. That is 43.3% of 2.1's 74.73 mW, so the target of 70% is met
with 20 mW to spare. ``make power-budget`` with ``POWER_BEFORE`` gives the
table by class of cell (the macro rows are the check's own figure for the
other macro pins; the counted 1.216 mW comes on top in both releases).

==================================== ========= ========= ========
Figure                               2.1 (r61) 2.2 (r69) Change
==================================== ========= ========= ========
flops                                40.86 mW  15.01 mW  -63%
clock tree buffers                   27.02 mW  9.84 mW   -64%
clock gates                          0.28 mW   0.54 mW   +94%
other cells                          5.29 mW   5.70 mW   +8%
flops of the candidate builder       18.26 mW  4.89 mW   -73%
flops of the crossbar and line store 16.38 mW  6.97 mW   -57%
flops of the collocated fetch        2.24 mW   1.06 mW   -53%
flops of the collocated compressor   2.23 mW   0.54 mW   -76%
flops of the control, ring and BIST  0.81 mW   0.62 mW   -24%
==================================== ========= ========= ========

The flops saved most, through the gates. The tree saved through two causes:
the gated branches stop with their gates (the free-running part of the tree
fell from 1,242 buffers and 25.78 mW to 408 buffers and 8.37 mW), and the
leaves are ``buf_4``. The other cells grew by 0.4 mW, mostly the buffers of
the data slew limit. By level of the core clock tree:

===== ================ ================ =================================
Level 2.1 (r59) mW     2.2 (r69) mW     2.2 cells
===== ================ ================ =================================
1-5   0.545            0.619            23, the lead cells and the root
6-8   1.983            2.892            201, 114 of them gates
9     1.662            1.236            259, 108 of them gates
10    5.229            2.760            675, 355 ``buf_4``
11    17.340           2.534            1,569, 1,503 ``buf_4``
12    0.333            0.229            160
all   27.093           10.270           2,887
===== ================ ================ =================================

The ungated flops now take 10.29 mW of the 15.01 mW, the response and
write-back ports' gates and the configuration banks most of the rest.

Metal fill
----------

The kit's density rules are chip rules, but an 800 um window of the chip can
lie wholly inside the block, and the abstract obstructs Metal1 to TopMetal1
over the whole outline, so a chip fill that works from the abstract leaves
the block empty. Release 2.0's GDS held no fill. Metal1 to Metal5 missed the
kit's 35% global minimum (Metal2 15.58%, Metal4 18.04%), and Metal2 and
Metal4 missed the 25% window minimum in all 15 windows (integration notes,
run r53). From release 2.1 the block therefore fills itself, in a flow stage
of its own after the ECO round (``flow/fill.tcl``), before the extraction,
the views and the GDS. The stage writes the final database, and the DEF and
the GDS carry the same shapes. The fill is floating, stands on the kit's
fill datatype (22) in the GDS, and leaves TopMetal2, the chip's layer,
empty.

Shapes
~~~~~~

The fill follows the kit's layout rules document (SG13G2 Layout Rules,
sections 5.18 Metal(n=1-5):filler and 5.23 TopMetal1:filler). On Metal1 to
Metal5 a fill shape is 1.00 to 5.00 um wide (MFil.a1, MFil.a2), 0.42 um from
other fill (MFil.b) and at least 0.42 um from the layer's metal (MFil.c). On
TopMetal1 it is 5.00 to 10.00 um wide and 3.00 um from other fill and from
TopMetal1 (TM1Fil.a to TM1Fil.c). Fill also keeps 1.00 um (4.90 um on
TopMetal1) from the bipolar marker TRANS, which the block does not draw.

The kit's two decks disagree on the least width and space. Its Magic deck
checks 1.0 and 0.42 um, as the document gives them. The rule values of its
KLayout deck say 2.0 and 0.6 um, but the main deck reads neither value (it
checks MFil.a2, MFil.c and TM1Fil.a1, TM1Fil.c), and its extra rules, which
check 1.0 and 0.42 um, are left out of sign-off for a block of over 10,000
cells. The fill of release 2.1 already follows the document, so its shapes
stand. Because no deck that sign-off runs measures the least width and
space, our own check (``make check-fill-rules``) measures MFil.a1 and MFil.b
on Metal1 to Metal5 and TM1Fil.a and TM1Fil.b on TopMetal1, on the fill
datatype of the final GDS, and fails on any marker. Run r59's GDS gives
none, on 451,775 shapes.

The flow platform's rules do not fit this block. Their 5 x 2 um Metal1
shapes kept 1.0 um from other metal need 4.0 um of a 3.78 um row, which has
3.34 um between its rails, and they fill TopMetal2. We write our own
(``flow/fill_rules.tcl``).

=========== ========================================= ============ ============ =====================
Layer       Shapes                                    Between      To metal     Placed by
=========== ========================================= ============ ============ =====================
Metal1      up to 5 x 2.5 um, at least 1 x 1 um       0.42 um      0.42 um      the fill command
Metal2      bands 1 to 5 um wide, at most 5 um long   0.42 um      0.42 um      ``scripts/fill_pack.py``
Metal3      bands 1 to 5 um tall, at most 5 um long   0.42 um      0.42 um      ``scripts/fill_pack.py``
Metal4      as Metal2                                 0.42 um      0.63 um      ``scripts/fill_pack.py``
Metal5      as Metal3                                 0.42 um      0.63 um      ``scripts/fill_pack.py``
TopMetal1   10 x 10 um down to 5 x 5 um               3 um         3 um         the fill command
TopMetal2   none, the chip's layer
=========== ========================================= ============ ============ =====================

A Metal1 shape is at most 2.5 um tall, so that it fits between the rails of
a row at 0.42 um from each (3.34 - 2 x 0.42 = 2.50 um). It goes over the
filler cells and the gaps between cells, and never into a cell.

The router's fill command places its shapes on a grid of its own in each
free area. On release 2.0's routing it reached only 34.84% on Metal2 and
32.73% on Metal3 with the best shape lists we tried, under the kit's 35%.
Metal2 to Metal5 are therefore packed by ``scripts/fill_pack.py`` (KLayout).
It takes the free area at the layer's distance from all metal, keeps what
a 1 um square covers, and lays bands along the layer's routing direction,
anchored on each channel's own edges, largest heights first. Each band is cut into pieces at
most 5 um long, 0.42 um apart, on the 5 nm grid. It fills 5 points more
Metal2 and 4.8 points more Metal3 than the fill command, which places the
Metal1 and TopMetal1 shapes.

Where fill does not go
~~~~~~~~~~~~~~~~~~~~~~

* Inside the SRAMs' obstructions, which cover Metal1 to Metal4 over each
  macro's outline. Their own layouts hold their metal there, and draw no
  Metal5 or TopMetal1, so Metal5 and TopMetal1 fill passes over them
  between the straps.
* Within 0.5 um of the outline, so that the chip's metal up to the outline
  keeps the kit's 0.42 um from it. The margin between core and outline is
  filled.
* Within 0.42 um of any wire, pin, supply strap or rail on Metal1 to
  Metal3, 0.63 um on Metal4 and Metal5 and 3 um on TopMetal1 (Distance to
  signal wires, below).
* In the clock trunk corridors. The trunks' double spacing (0.42 um on
  Metal2 to Metal5) equals the kit's fill space, so it keeps nothing away,
  and a routing blockage does not stop the fill command. Each trunk net
  keeps fill 1 um away on its own layer and 0.5 um away on the layers just
  below and above, because fill over and under a wire adds to its
  capacitance as much as fill beside it. With the gated branches ruled
  the trunk nets cover much of Metal3 and Metal4, and corridors a few um
  wide take those layers under the kit's 35%. The corridors stand as temporary supply wires while the fill command runs and
  as a keep-out file for the packer, and the stage then deletes any shape
  left inside them.
* In the corridors of the worst paths, chosen by slack under the fill-aware
  timing below. The nets of every slow setup path under 0.15 ns keep fill
  3 um away on their own layer and 1.5 um away one layer each side. After
  the first round, the nets of the paths still under 0.08 ns keep it 6 um
  away on every layer, since fill several um away still slows their long,
  weakly driven nets. The stage times the filled layout, widens the
  corridors and fills again, for up to three rounds.

Density budget
~~~~~~~~~~~~~~

The targets are 36% over the block and 26% in every window on Metal1 to
Metal5, and at least 1 point under the maxima (60% and 75%). We first
counted the area that fill can reach, where a 1 um square fits 0.42 um from
all metal and outside the SRAMs (``make fill-reach``, on run r53's layout).
It is an upper bound, since it takes no space between fill shapes.

=========== ========== ============ ====================
Layer       Drawn      Reachable    Drawn + reachable
=========== ========== ============ ====================
Metal1      30.85%     22.42%       53.28%
Metal2      15.58%     30.91%       46.50%
Metal3      22.97%     16.82%       39.79%
Metal4      18.04%     37.16%       55.19%
Metal5      19.95%     27.99%       47.94%
TopMetal1   26.76%     27.22%       53.98%
=========== ========== ============ ====================

Metal1 reaches 16.98% of the outline over the filler cells alone, so 36%
is in reach there. Metal3 is the tight layer. Its free area lies in the
channels between horizontal wires on a 0.42 um track pitch, and a channel
takes a 1 um band only where four tracks next to each other are empty.
With the packer's spacing and only the trunks kept out, Metal3 reached
37.1%, and every corridor comes off that. This is why Metal2 and Metal3
keep fill at the kit's 0.42 um from signal wires (Distance to signal
wires, below). The corridors that the timing needs take Metal3 to about
35.6%, so its 36% target is not reached, and wider corridors took it under
the kit's 35% (run r58). The other layers reach their targets. The figures
of release 2.1, with fill 0.42 um from the wires on every layer, are in the
density table of the integration notes (run r59).

Activ, GatPoly and TopMetal1 keep their rules without fill of their own.
The filler cells carry Activ and GatPoly, which reach 35.81% (35 to 55%)
and 20.47% (at least 15%) in run r53. Activ is only 0.81 points over its
minimum, and nothing fills it. TopMetal1 met its 25% minimum with its
straps (26.76%), and is filled as well to keep it clear of that minimum.

Distance to signal wires
~~~~~~~~~~~~~~~~~~~~~~~~

Fill counted as ground adds capacitance to a wire beside it, and the added
part falls off quickly with the distance. The extraction rules give a
minimum-width Metal3 wire between Metal2 and Metal4 0.0946 fF/um with
neighbours 0.42 um away on both sides, and 0.0735 fF/um with them 1.68 um
away, where the table levels off. Of the 0.021 fF/um that neighbours at
0.42 um add, 59% is left at 0.63 um, 41% at 0.735 um, 30% at 0.84 um and
under a fifth at 1.05 um. Metal2 and Metal4 between their neighbouring
layers keep about half of it at 0.63 um, and Metal5, with no layer close
above it, about 60%. A wider distance costs density, though, since a
channel then needs room for a 1 um shape and twice the distance.
``make fill-reach``, given ``--space`` in ``FILL_REACH_FLAGS``, counts what
each distance leaves on release 2.1's routing (upper bounds, drawn plus
reachable, in percent of the outline):

=========== ========== ========== ==========
Layer       0.42 um    0.63 um    0.84 um
=========== ========== ========== ==========
Metal1      53.28      49.18      45.56
Metal2      46.50      38.21      32.27
Metal3      39.79      34.98      31.87
Metal4      55.19      49.11      44.17
Metal5      47.94      43.12      39.70
=========== ========== ========== ==========

The packer fills about three quarters of the reachable area on Metal2,
Metal3 and Metal5 and two thirds on Metal4. So at 0.63 um Metal3 cannot
reach the kit's 35% even in the bound, and Metal2 would end near 32%. Both
keep 0.42 um. Metal4 and Metal5 can give up some of their fill, and at
0.84 um both would fall to about the kit's 35%. We ran the fill stage on
release 2.1's routed database (run r59's ``unfilled.odb``) with Metal4 and
Metal5 at 0.42, 0.63 and 0.735 um, the last being the widest at which the
count above keeps both near 36%, and every other layer as before. The
stage's own fill-aware timing picks the path corridors in each run, and the
capacitance is that of its final extraction, with fill as VSS wires against
without.

================================ ============== ============== ==============
Metal4 and Metal5 distance       0.42 um (2.1)  0.63 um        0.735 um
================================ ============== ============== ==============
Metal1 block / sparsest window   44.20 / 42.90  44.23 / 42.91  44.24 / 42.91
Metal2 block / sparsest window   38.11 / 31.70  38.16 / 31.70  38.19 / 31.74
Metal3 block / sparsest window   35.62 / 30.40  35.63 / 30.40  35.65 / 30.41
Metal4 block / sparsest window   41.86 / 32.13  38.20 / 28.84  36.43 / 27.36
Metal5 block / sparsest window   40.77 / 29.94  37.54 / 28.11  35.99 / 27.49
Slow setup, trunk corridors only -0.2242 ns     -0.0915 ns     -0.0470 ns
Slow setup, stage's last round   +0.0479 ns     +0.0491 ns     +0.0500 ns
Slow setup, fill timing check    +0.0487 ns     +0.0500 ns     +0.0509 ns
Endpoints under 0.15 ns          32             30             29
Signal net capacitance added     7.30%          6.19%          5.77%
Clock net capacitance added      11.01%         9.35%          8.70%
================================ ============== ============== ==============

The run at 0.42 um gave run r59's fill shape for shape. The check's figure
at 0.42 um is r59's own, and the others come from ``make check-fill-timing``
in the functional mode at the slow and fast corners. At 0.63 um hold is
+0.347 ns at the slow and +0.120 ns at the fast corner (r59: +0.346 and
+0.119 ns). The stage's own timing runs about 1 ps under the check's. The
capacitance figures come from the stage's nominal extraction. Sign-off's
parasitics comparison gave 7.06% on r59, so only the differences between
the columns count.

We keep Metal4 and Metal5 fill 0.63 um from their metal. Much of what fill
costs the worst paths is on these two layers. With only the trunks kept
clear, the worst path loses 283 ps to fill at 0.42 um and about 150 ps at
0.63 um, and the path corridors then take fewer nets (716 and 163 in the
two tiers, against 738 and 174). Slow-corner setup reaches the +0.050 ns
margin on 2.1's routing (+0.050006 ns), and the fill adds 6.19% to the
signal nets instead of 7.30%. Both layers keep more than 37.5% over the
block and 28% in every window. At 0.735 um Metal5 drops under its 36%
target for less than 1 ps more. Metal1 was tried at no other
distance, because its shapes are sized to fit between the rails at
0.42 um, and TopMetal1 keeps the kit's 3 um. Note that the sparsest windows
of Metal4 and Metal5 now lie under 30%, below which the layout rules
(Metal(n=1-5):filler, note 1) expect the sheet resistance of minimum-width
lines to rise by 10%. Metal5 was at 29.94% already in release 2.1, and the
extraction models the effect in neither case.

These are release 2.1's figures. Release 2.2 regates the clocks and routes
again, so its layout is new, and its fill stage, density and fill-aware
timing are run and recorded again on it with these distances.

Timing with fill
~~~~~~~~~~~~~~~~

The installed extractor, which sign-off, the flow and the hand-off SPEF
use, takes its surroundings from signal wires, supply wires and cell
shapes and does not read the DEF's fill (design review, R25). So sign-off's
timing of the filled layout is fill-blind. The project's own check
(``make check-fill-timing``) times a copy of the final layout in which
every fill shape is a VSS supply wire. It reads that extraction for late
analysis and the plain one for early analysis, at every corner and mode,
so data and launch clocks see the fill for setup and capture clocks do
not, and the reverse for hold. Counting fill as ground everywhere would not
be a bound, because it also delays the capture clocks. The clock check,
the flat timing of the views and the chip-level check read the same pair,
and the hand-off SPEF is the fill-aware one. The margins of the releases
hold there: slow-corner setup at least +0.050 ns, hold at least 0,
insertion delay at most 3.0 ns and clock pin slews within the SDC's
limits. In run r58, corridors wide enough to keep +0.050 ns took Metal3
under 35%, and release 2.1's corridors leave setup 1.3 ps short of the
margin (+0.0487 ns). With Metal4 and Metal5 fill 0.63 um from their metal
the same routing meets it (Distance to signal wires, above).

A later metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~

The fill command neither deletes nor avoids fill that is already there, and
new shapes beside kept ones can merge past the kit's 5 um. A metal-only
change like release 1.2's also routes nets that had no wires before. Such
a change therefore deletes all fill on the layers that it routes
(``flow/fill_clear.tcl`` with ``FILL_LAYERS``), routes, and runs the fill
stage again with ``FILL_LAYERS`` set to those layers, so every other layer
keeps its fill exactly. The fill stage refuses a database that already
holds fill on a layer it fills (``make fill-refusal`` shows it, and shows a
refill of Metal2 and Metal3 that leaves the other layers' fill unchanged).
The layer comparison of such a change counts the fill datatype on its
metal's mask.

Spare cells
-----------

A bug found after tape-out should cost a few metal masks and not a full
set, so the layout carries spare cells that a metal-only change can wire
in. They are placed by ``flow/spares.tcl`` right after the first global
placement, before scan stitching and the clock tree, and fixed there, so
the incremental placement settles the logic round them and no later
legalization moves them. There are 80 clusters on the core clock and three
on the ring clock, one beside each ring unit that a fix is likely to touch.
The stage writes ``spare_cells.txt`` in the flow's build folder (handed
off as ``mvm_spares.txt``). It lists every cluster with its clock, band,
centre and distance to the middle of the TAP, the ring node and the ring
side of the BIST, then the nearest ring clock cluster of each of those units, the spare
share of each band's cell area, and every instance with its cell, lower
left corner and band.

Content
~~~~~~~

A cluster follows the mix of the synthesized netlist, which is mostly
AND-OR-invert logic (14,891 ``a22oi`` of the 51,209 logic cells that r18's synthesis gave, besides 12,313 inverters),
inverters, NAND, NOR and XOR, and adds what a small fix of this block would
need beyond gates: a mux for a new select on a register's input, a strong
buffer for a new long wire, two flops for a new state bit or a pipeline
stage, and a clock gate for a new enable.

================== ===== ===================================================
Cell               Count Typical use
================== ===== ===================================================
``sdfrbpq_1``      2     a new state or pipeline bit, the block's own flop
``slgcp_1``        1     a new enable of a register group
``buf_8``          1     a new wire across a band, or a load split
``mux2_1``         1     a new select on a register's input
``xor2_1``         1     a compare or a parity, an inversion by a control bit
``a22oi_1``        1     the netlist's commonest gate, for an AND-OR term
``a21oi_1``        1     an extra term on a condition
``o21ai_1``        1     the same in OR-AND form
``nand2_1``        2     plain logic
``nor2_1``         1     plain logic
``inv_1``          2     polarity
``tielo``          1     the cluster's own tie low
``tiehi``          1     the cluster's own tie high
================== ===== ===================================================

The 83 clusters are 1,328 cells and 24,095 um2, about 1.5% of the cell
area. Each takes two rows of about 38 um.

Placement
~~~~~~~~~

Each band gets a share of the 80 core clusters in proportion to its cell
area at the first global placement, with at least two, so that every band
keeps between 1 and 2% of its cell area in spares. We first shared them
half by free area and half by the registers of the units below, but that
left the two bank groups, whose central gaps hold much logic and few such
registers, at under 0.8% (run r37). Within a band the clusters still go
where a change is most likely: the candidate builder, the response and
request ports, the write-back path, the compressor and control. Sites on a
20 um grid are scored by the number of registers of those units within
120 um, and the best are taken first, no two closer than a spacing that
shrinks from 0.7 times the even spacing until the band has its quota.

The clusters keep 25 um from every macro, which also keeps them out of the
40 um gaps between the collocated macros, and stay out of the bank channels
over the whole width of the core, mouths included, because the channels
carry the buses from the pins to the central gap.

Ring clock clusters
~~~~~~~~~~~~~~~~~~~

Release 1.2 used the inverter and the AOI gate of ``spare_08``, in the south
band, for its change to the ring side of the BIST. The placer had put the
test access port, the BIST controller and the ring side of the BIST in the
south band, in the strip between the collocated macros and bank 4, and not
in the north band. With about 100 registers they scored below the AXI
logic, so the nearest cluster was 350 um from the gates, and no spare flop
was on the ring clock. A fix of the BIST status crossing needs a ring clock
flop.

So the ring units ``u_control.u_tap``, ``u_control.u_node`` and
``u_control.u_bist_ring`` each get a cluster of their own, found by query
where the placer has put them. After the first global placement the stage
takes the middle of each unit, the cell with the least total distance to
the unit's other cells, and places the cluster at the nearest site to it
that keeps clear of the macros, the channels, the capture regions and the
core clusters. The cluster's centre must be within 100 um of the middle,
and the stage fails otherwise. The ring clusters have the same cells as the
others, but their flops and clock gate take ``ring_clk``. They are named
after the core clusters (``spare_80`` to ``spare_82``), so a metal change
that looks for the nearest cluster by name finds them too.

We take the middle cell and not the centroid because the ring side of the
BIST keeps its synchronizers and handshake flops beside the TAP but sends
its fail bits out towards the macros. Its 20 flops span over a millimetre,
and their centroid lies in a bank channel far from any of them (run r37).

Ties, clock and scan
~~~~~~~~~~~~~~~~~~~~

Every input of a spare gate goes to the cluster's own ``tielo``, so a
change that uses the gate cuts a wire of a few micrometres. The outputs
are open. The flops and the clock gate take their cluster's clock and join
that clock's tree like any other register, so each hangs on the nearest
leaf and a change can use one without new clock wiring. Their clock pins
are joined to the clock port's net before the tree is built, so that leaf
belongs to the ungated tree and never to a port or bank clock gate's
branch. A change that needs a gated register must gate it with the
cluster's own clock gate, not move it to another gate's leaf. Their reset is
tied to the cluster's ``tiehi``, their data input low, and their scan enable
is ``scan_en``.

The spare flops join the scan chains, stitched by location with the rest.
The core clusters' flops go into chains 0 to 6. The ring clusters' flops go
into the ring chain, each after its nearest flop but never ahead of the
second place, so the head of the ring chain stays as it is stitched without
them. A flop that a change puts to use is then already on a chain, and the
test program only needs new patterns, not new scan wiring. The chain's own
checks (scan shift of the final netlist, the floorplan check's chain count)
need no exception.

The gates and ties are marked don't-touch so that no repair sizes, moves or
removes them. The flops and clock gates are left free, because the tree
builder stops at a flop that it may not touch.

Design for test
---------------

Scan
~~~~

The design is full scan in at most eight chains. No chain mixes the two
clock domains, so the ring domain has a chain of its own, and no chain ends
on the first stage of a synchronizer. The ring chain starts with a
rising-edge flop, the first in its stitching order (in the current layout
the first stage of the ring reset synchronizer, ``u_ring_reset.meta``), and
the TAP's falling-edge output register ``tap_tdo`` comes second. With half
of the 40 ns shift period as its budget, ``scan_in[7]`` could not meet a
falling-edge flop at the head. The falling-edge register shifts the same bit
as the flop ahead of it, so the ring chain shifts one cycle fewer than it
has flops. Flops are swapped for scan flops after
the floorplan and stitched by location after a first global placement, and
``scan_en`` gets a buffer tree (below). In run r53 the 14,188
flops, 166 of them spares, form six core chains of 1,948 flops, one of
1,949 and one ring chain of 551, which holds the six flops
of the ring clock spare clusters. Release 1.1 had 14,010 flops in chains of
1,923 or 1,924 and a ring chain of 547 (run r28).

Scan enable tree
~~~~~~~~~~~~~~~~

``scan_en`` enters on the north edge and must reach about 14,100 scan
enable pins (the scan flops, and the spare clusters' flops and clock
gates). Left to the placer's repair it became a chain of small buffers
about 30 deep, 16.5 ns from the pin to the farthest flop at the slow
corner (run r37). We give it a tree of its own in ``flow/scan_enable.tcl``,
which placement sources once the scan chains are stitched and the
incremental placement has settled the flops, and hold it to 5 ns at the
slow corner so that it settles within an eighth of the 40 ns shift period.

The kit's fanout limit of 8 sets the cluster size. The stage splits the
placed scan enable pins into groups of at most eight by halving the longer
side of their box, puts a buffer at the centre of each group, and repeats
on those buffers until eight or fewer are left. The root buffer stands at
their centre, and a trunk of ``buf_16`` with one buffer at the pin and one
at least every 400 um runs down from the pin and across to it. Every tree
buffer and net is marked don't-touch, and ``scan_en`` is don't-touch
through both global placements before it, so that no repair turns it into
a chain. The tree is built after the placements because the placer does
not keep a trunk's buffers spread along it. Legalization only moves the
buffers to nearby legal sites.

The sizes follow from the density. About 14,100 pins on some 2.8 mm2 of
free core give one pin per 200 um2, so a leaf of eight covers a square of
about 40 um, and each level up covers eight times the area. Wire is taken
at 2.07 ohm and 0.173 fF per um, the placement estimate of the platform.
The delay of a level counts the wire into its buffers and the buffers
themselves, at the slow corner.

====== ========= ======= ============ ============= ========== ===========
Level  Cell      Count   Net span     Wire per net  Load       Delay
====== ========= ======= ============ ============= ========== ===========
trunk  buf_16    5       340 um       340 um        75 fF      0.85 ns
root   buf_16    1       the core     2,800 um      500 fF     0.2 ns
4      buf_16    4       900 um       2,200 um      450 fF     0.6 ns
3      buf_8     28      320 um       800 um        250 fF     0.5 ns
2      buf_8     221     110 um       300 um        80 fF      0.3 ns
leaf   buf_4     1,763   40 um        120 um        60 fF      0.3 ns
====== ========= ======= ============ ============= ========== ===========

The sum is about 2.8 ns. Levels 4 and 3 are the slow ones, because the
wires into them run up to a millimetre. That leaves over 2 ns for routing
detours and extraction. The placement stage writes its own estimate to
``scan_enable_place.txt``, and the views' scan enable session measures the
routed figure at every corner (``scan_enable_<corner>.txt``).

In run r53 the stage built 2,045 buffers for 14,271 loads: 1,784 ``buf_4``
leaves, 223 and 28 ``buf_8``, four ``buf_16``, a ``buf_16`` root and a trunk
of five ``buf_16`` over 1,734 um. The routed tree reaches the farthest scan
enable pin (``u_xbar.g_bank[2].u_bank.capture[36]$_DFFE_PP0P_/SCE``) 3.634 ns
after the pin at the slow corner, against 2.891 ns estimated at placement
and the 5 ns limit.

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
  share of cell area, and a check that the layout draws no TopMetal2,
* the next state of every register of the collocated fetch in the final
  netlist against the RTL, from matching states, with the RTL's arrays paired
  by element (``make check-next-state``). Sign-off's rtl check reads an
  unpacked array such as ``desc_discard [4]`` as a vector with element 0 in
  its top bit, and pairs the array's registers with the netlist's by means of
  its own. On run r82 it paired ``desc_discard`` by the vector's bit numbers
  and read 144 registers of the unit as differing; on run r84 it passed.
  With ``desc_discard`` paired that way, the own check fails at exactly
  those 144 registers (``make check-next-state-bad``), so it guards the unit
  whichever way sign-off pairs it.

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
design and the floorplan and scan target check. The layout figures of each
run are in the run records (Runs).
