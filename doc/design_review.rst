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

Release 2.0
-----------

The changes of release 2.0 were read against the requirements in the same
way, hunting faults that they cause between the parts (R12 to R15). The
revised specification (the interface specification's Memory BIST, Run time,
Status around the end of a run and Resets and BIST, and the plan's BIST
status crossing, Crossing audit, Spare cells, Scan and Scan enable tree) was
then read against the requirements on its own (R16 to R24). Run r53's
sign-off covers R15, and ``make check-spare-clocks`` covers R24.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R12
     - The ring side takes one synchronized signal per BIST run. A core
       reset at cycle 1,000 of 2,564 either never moves that signal, so busy
       stays 1 and every later start is ignored until a ring reset, or moves
       it as a normal end, so done reads 1 and BIST_FAIL loads the cleared
       wrappers, a pass for 40% of the March sequence. A core reset between
       the core's done and the ring's load gives the same false pass.
     - high
     - A core reset in mid-run or in that window reads as a run ended
       without done, never as a pass, and the ring side takes a new start
       afterwards. The core keeps ``completed`` beside the fail bits, and
       the ring side samples both as data on the fall of ``running``.
     - ``make bench-capture`` (mbist_capture and mbist_resets, a core reset
       in mid-run and in the window, each followed by a new start, seeds 1
       to 3 with synchronizer jitter), ``make bench-capture-1.2`` (fails
       release 1.2's RTL on a ``000`` capture), ``make
       check-mbist-capture`` on the final netlist
   * - R13
     - The TAP and the ring side of the BIST stand beside the BIST
       controller, between the collocated row and bank 4, not in the north
       band. North-band spare clusters would be over 1,100 um from them, and
       a fix like 1.2's would again find no ring clock flop in reach.
     - medium
     - Ring clock spare clusters are placed by query where those units
       stand after the first global placement, within 100 um.
     - the spare list (``spare_cells.txt`` in the flow's build folder,
       handed off as ``mvm_spares.txt``) with each unit's nearest ring
       clock cluster
   * - R14
     - The ``md_resp_ready`` path to the split clock gate's enable had
       +0.076 ns in 1.1, 26 ps above the 2.0 margin, through AOI, OAI and
       NAND4 types that the kit's cell Liberty 0.1.4 makes up to 1.29 times
       slower.
     - medium
     - Trial synthesis and placement with 0.1.4 before the RTL freeze, and
       long paths fixed in RTL. With the skid buffer ``md_resp_ready``
       reaches no response clock gate enable, and the bank address path
       forms its grants side by side. Run r48's sign-off still missed setup
       by 0.0884 ns from ``md_resp_ready`` into the output register's data
       select, so the ports got two output registers behind a select
       register, and ready reaches no data select either.
     - placed slow-corner timing of the trial (run r40), sign-off slack of
       run r48 (missed), the trial layout r49 (+0.108 ns on that path),
       sign-off slack of run r53 on the changed RTL (+0.080 ns from
       ``md_resp_ready``)
   * - R15
     - In shift both clocks run at 40 ns with half-period port budgets. If
       the TAP's falling-edge register heads the ring chain, it captures
       ``scan_in[7]`` at the falling edge, about 0.3 ns short.
     - low
     - None until a run shows it, and a rising-edge flop heads the chain in
       the current layout (R18). If a path falls short, the chain order
       changes, not the budget.
     - sign-off's shift paths in run r53: ``scan_in[7]`` +18.334 ns setup
       and +0.885 ns hold, ``scan_out[7]`` +16.470 ns, the falling-edge
       register +17.779 ns, at the slow corner

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R16
     - The audit said the commit's bank is captured through clock gates
       enabled by the synchronized request, which is a level. A ring reset
       clears the request and the pending bank on one ring edge, while the
       core's synchronized request reads 1 for two more core edges, so the
       core would load the cleared bank.
     - high
     - Wording only. The RTL loads the bank in the first core cycle of the
       synchronized request alone, since the acknowledge follows a cycle
       later and closes the gates, and the ring reset clears the bank one
       ring edge after the request. The audit and What a reset does now say
       so.
     - ring_reset (a ring reset at each ring cycle of a commit handshake)
   * - R17
     - A core reset after a ring edge has sampled the acknowledge loses the
       commit. The core captures at core edge C, a ring edge at C + 40 ns
       samples the acknowledge, and the core reset at C + 60 ns clears the
       bank while the ring side drops its request and STATUS bit 3. The
       specification said the commit is captured again.
     - medium
     - The specification says the commit is captured again only if the core
       reset asserts before a ring edge samples the acknowledge, and is lost
       otherwise, with STATUS bits 7:4 showing which streams hold a bank.
     - resets (a core reset at every core cycle of a commit handshake,
       from two cycles before the request to past STATUS showing it done,
       each followed by a frame start of that stream)
   * - R18
     - The plan put the TAP's falling-edge register at the head of the ring
       chain, where it would capture ``scan_in[7]`` at 20 ns plus 1.3 ns of
       clock arrival, with no margin left for setup and uncertainty.
     - medium
     - Wording only. A rising-edge flop heads the ring chain
       (``u_ring_reset.meta`` in the current layout), and ``tap_tdo``
       follows it. The plan's Scan section now says so.
     - as R15
   * - R19
     - The plan gave no ring clock spare flops.
     - medium
     - Already in the flow and the plan: three ring clock clusters,
       ``spare_80`` to ``spare_82``, beside the TAP, the ring node and the
       ring side of the BIST.
     - as R13
   * - R20
     - "Ring edge 388 for every phase" holds only with 1.3 ns to spare. At
       exactly 133 MHz (7.518797 ns) the fall lands up to 19,300.75 ns after
       the start, so for about a tenth of the phases edge 386 misses it and
       ``k`` is 389, and clock and output delays take more of the margin.
     - low
     - The specification gives ``k`` = 388 only for a 7.518 ns period with
       no delays, and 388 to 390 otherwise, which a testbench or tester
       must accept.
     - ``make bench-capture`` (exactly 388 without jitter, up to 390 with)
   * - R21
     - Under the rule that a port accepts nothing for 2 cycles after its
       reset, the earliest BIST capture after a ring reset is at edge 17,
       not 15.
     - low
     - The test access port is exempt and follows ``tap_tms`` from the
       first edge after the synchronized reset, as the RTL does. The
       specification says so and counts the 13 TMS edges.
     - ``make bench-capture`` (mbist_resets, the capture at the 15th edge,
       the 16th with jitter), tap
   * - R22
     - The specification did not say which ring edge a read samples
       relative to its ``ring_in`` words, nor what a sticky STATUS bit does
       when its set and a read's clear fall on one edge.
     - low
     - A read takes the value after the edge that takes in its data word,
       and the next edge loads ``ring_out_data``. The set wins over the
       clear and shows at the next read, as in the RTL. STATUS bits 3 and
       7:4 are live and not cleared by a read.
     - config (a dropped write-back beat one core cycle later in each of
       100 trials against four STATUS reads back to back, so that its set
       falls on the edge before a read's clear, on it and after it)
   * - R23
     - A core reset can clear ``completed`` at the edge that samples it, so
       done takes a changing signal, and a core reset in mid-run drops
       ``A_BIST_EN`` right after an access, against "no access in the cycle
       before or after".
     - low
     - The audit row says why done is safe (no read or capture before the
       next ring edge, 50 ns later, and either value allowed). The access
       rule exempts a core reset, since the macros' contents are discarded.
     - ``make bench-capture`` (mbist_resets)
   * - R24
     - A spare flop could hang on a gated leaf, and a fix that uses it would
       get a clock that runs only while that gate is enabled.
     - low
     - The spare flops' clock pins join the clock port's net before the
       tree is built, so they sit on ungated leaves. The plan says so and
       tells a change that needs a gated register to use the cluster's own
       clock gate.
     - ``make check-spare-clocks`` (own checks, passed in run r53)

Release 2.1
-----------

Release 2.1 adds metal fill to release 2.0's routed layout. The fill plan
was read against the requirements on its own, hunting faults that fill
causes between the parts, with small tests of the installed extractor and
fill command outside the project. No fault was found at the macros, whose
obstructions and pins close Metal1 to Metal4 and whose layouts draw no
Metal5 or TopMetal1, or in the hand-off GDS's handling of fill.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R25
     - The extractor that sign-off, the flow and the hand-off SPEF use does
       not read the DEF's fill. A 200 um Metal3 wire read 15.61 fF alone
       and with fill 0.42 um away on both sides, and 29.26 fF with the same
       shapes as VSS supply wires. A sign-off of the filled database would
       repeat 2.0's timing whatever the fill. Fill counted as ground on
       every net is no bound either, because it also delays capture clocks.
     - high
     - The project's own fill-aware timing: a copy of the final layout with
       every fill shape as a VSS supply wire is extracted and read for late
       analysis, the plain extraction for early analysis. The margins are
       held there, the hand-off SPEF is the fill-aware one, and sign-off's
       fill-blind timing stands in ``signoff/pending`` as a 'tool:' row.
     - ``make fill-parasitics``, ``make check-fill-timing`` and the clock
       check on the pair (run r59)
   * - R26
     - The trunks' double spacing (0.42 um on Metal2 to Metal5) equals the
       kit's least fill-to-metal space, so it keeps no fill away. On a
       double-width Metal3 trunk, fill as ground at 0.42 um adds 114% to
       its capacitance, at 1.0 um 33% and at 2.0 um 7%, against 90 ps of
       insertion delay margin.
     - high
     - Fill keeps 4 um from the trunk nets on their own layers and 2 um
       on the layers below and above, and the fill stage deletes any shape
       left in those corridors after insertion. The corridors are counted
       in the density budget.
     - insertion delay and clock slew under the fill-aware timing
       (run r59)
   * - R27
     - The flow platform's fill rules want 5 x 2 um Metal1 shapes 1.0 um
       from other metal, which need 4.0 um in a 3.78 um row, so Metal1
       stays near 31%. The same rules fill TopMetal2, the chip's layer.
     - medium
     - The project's own rules: Metal1 shapes at most 2.5 um tall at
       0.42 um, no TopMetal2 entry, the core margin filled too. The plan
       counts the reachable fill before fixing the targets.
     - ``make signoff-density`` (only TM2.c open) and the GDS checks (no
       TopMetal2 shape), run r59
   * - R28
     - The fill command neither deletes nor avoids existing fill (a second
       run doubled 2,046 shapes to 4,092). A metal-only change like 1.2's
       routes new nets, so deleting fill near the changed nets clears
       nothing on their new paths, and new shapes beside kept fill merge
       past MFil.a2's 5 um.
     - high
     - A metal-only change deletes all fill on the layers that it routes
       (``flow/fill_clear.tcl``), routes, and fills those layers again. The
       fill stage refuses a database that holds fill on a layer it fills,
       and the layer comparison counts the fill datatype on its metal's
       mask.
     - ``make fill-refusal`` (own checks' bad cases) and
       ``layer-compare-bad``

Release 2.2
-----------

Release 2.2 gates the core clock's register groups to cut power on the same
workload. Its plan was read against the requirements and release 2.1's RTL,
constraints and power tables, hunting faults that the gating and the power
target cause between the parts. The reading worked from the kit's Liberty and
ran no flow.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R29
     - Sign-off's power check gives the 13,637 core flops 40.78 mW, 22.3 fJ
       a flop and cycle, at the scan flop's full-rate clock-pin energy,
       although thousands of them sit behind gates that open on pulses.
       If the check counts a stopped clock pin as running, new gates can
       lower only the tree's figure, and the 70% target is out of reach.
     - high
     - Trace the flop figure before any RTL change. If the check counts a
       stopped clock pin as running, list it as a 'tool:' row and measure
       the target on a figure of our own. The trace showed that it does
       not: a gated flop whose clock never opens draws 0.09 uW, a
       configuration capture flop 0.004 uW, and the 7,447 free-running
       flops 37.74 mW. The 22.3 fJ is an average over both. So sign-off's
       figure, with the macros counted as in R32, is the one the target is
       measured on, for 2.1 and 2.2 alike.
     - The power budget (``make power-budget`` on run r59, ``make
       power-trace``), and 2.2 against 2.1 counted the same way (runs r61
       and r69)
   * - R30
     - The list registers of ``u_xbar`` load on ``grant[MD] &
       need_list[MD]``, one gate from 2.1's worst fill-aware path. A gate's
       clock leads its registers by about 0.48 ns at a leaf and 1.0 to
       1.5 ns toward the root, so a gate there misses by 0.15 ns. The
       write-back data flops' true enable is ``md_wb_valid``, a
       mode-decision input.
     - medium
     - A group is gated only where its enable slack covers the gate's clock
       lead plus 0.050 ns. No enable comes from an input pin of the
       mode-decision port or from a response ready in the same cycle. The
       groups left ungated are listed with their reason.
     - Sign-off's gating and setup slack at the slow corner (run r69), the
       gates' enable slack table of the clock tree stage (run r65), and the
       ungated groups in the plan
   * - R31
     - A gate on a ring-side handshake register, enabled only by its load
       term, stays shut through a ring reset in mid-commit, so the request
       stays up and the core captures a bank that the reset should have
       dropped.
     - low
     - Only ``core_clk`` groups are gated. Every synchronous clear, reset or
       priority term of a group is part of its enable, and the next value
       equals the old next-state function whenever the gate is open.
     - The bench's reset runs on the RTL and the final netlist (sign-off's
       bench and gatesim, run r69), ``make equiv-2.1`` (every register of
       2.1 equal, the gates read as load enables) and ``make equiv-2.1-bad``
   * - R32
     - The macro estimate applied the 64x64 macro's energies to every
       access. The 256x32 macro takes 26.0 pJ a read and 33.4 pJ a write,
       against 39.05 and 50.50 pJ, and sign-off's power setting gives one
       figure to every instance of a master, so the collocated and staging
       roles of the 256x32 macro share it.
     - low
     - Each master's own energies times the accesses counted on the
       workload, one averaged figure per master in sign-off's power setting,
       the same in 2.1's and 2.2's figures, and the shared figure stated.
       Sign-off's own macro analysis stands in the pending list as a 'tool:'
       row.
     - ``make macro-access``, the ``macro_power`` row, and the power and
       drop checks of 2.1 and 2.2 with the setting in place (runs r61 and
       r69)
   * - R33
     - The hand-off SDC is written by an interpreter that knows only the
       commands it records, so ``set_max_transition 0.6 [current_design]``
       stops it, a limit on pins or nets is refused, and every mode's
       hand-off SDC would fail.
     - low
     - The data slew limit is written as ``set_max_transition -data_path``
       on each mode's clocks. The hand-off SDC records that form and stops
       with its cause on a limit on the design, nets, pins or ports.
     - The hand-off SDC of every mode and its read-back (``make readback``)
       with the limit in place, and the three cases of ``make readback-bad``
   * - R34
     - The mode-decision queue is in order and a frame start took effect
       only from its head, so a request for a frame not yet started that
       waited ahead of that frame's start stalled the port until a core
       reset. A pipelined mode decision sends such requests.
     - high
     - A frame start queued behind requests that name its frame takes effect
       while they wait, and its acknowledge follows their responses. The
       queue holds four requests, so at most three wait ahead of it.
     - The bench's ``frame_queue`` run at ``LANES`` 2 and 4 (``make
       bench-frame-queue``), which hangs on the RTL of run r69, and ``make
       equiv-2.1`` against release 2.1 with the same change
   * - R35
     - The trunk rule and the own clock check stopped at clock gates, so the
       nets of gated branches above their leaf buffers were drawn at default
       width and never measured, and the fill kept no trunk distance from
       them.
     - medium
     - Clock gates are tree cells in both walks, and every net that feeds a
       tree cell carries the rule.
     - The clock check on run r73 (915 trunk nets, 659 below a gate) and its
       bad case ``clock_gate_no_rule`` in ``make check-clock-bad``
   * - R36
     - The ECO's incremental detailed routes of the gated layout left faults
       on TopMetal1 and Metal5 over the upper west bank strip, which no later
       round cleared.
     - high
     - A round that touches many nets routes every net again from a new
       global route, with slew, load and setup repaired on it. The setup
       swing of those routes still keeps the ECO from closing.
     - Runs r70 to r76; sign-off's routing and LVS on run r73 pass
