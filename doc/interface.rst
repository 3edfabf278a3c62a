Sinter-MVM interface
====================

This is what the block ``mvm`` shows at its ports and registers. A testbench
written from this page alone must be able to predict every response, or say
where the order between two requests is free and what each order gives.

Terms
-----

Picture geometry
  A coded picture is 1920 x 1088 luma samples, 120 x 68 blocks of 16x16. A
  block is also the coding tree block, so ``CtbLog2SizeY`` is 4. Each picture
  is one slice and one tile. Block ``(x, y)`` has raster index
  ``n = 120 * y + x``.

4x4 entries
  The motion of a picture is kept per 4x4 unit. Entry ``e`` of a line is the
  4x4 column ``e`` (0 to 479). Block ``(x, y)`` covers columns ``4x`` to
  ``4x + 3``.

Frame
  One stream's picture. A frame is named by its stream (0 to 3) and a parity
  bit, which mode decision flips at each frame start of that stream. Requests
  carry both.

Write-back pointer ``P``
  The raster index of the last block of the current frame whose four
  write-back beats have all been accepted, or -1 after a frame start.
  The block that mode decision works on is ``P + 1``.

Motion entry (64 bits)
~~~~~~~~~~~~~~~~~~~~~~

======= ============ =================================================
Bits    Field        Meaning
======= ============ =================================================
11:0    ``mv0x``     L0 vector, x, two's complement, quarter samples
23:12   ``mv0y``     L0 vector, y
35:24   ``mv1x``     L1 vector, x
47:36   ``mv1y``     L1 vector, y
50:48   ``ref0``     L0 reference index, 7 when L0 is not used
53:51   ``ref1``     L1 reference index, 7 when L1 is not used
63:54   ``cost``     best cost, not interpreted by the block
======= ============ =================================================

An entry with ``ref0 = ref1 = 7`` is intra or unavailable. The block itself
writes the *unavailable entry*, all zero except ``ref0 = ref1 = 7``, wherever
a slot has no data. Two entries have *equal motion* when bits 53:0 are equal.
Mode decision must write zero vectors in a list whose index is 7, and the
block does the same in every candidate it returns, so this comparison is the
one of ITU-T H.265 (same lists used, same vectors and indices in each).
``predFlagLX`` of an entry is ``refX != 7``.

