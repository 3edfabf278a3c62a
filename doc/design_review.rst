Sinter-MVM design review
========================

The plan was read against the requirements by working concrete cases through
it and recomputing its budgets. Each finding below is a fault shown by a
failing case. All of them are fixed in the plan and the interface
specification, and each is covered by a testbench run (``+test=NAME``) or a
run of the flow.

First reading
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - 2NxN at block (10, 20). AMVP neighbour B1 of the lower PU lies inside
       the upper PU, so its list needs the upper PU's chosen vector, which
       did not exist when all lists were built. Nx2N fails the same way
       through A1. AMVP requests also lacked the target reference index, so
       any index but 0 was scaled wrongly.
     - high
     - AMVP requests name the list and target index. The lower or right PU's
       AMVP requests carry the first PU's motion, and a completion stage
       adds it to a list prebuilt without it, within five cycles.
     - lists, latency
   * - R2
     - With one lane the loop of write-back, 90 lane cycles, responses,
       decision and the next write-back leaves mode decision about 26 of
       the 128 cycles.
     - medium
     - ``LANES`` is 2 to 4. The sustained run's mode-decision model spends
       a stated decision time of 40 cycles before each write-back.
     - workload (``block_cycles`` at most 128)
   * - R3
     - ``core_rst_n`` falls after W beat 5 of a 16-beat burst while the
       interconnect runs on. The next burst's beats complete the old one and
       every later burst is shifted. On the read side stale R beats become
       row-0 data.
     - high
     - ``core_rst_n`` is the AXI ports' reset, and the interconnect must be
       reset with it (integration notes).
     - core_reset
   * - R4
     - A frame start after 9 of a stream's 18 configuration writes activates
       half new and half old factors. A ring reset during an update or a
       handshake activates a partial bank or a garbled word.
     - high
     - A commit register written last. A frame start takes only a committed
       bank and waits otherwise. A ring reset clears the commit, and the
       ring-side handshake registers are reset synchronously to
       ``ring_clk``.
     - config, ring_reset
   * - R5
     - Coarse search asks for stream 1's block (0, 0) while mode decision is
       at stream 0's block (118, 67). With no frame in the request, the
       seeds come from stream 0's row and factors, and the left-column flops
       pass stream 0's last block off as a neighbour.
     - high
     - Every request names its frame. A request for a frame that has not
       started waits for its frame start and row-0 fill. The left-column
       flops and the collocated halves carry frame and row.
     - frames
   * - R6
     - Stream 0's last row is still draining (60 beats, at least 240 cycles)
       when stream 1's frame start arrives, and its last bursts go to stream
       1's base address.
     - high
     - Each fetch and each staged row latches stream, base address and row
       when it opens.
     - axi
   * - R7
     - Fine search holds its response ready low for 1,000 cycles. Its reads
       in flight sit in capture registers common to all ports, so the
       builder and the other ports either overwrite them or wait, which
       breaks the block budget or deadlocks.
     - high
     - A response buffer on each port, and a bank read for a port only when
       its buffer has room for every beat in flight. Lists come from the
       list buffer.
     - stall
   * - R8
     - Port register, address register, SRAM input edge, capture register,
       crossbar register and output register make six edges to the client's
       sample, one over the bound.
     - high
     - No crossbar register. The bank mux feeds the port output register
       (3.0 to 4.2 ns at the slow corner). Latency is defined in edges.
     - latency, placed timing of the capture-to-port paths
   * - R9
     - With all eight strips in the north, the gap between the west and
       east stacks carries about 1,616 signals over 1,461 to 1,588 vertical
       tracks.
     - high
     - Bit masks tied high, one common write bus, BIST data from pattern
       nets, and two bank groups facing the middle band, so each central gap
       carries about 550 signals.
     - global route of the first placed floorplan, with its congestion map
   * - R10
     - ``tap_tdo`` changes on the falling edge of the 50 ns ``ring_clk``, so
       a 25 ns output budget leaves -0.5 ns.
     - high
     - A quarter-period budget for ``tap_tdo``.
     - sign-off timing of ``tap_tdo`` in every mode
   * - R11
     - The early macro clock was sized from the address hold (0.85 ns).
       Data and mask pins need 1.03 to 1.09 ns at the slow corner, which
       leaves -0.15 ns there and -0.05 ns at the fast corner.
     - medium
     - The macro clock pins lead their launching registers by at least
       1.1 ns slow and 0.48 ns fast. Masks tied high, BIST data from pattern
       nets.
     - hold at both corners on every macro pin after the clock tree, and
       the hold-cell share of cell area

Second reading
--------------

The fixed plan was read again for the cases that the first fixes opened.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Id
     - Failing case
     - Severity
     - Outcome in the interface specification
     - Covered by
   * - S1
     - A valid/ready output whose ready pin may only feed a register cannot
       hold a beat while ready is low and still move it exactly once.
     - high
     - A ready input may reach its own channel's valid and data register
       enables through one level of logic. Beats move exactly once.
     - stall, axi
   * - S2
     - AMVP lists are built before the target reference index is known, so
       a request for any other index finds no list.
     - high
     - Mode decision announces the ten target indices of block n with the
       write-back of block n-1 (``md_wb_refs``), and those of block 0 with
       the frame start (``md_req_refs``). A request for another index gets
       the mismatch flag.
     - lists
   * - S3
     - A scaled candidate can exceed the 12-bit components of a slot.
     - high
     - Components stay at 16 bits through scaling and pruning. AMVP
       candidates are returned at 16 bits, and merge candidates that do not
       fit are flagged in bit 54.
     - lists
   * - S4
     - The completion stage cannot bring back a temporal candidate that
       pruning dropped from the prebuilt list.
     - high
     - The completion stage keeps A, B and the scaled temporal candidates
       with their availability and makes the selection with the first PU's
       motion.
     - lists
   * - S5
     - A seed set needs the L0 and L1 entries of one block from one
       single-port macro, two reads, so it cannot be returned within five
       edges.
     - high
     - The two collocated macros hold L0 and L1 entries, with row halves
       alternating, so one read gives both. The spatial beat comes from the
       line store and flops, the temporal beat from that read.
     - latency
   * - S6
     - The left-column flops carry no column tag, so a seed set for a block
       ahead of mode decision takes the wrong left neighbour.
     - medium
     - Left-column and corner flops are tagged with their block and used
       only for block ``P + 1``.
     - frames

Change of the collocated macros
-------------------------------

The fix of S5 changes the architecture. The collocated macros were a
ping-pong pair holding one row each and are now split by list, each with two
row halves of 128 words. We worked these cases through the new scheme.

* A fill of row ``y + 2`` now uses both macros together with the reads of
  row ``y + 1``. Client reads have priority over fills. A row fill needs 120
  write cycles per macro, and the builder needs that row only 120 block
  periods later (15,360 cycles at 128 a block), while client reads take
  about six cycles of every 128. A fill can only be late if the memory holds
  back its R beats for most of a block row.
* A read of a row that is still being filled waits for the fill of its row,
  as before, and is not counted as contention-free.
* A read of a released row returns unavailable entries, because a half is
  only refilled after its row is released.
* A fill burst in flight at a frame start completes and is discarded, and
  the new frame starts filling rows 0 and 1.
* Memory BIST covers both halves of every macro, since it addresses all 256
  words.

None of these cases failed, and no further change was needed.