Collocated entry (32 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~

======= ======== ====================================================
Bits    Field    Meaning
======= ======== ====================================================
13:0    ``mvx``  vector, x, two's complement
27:14   ``mvy``  vector, y
31:28   ``ref``  reference index in the collocated picture's list, 15 when unused
======= ======== ====================================================

Each block of a collocated row has an L0 entry and an L1 entry. The
*unavailable collocated entry* is ``32'hF000_0000``.

Response beat
~~~~~~~~~~~~~

A beat is 256 bits, four 64-bit slots, slot ``s`` in bits ``64s+63:64s``.
A response is one or two beats, and ``*_resp_last`` marks the last.

Clocks and resets
-----------------

============== ====== =========================================================
Port           Dir    Description
============== ====== =========================================================
``core_clk``   in     core clock, 133 MHz (7.518 ns)
``core_rst_n`` in     core reset, low active; also the reset of both AXI ports
``ring_clk``   in     ring and test access port clock, 20 MHz, asynchronous to ``core_clk``
``ring_rst_n`` in     ring reset, low active; also TRST of the test access port
``test_mode``  in     1 during scan test (shift and capture), 0 otherwise, memory BIST included
``scan_en``    in     scan shift enable
``scan_in``    in     8 scan chain inputs
``scan_out``   out    8 scan chain outputs
============== ====== =========================================================

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. ``test_mode = 1`` bypasses both
synchronizers and forces every clock gate open.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Both resets must be held low for at least 3 ``ring_clk`` periods and 20
``core_clk`` cycles, so at least 150.4 ns. That covers the two synchronizer stages of
either domain, the 3-cycle port pipelines, and one full ring-to-core
handshake, whose slower side is the ring.

What a reset does
~~~~~~~~~~~~~~~~~

``core_rst_n`` alone
  Every core register returns to its reset value, but for the macros' BIST
  fail bits (see Resets and BIST). No frame is active, ``P``
  is -1, the committed configuration banks of all four streams are cleared,
  the list buffer, response buffers and request queues are empty, both
  collocated halves are empty and an AXI burst in flight is dropped. The
  AXI interconnect must be reset with it (see the integration notes). The
  ring keeps running. A commit whose handshake was in flight is captured
  again after the reset only if the reset asserts before a ring edge has
  sampled the core's acknowledge at 1, because its request then stays up on
  the ring side. Once the ring side has sampled the acknowledge it drops the
  request, and the commit is lost with the core's banks. For example, the
  core captures at core edge C, a ring edge 40 ns later samples the
  acknowledge, and a core reset 60 ns after C leaves no bank and no request.
  STATUS bits 7:4 show which streams hold a captured bank after the reset,
  and software must commit the others again.

``ring_rst_n`` alone
  The ring node, the pending bank, the commit, the BIST request and status
  and the test access port return to reset. A commit whose request has risen
  (edge ``W + 1``, STATUS latency) before ``ring_rst_n`` falls is captured
  whole, and one whose COMMIT write had not yet taken effect is lost. The
  core keeps running with the banks it has already captured.
  The core takes a bank only in the first core cycle in which its
  synchronized commit request reads 1, and the ring reset clears the pending
  bank and stream one ring edge after it drops the request. A commit that a
  ring reset meets is therefore captured whole or not at all, and never from
  a cleared bank.

During either reset every ready and valid output of that domain is 0, and
``ring_out_frame`` is 0. A port accepts nothing while its logic is in reset,
and for 2 cycles after its synchronized reset ends. Ring words taken in at
the 1st and 2nd ring edge after ``ring_rst_n`` rises are dropped. At the 3rd
and 4th a word may be dropped, passed on unchanged without effect, or
handled, so the ring master sends its first word at the 5th. The test access
port does not wait. It follows ``tap_tms`` from the first ring edge after the
synchronized ring reset ends, as IEEE 1149.1 expects after TRST. Valid outputs stay 0
until the first transfer. Fields that are constant by this specification
(AXI lengths, sizes, burst types and strobes) are driven at all times.

Port timing
~~~~~~~~~~~

Every synchronous port has a budget outside the block. The budget counts
from the block's reference arrival of the port's clock, which is the mean
clock arrival over every rising-edge register of that clock, each register
taken midway between its early and late arrival, at the corner being timed.
Macro clock pins, clock gates and dividers are not counted as registers. The
chip clocks its own registers beside the block at the reference arrival
after the edge at the block's clock pin. An input must then reach its pin
within the budget after that edge, and an output gives the chip the budget
from its pin to the capturing register, both against the same edge.

================================================= ============== ==============
Ports                                             Input          Output
================================================= ============== ==============
``cs_*``, ``fs_*``                                3.4 ns         3.4 ns
``md_*``                                          4.9 ns         4.9 ns
``axr_*``, ``axw_*``                              3.0 ns         3.0 ns
``ring_in_*``, ``ring_out_*``, ``tap_tms``,       25 ns          25 ns
``tap_tdi``
``tap_tdo``                                                      12.5 ns
``scan_in``, ``scan_out``                         half a period  half a period
================================================= ============== ==============

A scan pin's half period is that of its own chain's clock.

The timing closes the budgets at the register nearest that mean, the
reference register, and its arrival is the figure that the chip balances
to. For ``core_clk`` it lies within 0.01 ps of the mean, and for
``ring_clk`` within 7.5 ps, which is small against the ring's 25 ns
budgets. The figures below are those of the layout handed off, run r86.
They count from the clock edge at the block's pin, driven as the
constraints drive it (an ``sg13g2_buf_4``).

========== ================= ==================== =====================
Clock      Corner            Reference arrival    Mean over registers
========== ================= ==================== =====================
core_clk   slow_1p08V_125C   2.493 ns             2.493 ns
core_clk   typ_1p20V_25C     1.620 ns             1.620 ns
core_clk   fast_1p32V_m40C   1.113 ns             1.113 ns
ring_clk   slow_1p08V_125C   1.161 ns             1.169 ns
ring_clk   typ_1p20V_25C     0.759 ns             0.765 ns
ring_clk   fast_1p32V_m40C   0.532 ns             0.532 ns
========== ================= ==================== =====================

Client ports
------------

Three client ports take requests and return responses in request order:
coarse search (``cs_``), fine search (``fs_``) and mode decision (``md_``).
Every transfer is a valid/ready handshake on a rising edge of ``core_clk``.

Every input and output of a client, AXI, ring or test port is registered at
the port, with no logic between the pin and the register. There are two
exceptions. A ready input reaches its own channel's valid registers, and on
a response port its select registers, through a few gates, because
the sender must know in the same cycle whether its beat was taken. Nothing
else uses the ready pin, and a response ready reaches no data select and no
clock gate enable. The response data and last outputs leave through a 2:1
select of two ``core_clk`` registers that a ``core_clk`` register drives, so
they still change only after a rising edge of ``core_clk``. The test access
port's ``tap_tms`` and ``tap_tdi`` feed its state and shift registers
directly, as IEEE 1149.1 requires.

Request channel
~~~~~~~~~~~~~~~

==================== ===== ======= ================================================
Port                 Width Ports   Description
==================== ===== ======= ================================================
``*_req_valid``      1     all     request valid
``*_req_ready``      1     all     request accepted when both are 1
``*_req_kind``       3     all     request kind (table below)
``*_req_stream``     2     all     frame: stream
``*_req_parity``     1     all     frame: parity
``*_req_x``          7     all     block column, 0 to 119
``*_req_y``          7     all     block row, 0 to 67
``md_req_pu``        3     md      prediction unit, 0 to 4
``md_req_list``      1     md      reference list of an AMVP request
``md_req_ref``       3     md      target reference index of an AMVP request
``md_req_motion``    64    md      first PU's chosen motion (completion requests)
``md_req_refs``      30    md      target indices of the first block (frame start)
==================== ===== ======= ================================================

===== ================ ======= ===== ===================================================
Kind  Name             Ports   Beats Response
===== ================ ======= ===== ===================================================
0     ``READ_ABOVE``   all     1     the four above entries of block (x, y)
1     ``READ_COL``     all     1     the collocated L0 and L1 entries of block (x, y)
2     ``SEED``         all     2     spatial and temporal seeds of block (x, y)
3     ``MERGE``        md      2     merge list of PU ``md_req_pu``
4     ``AMVP``         md      1     AMVP list of PU, list and target index
5     ``FRAME_START``  md      1     acknowledge of a frame start
6, 7  reserved         all     1     the unavailable beat
===== ================ ======= ===== ===================================================

The *unavailable beat* is four unavailable entries. A search port (``cs_``,
``fs_``) answers kinds 3, 4 and 5 with it, and every port answers 6 and 7 with
it. Such a request has no other effect.

Response channel
~~~~~~~~~~~~~~~~

=================== ===== =================================================
Port                Width Description
=================== ===== =================================================
``*_resp_valid``    1     beat valid
``*_resp_ready``    1     beat taken when both are 1
``*_resp_last``     1     last beat of the response
``*_resp_data``     256   the beat
=================== ===== =================================================

A beat stays unchanged while ``valid`` is 1 and ``ready`` is 0, and moves on
exactly once per handshake. After a handshake the port shows its next beat in
the following cycle if it holds one, and ``valid`` falls only when it holds
none, so a client that keeps ``ready`` high takes one beat per cycle. The port
never waits a cycle after ``ready`` rises. A port keeps a buffer of four beats
behind its output register, and a bank
or collocated read is issued for a port only when its buffer has room for
every beat in flight, so a port held not ready stalls only itself.

Latency
~~~~~~~

Latency is counted in rising edges of ``core_clk`` from the edge that accepts
the request to the edge at which the client, holding ``ready`` high, samples
the first beat. Without contention (the port's response buffer empty, no
other port or unit using the same memory in those cycles, and the data
ready, as defined per kind below) the latency of every kind is at most 5.
The read path behind that figure is: port register (edge 0), bank address
register (edge 1), SRAM input edge (edge 2), capture register beside the
macro (edge 3), port output register (edge 4), client sample (edge 5).

Frame rule
~~~~~~~~~~

A request of kinds 0 to 2, and on the mode-decision port of kinds 3 and 4,
names a frame. Let ``F`` be the frame of the last frame start that has taken
effect.

* Frame equal to ``F``: served as described below.
* Frame not yet started (any other stream, or ``F``'s stream with the other
  parity): the request waits in its port's queue until a frame start for it
  has taken effect and its row-0 collocated fill has completed. Later
  requests of that port wait behind it.
* A request cannot name an older frame in a way the block can tell apart
  from a future one. Clients must not send requests for a frame that has
  ended.

A request is judged by this rule when it reaches the head of its port's
queue, so a client must not send a request for the current frame behind one
for a frame not yet started. A frame start queued behind requests that name
its frame takes effect while they wait (FRAME_START, below).

Before the first frame start after reset every such request waits.

READ_ABOVE
~~~~~~~~~~

Slot ``s`` is line entry ``4x + s`` of row ``y - 1``. It is *available* when
``y > 0``, block ``(x, y - 1)`` has been written back (its raster index is at
most ``P``) and block ``(x, y)`` has not (its index is above ``P``).
Otherwise the slot holds the unavailable entry. ``P`` is read in the cycle of
the bank read, which lies between acceptance and the first beat. If a
write-back of block ``(x, y - 1)`` or ``(x, y)`` completes in that window,
either value is correct, and the testbench must accept both.

READ_COL
~~~~~~~~

Slot 0 is the L0 entry and slot 1 the L1 entry of block ``(x, y)`` of the
collocated row ``y``, zero-extended to 64 bits. Slots 2 and 3 are zero. If
the row is not yet filled the request waits until it is (this is not
contention-free). If the row has been released already (``P + 1`` lies in row
``y + 1`` or later) both entries are the unavailable collocated entry. The
release takes effect up to 3 cycles after the write-back that moves ``P + 1``
to the next row, and a read in that window may return either result.

SEED
~~~~

Beat 0 holds the spatial neighbours of the 2Nx2N prediction unit of block
``(x, y)``, each an entry or the unavailable entry. A stored entry whose two
reference indices are 7 is returned as the unavailable entry and takes no
part in pruning:

==== ========= =====================================================
Slot Neighbour Source
==== ========= =====================================================
0    A1        left block's entry at 4x4 row 3 (left-column flops)
1    B1        line entry ``4x + 3`` of row ``y - 1``
2    B0        line entry ``4x + 4`` of row ``y - 1``
3    B2        line entry ``4x - 1`` of row ``y - 1`` (corner)
==== ========= =====================================================

* A1 is available when ``x > 0`` and ``P`` is exactly ``120y + x - 1``.
* B1 and B0 follow the READ_ABOVE rule for their own block columns
  (``x`` and ``x + 1``); B0 is unavailable when ``x = 119``.
* B2 is available when ``x > 0``, ``y > 0``, block ``(x - 1, y - 1)`` has
  been written back, and either block ``(x - 1, y)`` has not (the entry is
  still in the line store) or ``P`` is exactly ``120y + x - 1`` (the entry
  was saved in the corner flops before that write-back overwrote it).
* Pruning, as in merge: B1 is made unavailable when its motion equals A1's,
  B0 when it equals B1's, B2 when it equals A1's or B1's. Each comparison
  uses the entries before pruning, and only when both are available.

Beat 1 holds in slots 0 and 1 the collocated L0 and L1 entries of block
``(x, y)``, as READ_COL gives them, and zero in slots 2 and 3. The SEED
request waits, like READ_COL, until that row is filled. The timing window
rule of READ_ABOVE applies to every slot.

FRAME_START (mode decision only)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Starts frame (``md_req_stream``, ``md_req_parity``). ``md_req_refs`` holds
the target reference indices of block 0 (format under Write-back). The
frame start is accepted into the queue at once, and takes effect when the
stream's configuration bank has been committed and captured (see Ring). It
then copies that bank into the active configuration, sets ``P`` to -1,
empties the left-column and corner flops, releases both collocated halves and
starts the collocated fill of rows 0 and 1. Its response is one beat with
the stream in bits 1:0 of slot 0 and the parity in bit 2, all else zero,
returned once the row-0 fill has completed.

Mode decision may send requests for a frame before that frame's start, for
example the reads of block 0 while the last block of the previous frame is
still being decided. While such a request waits at the head of the queue,
the first frame start queued behind it takes effect if it names the
request's frame. The requests ahead of it are then answered from the new
frame, and its acknowledge follows their responses in request order. The
queue holds four requests, so at most three may wait ahead of the frame
start. With four, the frame start is never accepted and the port stalls.

A frame start is expected after the last write-back of the previous frame.
If it comes earlier, the previous frame ends there: a compressor row that
was not complete is discarded, and complete rows still drain. Collocated
fills of the previous frame that were not yet issued are dropped.

MERGE and AMVP (mode decision only)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These name block ``P + 1`` of the current frame and are answered from the
list buffer.

A PU of 5 to 7 gets the mismatch beat described below, whatever block it
names.

* Block ``(x, y)`` is ``P + 1``: the response returns once that list has
  been built. The latency bound applies from the cycle the list is built.
* Block after ``P + 1`` in raster order: the request waits until it becomes
  ``P + 1`` and its list is built.
* Block at or before ``P``: one beat, all zero except slot 3 bit 0 (the
  *mismatch* flag).

MERGE beats: slots 0 to 3 of beat 0 are merge candidates 0 to 3, slot 0 of
beat 1 is candidate 4, and slots 1 to 3 of beat 1 are zero. A candidate is a
motion entry whose vectors are the low 12 bits of the candidate's 16-bit
components, and whose ``cost`` field is zero except bit 54, set when any
used component lies outside -2048 to 2047. Mode decision must not choose a
flagged candidate, since its vector cannot be stored.

AMVP beat: slot 0 is candidate 0 and slot 1 candidate 1, each with the
16-bit x component in bits 15:0 and y in bits 31:16, zero above. Slot 2 is
zero. Slot 3 is zero except bit 0, the mismatch flag, which is set, with
slots 0 and 1 zero, when the block rule above gives mismatch, when
``md_req_ref`` differs from the target index announced for that PU and
list, or when ``md_req_list`` is 1 in a P frame.

Completion requests: the AMVP requests of PU 2 (2NxN, lower) and PU 4
(Nx2N, right) carry the motion chosen for PU 1 or PU 3 in ``md_req_motion``
(a motion entry; its cost field is ignored). The block finishes those four
lists from candidates kept for them, within the same latency bound.

Prediction units
~~~~~~~~~~~~~~~~

=== ================ ========================= ==============
PU  Partition        Position and size          First PU
=== ================ ========================= ==============
0   2Nx2N            (x0, y0), 16x16
1   2NxN, upper      (x0, y0), 16x8
2   2NxN, lower      (x0, y0 + 8), 16x8         PU 1
3   Nx2N, left       (x0, y0), 8x16
4   Nx2N, right      (x0 + 8, y0), 8x16         PU 3
=== ================ ========================= ==============

Write-back channel (mode decision)
----------------------------------

=================== ===== ====================================================
Port                Width Description
=================== ===== ====================================================
``md_wb_valid``     1     beat valid
``md_wb_ready``     1     beat accepted when both are 1
``md_wb_stream``    2     frame: stream
``md_wb_parity``    1     frame: parity
``md_wb_x``         7     block column
``md_wb_y``         7     block row
``md_wb_row``       2     4x4 row of the block, 0 to 3, sent in order
``md_wb_refs``      30    target indices of the next block, read on row 3
``md_wb_data``      256   slot ``s`` is the entry of 4x4 column ``s`` of that row
=================== ===== ====================================================

``*_refs`` holds ten 3-bit target reference indices, index ``2p + l`` (bits
``3(2p+l)+2 : 3(2p+l)``) for PU ``p`` and list ``l``. Lists are built for
exactly these indices. An index of 7 or more than the list's active count
minus one gives a list built as for index 0, and requests for it get the
mismatch flag.

Mode decision writes back every block of the frame in raster order, four
beats each. A beat whose frame is not the current one, or whose block is not
``P + 1``, is accepted and dropped (the ``wb_dropped`` status bit is set).
Rows are stored as they arrive, and ``P`` advances on the row-3 beat.
When row 3 is accepted, ``P`` advances and the lists of the next block are
built. What each beat updates:

* Row 3: slots 0 to 3 go to line entries ``4x`` to ``4x + 3`` of the line
  store (as row ``y`` of the line, replacing row ``y - 1``).
* Every row: slot 3 goes to the left-column flops at that row, tagged with
  the block, for block ``(x + 1, y)`` only.
* Row 0: slot 0 goes to the collocated compressor.
* Before row 3 is written, line entry ``4x + 3`` of row ``y - 1`` is copied
  into the corner flops, for block ``(x + 1, y)`` only.

``md_wb_ready`` is low only while the compressor has no free staging half
(both rows still draining), from a frame start or an accepted row-3 beat
until the lists of the new block ``P + 1`` are built (for 4 cycles after the
frame's last block), and during reset and while the port leaves it.

Candidate lists
---------------

Lists follow ITU-T H.265 subclause 8.5.3.2 for the partitions above, with the
geometry of this page, all pictures short-term, and one slice and tile.

Neighbours
~~~~~~~~~~

Each prediction unit has five spatial neighbours. ``L[i]`` is the left
block's entry at 4x4 row ``i``, ``T[k]`` is line entry ``4x + k`` of row
``y - 1`` (``T[-1]`` is the corner), ``Q`` is the first PU's motion and ``U``
is unavailable.

=== ====== ====== ====== ====== ======
PU  A0     A1     B0     B1     B2
=== ====== ====== ====== ====== ======
0   U      L[3]   T[4]   T[3]   T[-1]
1   L[2]   L[1]   T[4]   T[3]   T[-1]
2   U      L[3]   U      Q      L[1]
3   U      L[3]   T[2]   T[1]   T[-1]
4   U      Q      T[4]   T[3]   T[1]
=== ====== ====== ====== ====== ======

``L`` is unavailable at ``x = 0``, ``T`` at ``y = 0``, ``T[4]`` also at
``x = 119`` and ``T[-1]`` also at ``x = 0``. An entry whose two reference
indices are 7 is unavailable. In merge lists B1 of PU 2 and A1 of PU 4 are
unavailable (subclause 8.5.3.2.3), so only the AMVP lists of PUs 2 and 4
depend on ``Q``.

The temporal candidate uses collocated block ``(x + 1, y)`` first for PU 1
when ``x < 119`` (the bottom-right position), then block ``(x, y)`` (the
centre position) when that gives none. Every other PU uses block ``(x, y)``
only, because its bottom-right position lies in the next block row. Both
come from collocated row ``y``.

Configuration of a frame
~~~~~~~~~~~~~~~~~~~~~~~~

From the stream's active bank (see Ring): slice type (P or B), the active
counts ``num_ref_idx_l0`` and ``num_ref_idx_l1`` (1 to 7), the distances
``d[X][r]`` = POC(current) - POC(RefPicListX[r]) for r = 0 to 6, the
collocated distances ``c[X][r]`` = POC(collocated picture) - POC(its
RefPicListX[r]) for r = 0 to 14, ``collocated_from_l0``,
``no_backward_pred`` and ``tmvp_enable``. Distances are signed 8-bit and
non-zero. Two references are the same picture when their distances are
equal.

Scaling
~~~~~~~

With ``td`` the distance of the candidate's reference and ``tb`` the distance
of the target::

    tx     = (16384 + (|td| >> 1)) / td              (division toward zero)
    factor = Clip3(-4096, 4095, (tb * tx + 32) >> 6)
    mv'    = Clip3(-32768, 32767, Sign(factor * mv) * ((|factor * mv| + 127) >> 8))

applied to each component. A vector whose distance equals the target's is
taken unscaled, because for ``|td|`` of 72 or more the formula gives a factor
of 255 or 257 instead of 256. Spatial vectors enter sign-extended from 12 bits,
collocated ones from 14 bits.

AMVP list for list X and target index r
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tgt = d[X][r]``. For a neighbour N, *match(N)* is the first of: LX of N if
``predFlagLX`` and ``d[X][refX] = tgt``; LY of N (Y = 1 - X) if
``predFlagLY`` and ``d[Y][refY] = tgt``. *any(N)* is the first of: LX of N
if ``predFlagLX``; LY of N if ``predFlagLY``; it returns the vector and its
distance.

1. ``isScaled = avail(A0) or avail(A1)``.
2. A: the first of A0, A1 with a match gives ``mvA`` unscaled. If none, the
   first of A0, A1 with any() gives ``mvA`` scaled from its distance to
   ``tgt``. ``availA`` is set if either step found one.
3. B: the first of B0, B1, B2 with a match gives ``mvB`` unscaled, setting
   ``availB``.
4. If ``isScaled`` is 0 and ``availB`` is 1: ``mvA = mvB``, ``availA = 1``.
5. If ``isScaled`` is 0: ``availB = 0``, and the first of B0, B1, B2 with
   any() gives ``mvB`` scaled from its distance to ``tgt``, setting
   ``availB``.
6. Temporal, only if not (``availA`` and ``availB`` and ``mvA != mvB``), and
   only with ``tmvp_enable``: for each collocated block in the order of the
   neighbours section, stop at the first that gives a vector. A block whose
   two entries are unused gives none. Otherwise its list is: L1 if L0 is
   unused; L0 if L1 is unused; else LX if ``no_backward_pred``, else
   L(``collocated_from_l0``). The entry's vector is scaled from
   ``c[list][ref]`` to ``tgt``, giving ``mvCol``.
7. The list: ``mvA`` if ``availA``; then ``mvB`` if ``availB`` and not
   (``availA`` and ``mvA = mvB``); then ``mvCol`` while fewer than two; then
   zero vectors to two entries.

Merge list of PU p
~~~~~~~~~~~~~~~~~~

Five candidates, ``MaxNumMergeCand`` = 5.

1. Spatial, in the order A1, B1, B0, A0, B2, with the exclusions above:
   B1 is dropped if its motion equals A1's; B0 if it equals B1's; A0 if it
   equals A1's; B2 if it equals A1's or B1's, and B2 is not considered when
   A1, B1, B0 and A0 all remain candidates after pruning. Comparisons use
   the neighbours as read, and only when both are available.
2. Temporal, if ``tmvp_enable`` and fewer than five: the L0 part with target
   index 0 of L0 as in AMVP step 6 (X = 0), and for B frames the L1 part
   with target index 0 of L1 (X = 1). The candidate exists if either part
   exists; an absent part has reference index 7 and a zero vector.
3. Combined bi-predictive, B frames only, when the count so far
   ``numOrig`` is 2 to 4: for ``combIdx`` = 0, 1, ... with
   ``l0Cand = {0,1,0,2,1,2,0,3,1,3,2,3}[combIdx]`` and
   ``l1Cand = {1,0,2,0,2,1,3,0,3,1,3,2}[combIdx]``, add L0 motion of
   ``l0Cand`` with L1 motion of ``l1Cand`` when the first uses L0, the
   second uses L1, and they differ in picture (distance) or vector. Stop at
   five candidates or at ``combIdx = numOrig * (numOrig - 1)``.
4. Zero candidates to five: ``numRef`` = ``num_ref_idx_l0`` for P, the lesser
   of the two counts for B. The k-th zero candidate has vectors 0 and
   reference index ``k`` if ``k < numRef`` else 0, in L0 and, for B frames,
   in L1 (L1 index 7 for P).

Collocated fetch
----------------

The collocated field of a stream's reference picture lies in memory from the
stream's read base address. Row ``y`` starts at ``base + 1024y``, and holds
240 collocated entries: block ``x``'s L0 entry at byte ``8x`` and its L1
entry at byte ``8x + 4``, little-endian. A row is read as four bursts of 15
beats of 16 bytes (``arlen`` 14, ``arsize`` 4, ``arburst`` INCR), at row
offsets 0, 240, 480 and 720. The base must be a multiple of 1024.

The two collocated macros hold L0 and L1 entries respectively, and each is
split in two halves of 128 words that alternate between rows (row ``y`` in
half ``y mod 2``). A half is filled after frame start (rows 0 and 1). When
the write-back of block (119, ``y``) completes, ``P + 1`` moves to row
``y + 1``, row ``y`` is released, and row ``y + 2``, if ``y + 2`` is at most
67, is filled into its half.
A fill burst still in flight at a frame start completes and is discarded.
Client reads have priority over fills. An R beat with a non-OKAY response
stores its four entries as unavailable collocated entries. Every R beat with
a non-OKAY response sets the ``axr_error`` status bit, a discarded one too. ``rready`` may be low while the fill buffer is full.

Collocated compressor
---------------------

The top-left 4x4 entry of each written-back block is turned into two
collocated entries: ``mvx``/``mvy`` sign-extended from 12 to 14 bits, and
``ref`` = the 3-bit index, or 15 for index 7. A row is complete once the
row-0 beat of its block 119 has been accepted. A row opens with the row-0
beat of its block 0, and an entry that finds no open row is dropped. A complete row of 120 blocks
is written to ``base_w + 1024y`` in the layout above, as four bursts of 15
beats (``awlen`` 14, ``awsize`` 4, INCR, ``wstrb`` all ones), using the
stream and write base latched when the row's first entry was staged. Rows
are staged in two 256x32 macros alternately. B responses other than OKAY
set the ``axw_error`` status bit; the data counts as written. AW for the next
burst may be issued before W of the previous ends. At most four bursts are
outstanding.

AXI ports
---------

Both are AXI4 masters with fixed ID 0 (no ID ports), in-order, 128-bit data,
``*_arsize`` / ``*_awsize`` 4, reset by ``core_rst_n``. ``axr_`` has AR and R;
``axw_`` has AW, W and B. Every valid holds with its payload until its
handshake. ``axr_arlen`` and ``axw_awlen`` are always 14.

On the write port, ``axw_awvalid`` of a burst is asserted at least one
cycle before ``axw_wvalid`` of the burst's first beat. The block does not
wait for the AW handshake, and beats of a burst can be accepted while its AW
still waits for ``axw_awready``. A slave that needs the address first can
hold ``axw_wready`` low until it has taken AW.

Register ring
-------------

The ring is a daisy chain on ``ring_clk``. Every word on ``ring_in_*`` is
passed to ``ring_out_*`` two cycles later (one input register, one output
register), changed only as said here.

A packet is two words. The first has ``frame = 1``: bits 15:14 the
operation (0 none, 1 write, 2 read, 3 none), bits 13:10 the node, bits 9:0
the register address. The second word, ``frame = 0``, is the data. Packets
for other nodes pass unchanged. For node 5, a write stores the data word and
passes the packet on unchanged, a read replaces the data word with the
register's value. A data word with no header before it passes unchanged.

A read takes the register's value as it stands after the ring edge that
takes its data word in from ``ring_in_*``. The next ring edge loads that
value into ``ring_out_data``, and this edge is what the rest of this page
calls the read's edge. A write takes effect at the edge after the one that
takes its data word in.

Registers (16 bits, address in words)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============= ========= ====== ============================================================
Address       Name      Access Contents
============= ========= ====== ============================================================
0x000         ID        R      16'h4D56
0x001         STATUS    R      0 ``wb_dropped``, 1 ``axr_error``, 2 ``axw_error``,
                               3 commit busy, 7:4 committed streams (core side)
0x002         COMMIT    W      bits 1:0 stream; copies the pending bank to that stream
0x003         BIST_CTRL R/W    bit 0 start (write 1), reads bit 0 busy, bit 1 done
0x004         BIST_FAIL R      bits 11:0, one per macro: banks 0 to 7, col L0, col L1, stage 0, stage 1
0x010         MODE      R/W    0 B slice, 3:1 ``num_ref_idx_l0``, 6:4 ``num_ref_idx_l1``,
                               7 ``collocated_from_l0``, 8 ``no_backward_pred``, 9 ``tmvp_enable``
0x011-0x017   DIST0     R/W    7:0 ``d[0][r]``, r = address - 0x011
0x018-0x01E   DIST1     R/W    7:0 ``d[1][r]``
0x020-0x02E   CDIST0    R/W    7:0 ``c[0][r]``, r = address - 0x020
0x030-0x03E   CDIST1    R/W    7:0 ``c[1][r]``
0x040, 0x041  RBASE     R/W    read base address bits 31:16 (0x040), bits 15:10 in register bits 15:10 (0x041)
0x042, 0x043  WBASE     R/W    write base address, as RBASE
============= ========= ====== ============================================================

Addresses 0x010 to 0x043 are the pending bank, which reads 0 after a ring
reset. STATUS bits 2:0 are sticky. Each is set by its event and cleared at the
edge of a read of STATUS. A set on the same ring edge as that clear wins, so
the read shows the bit as it was before the set, and the next read shows 1.
STATUS bits 3 and 7:4 show the current state, and a read does not clear them.
Other addresses, COMMIT, and every bit that no field names read 0. Writes to
read-only registers and bits are ignored. A COMMIT is handed to the core by a
request and acknowledge handshake; while it is busy another COMMIT write is
ignored and STATUS bit 3 is 1. Writes to the pending registers while a commit
is busy are ignored. A frame start of stream ``s`` waits until stream ``s``
has a captured bank, and Order of meeting requests gives which bank it takes
when a commit of the stream is captured around it.

STATUS latency
~~~~~~~~~~~~~~

Every change of STATUS but the rise of bit 3 starts in the core and crosses
to the ring through a two-stage synchronizer, which can take one ring cycle
more than its two stages. The bounds below allow that extra cycle in every
crossing. They count ring edges after the event's edge, the first ring edge
after it being edge 1, and place a read by its read's edge (Register ring).
The core side of each handshake answers a ring edge within four core cycles
(30.1 ns), its own late synchronizer included, so it is done before the next
ring edge and adds none.

The event of a sticky bit is the core edge that takes the transfer at the
port, with valid and ready both high:

=== ===============================================================
Bit Event
=== ===============================================================
0   a write-back beat that is dropped
1   an R beat whose ``axr_rresp`` is not OKAY
2   a B response whose ``axw_bresp`` is not OKAY
=== ===============================================================

The bit is set at one ring edge from the 3rd to the 13th after the event,
and the first read whose data word is taken in at or after that edge shows
it. Each event is therefore shown by exactly one read, and one read can show
several events. An event waits while the handshake of an earlier event of
the same bit is in progress, which can cost eight ring edges. An event that
comes 18 or more ring edges after the previous event of its bit never waits,
and its bit is set by the 5th edge. We call such an event alone. The bounds
hold when neither reset asserts between the event and the read.

=================== =================== ==================================================
Read's edge, alone  Read's edge, any    What the read shows
=================== =================== ==================================================
1 to 3              1 to 3              not the event, and its clear leaves the event for a
                                        later read
4 and 5             4 to 13             the event or not
6 and later         14 and later        the event, unless an earlier read has shown it
=================== =================== ==================================================

Without late synchronizers, as in an RTL simulation, the bit is set by the
4th edge for an event alone and by the 10th for any event.

A commit crosses twice. Call ``W`` the ring edge that takes the COMMIT data
word in, so the write takes effect and the request rises at ``W + 1``. The
core takes the bank and sets the stream's committed flag at the third core
edge after ``W + 1``, or the fourth when its synchronizer is late, which is
always before ``W + 2``. Bit 3 then falls once the acknowledge has risen and
fallen on the ring side. After a COMMIT of stream ``s`` a read shows:

============================ ================== ==================
Read's edge                  Bit 3              Bit ``4 + s``
============================ ================== ==================
``W + 1`` and earlier        as before          as before
``W + 2`` and ``W + 3``      1                  as before
``W + 4``                    1                  either
``W + 5`` and ``W + 6``      1                  1
``W + 7`` and ``W + 8``      either             1
``W + 9`` and later          0                  1
============================ ================== ==================

Without late synchronizers bit ``4 + s`` reads 1 from ``W + 4`` and bit 3
reads 0 from ``W + 7``. Bit ``4 + s`` stays 1 until a core reset.

Memory BIST
-----------

Writing BIST_CTRL bit 0 (or the test access port's BIST instruction) starts
a March C- test of all 12 macros through their BIST ports at the core clock:
up (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up (r0).
Every bit of a word gets the same value. BIST_FAIL has a bit for each macro
that read a wrong value. Functional traffic must be stopped during BIST, and
the block needs a frame start afterwards. No macro is accessed in the cycle
before or after its ``A_BIST_EN`` changes, except when a core reset ends a
run. The reset drops ``A_BIST_EN`` and the BIST access at once, right after
an access if one was under way, and we allow that because the macros'
contents after a BIST run are discarded anyway.

A start is taken only while busy reads 0, and a start while busy reads 1 is
ignored. The ring edge that takes a start sets busy and clears done and
BIST_FAIL. BIST_CTRL, BIST_FAIL and the test access port's BIST capture
({fail any, done, busy}, where fail any is the OR of BIST_FAIL) all show the
same ring-side status, which is held in ``ring_clk`` flops and changes only
at the edges given below. A status "from edge ``n``" is loaded by ring edge
``n``, so a read or capture at edge ``n + 1`` is the first to show it. A
read's edge is given in Register ring. A capture's edge is the ring edge at
which the test access port leaves Capture-DR.

The core tells the ring side of a run by one level, ``running``, which is 1
from the core edge that takes the start to the core edge that ends the run.
Beside it the core keeps ``completed``, which is set on the edge that ends
the run and cleared when the core takes a start. Each wrapper keeps its fail
bit from the start of one run to the start of the next. Only ``running``
passes through a synchronizer. The ring side reads ``completed`` and the
fail bits as data on the edge that sees ``running`` fall, when they have
been still for at least one ring period, unless a core reset clears
``completed`` on that edge (see Resets and BIST).

Run time
~~~~~~~~

All 12 macros run the same sequence side by side, one access per core cycle
over addresses 0 to 255. The 64x64 macros take part at addresses 0 to 63 and
are idle for the rest of each element. A run takes 2,564 core cycles from the
core edge that takes the start to the core edge that ends it (one cycle to
enter, 2,560 accesses, three to leave), which is 19.28 us at 133 MHz.

=============================================== ===========================================
Step                                            Time
=============================================== ===========================================
ring edge that takes the start to ``running``   the third core edge after it
``running`` rises to ``running`` falls          2,564 core cycles
``running`` falls to busy 0 and done 1          the third ring edge after it
=============================================== ===========================================

Count the ring edge that takes the start as edge 0. Depending on the phase
of the two clocks the first core edge comes 0 to 7.518 ns after it, and
``running`` falls 2,566 core cycles after that first core edge, which is
19,291.2 to 19,298.7 ns after edge 0. Edge 386 (19,300 ns) is then the first
to sample the fall, and busy falls and done rises at ring edge ``k`` = 388.

That holds for every phase only with a core period of exactly 7.518 ns and
no clock or output delay, as in an RTL simulation, because the latest fall
leaves just 1.3 ns before edge 386. At exactly 133 MHz (7.518797 ns) the
fall lands up to 19,300.75 ns after edge 0, so for about a tenth of the
phases edge 386 misses it and ``k`` = 389. Clock insertion and
clock-to-output delays, in a netlist simulation or in silicon, take more of
the same margin. Each of the two synchronizers can also take one more cycle
of its own clock. ``k`` therefore lies between 388 and 390, and a testbench
or tester must accept any of the three. A tester should poll done, and give
up after 400 ring cycles.

Status around the end of a run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Call ``k`` the first ring edge after a start that samples the second stage
of ``running``'s synchronizer at 0 after it has held 1. At that edge busy
falls, done takes ``completed`` and BIST_FAIL takes the wrappers' bits. The
three registers change on one edge, so no read or capture can see a state
between the run and its result.

============================ ====== ====== ====================== ========================
After ring edge              busy   done   BIST_FAIL              capture (failing/passing)
============================ ====== ====== ====================== ========================
the start, up to ``k - 1``   1      0      0                      ``001`` / ``001``
``k`` and later              0      1      the run's bits         ``110`` / ``010``
============================ ====== ====== ====================== ========================

BIST_FAIL reads the loaded bits only while done is 1, so a run that ended
without done always reads BIST_FAIL = 0. After the end of a run busy = 0
marks it, and done tells a result from a run that was lost to a reset.

Releases 1.0 to 1.3 carried busy and done through synchronizers of their
own. In silicon the two could resolve one ring cycle apart, and a capture in
that cycle read ``000``. Release 1.2 had already moved done to the edge that
loads BIST_FAIL. Release 2.0 derives both from the one ``running`` level.

Resets and BIST
~~~~~~~~~~~~~~~

The reset rules of Clocks and resets apply to the BIST as to any traffic.
A core reset clears ``running`` and ``completed`` but not the wrappers' fail
bits, which only a start clears. Every case therefore reads either as the
run's true result or as a run ended without done (busy 0, done 0,
BIST_FAIL 0, capture ``000``), never as a pass that did not happen.

=============================== =====================================================================================
Reset                           Effect on the BIST
=============================== =====================================================================================
``core_rst_n`` before the core  The start request stays up on the ring side, and the core takes it when its reset ends.
takes the start                 The run then goes as without reset, only later.
``core_rst_n`` during a run     The controller returns to idle at once and ``A_BIST_EN`` falls. ``running`` and
                                ``completed`` clear, so at the third ring edge after the reset falls busy falls and
                                done and BIST_FAIL stay 0. The run ended without done, and a new start is taken
                                from the next edge on.
``core_rst_n`` just after the   If ``running`` was high too briefly for the ring side to sample it, the request is
core takes the start            still up and the core runs again when its reset ends, which the ring side sees as one
                                run. Otherwise the run reads as ended without done, as in the row above.
``core_rst_n`` between the end  ``completed`` clears before the ring side samples it, so the run reads as ended without
of the run and edge ``k``       done. A reset that falls at edge ``k`` itself can go either way, and the other outcome
                                is the true result, since the fail bits are held through the core reset.
``core_rst_n`` after edge ``k`` Nothing changes on the ring side. busy, done and BIST_FAIL keep the run's result.
``ring_rst_n`` during a run     The ring side returns to reset: busy, done and BIST_FAIL read 0. The core finishes its
                                run, and the ring side ignores its end. A start taken before that end reads busy 1
                                and waits until the ring side has seen the old run end. The core then takes it and
                                runs it in full, so done comes at most 776 ring edges after that start.
``ring_rst_n`` after edge ``k`` busy, done and BIST_FAIL clear, and the result is lost.
both resets                     Every BIST register clears: BIST_CTRL and BIST_FAIL read 0 and the capture ``000``.
=============================== =====================================================================================

After a ring reset the test access port holds IDCODE, so a BIST capture
needs the BIST instruction first. The synchronized ring reset ends at the
second ring edge after ``ring_rst_n`` rises, and the test access port
follows ``tap_tms`` from the third. Thirteen TMS edges, the 3rd to the
15th, take it from Test-Logic-Reset through Shift-IR and Update-IR with the
BIST instruction to the edge that leaves Capture-DR. The earliest capture
therefore samples the status at the 15th ring edge after ``ring_rst_n``
rises, or the 16th if the reset synchronizer takes one more cycle.

Test access port
----------------

An IEEE 1149.1 TAP with TCK = ``ring_clk``, TRST = ``ring_rst_n``, TMS =
``tap_tms``, TDI = ``tap_tdi``, TDO = ``tap_tdo``, which changes on the
falling edge. The instruction register is 4 bits, and captures 4'b0101.

=========== ====== ============================================================
Instruction Code   Data register
=========== ====== ============================================================
IDCODE      0001   32'h1A5D_E04B (selected after reset)
BIST        0010   3 bits: update with bit 0 set starts BIST; capture loads {fail any, done, busy}
BYPASS      1111   1 bit; also every other code
=========== ====== ============================================================

Outside the Shift-IR and Shift-DR states ``tap_tdo`` is 0, since the block
has no three-state output.

Order of meeting requests
-------------------------

=============================================== ===========================================================
Requests that meet                              Outcome
=============================================== ===========================================================
write-back of a block and a read of its entries the read's bank cycle decides, and both results are valid (READ_ABOVE)
above-left overwrite                            the corner flops are written first, so no order is visible
fill of a collocated half and a read of it      the read waits for the fill of its row
drain of a staged row and staging of the next   staging waits for a free half (``md_wb_ready`` low)
ring write and frame start                      only a committed bank is used; an earlier commit applies
frame start behind a request for its frame      the frame start takes effect first, responses in request order
commit and frame start of one stream            a first commit of the stream: the frame start waits for it and takes it. A later commit
                                                captured from the frame start's acceptance until the edge at which the frame start takes
                                                effect (the next edge, or the one after it while requests for its frame wait ahead of it,
                                                later while a write-back beat is taken or requests for other frames are ahead of it) may or
                                                may not be used by it. One captured after that is used from the stream's next frame start
frame start and write-back beat on one edge     the beat is applied to the frame that was current, and the frame start takes effect after it
core reset during traffic                       all queues and bursts are dropped; see Clocks and resets
ring reset during a commit                      the core captures the whole held bank, or the commit is lost
core reset during a commit                      captured again if the reset asserts before a ring edge samples the acknowledge, otherwise lost
STATUS event and a read of STATUS on one edge   the bit stays set, and the next read shows it
two ports reading one bank                      served one after the other in round-robin order, which changes only latency
=============================================== ===========================================================
