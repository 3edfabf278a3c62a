Release notes
=============

Release 2.2
-----------

Release 2.2 draws less power on the same workload, with the same pins and
pin order, outline, macros, clocks, modes and port budgets as release 2.1.
Its function is 2.1's but for the frame start below. It is an all-layer
revision: clock gating in the RTL, then synthesis, placement, clock tree,
routing, ECO and fill again. The reference model is release 2.1's, and the
testbench adds the ``frame_queue`` run (``make bench-frame-queue``). Run
r86 is ``make signoff`` at commit 52b636d, from the ECO's last stage on, to
its last step (``runs/r86_signoff.rst``), and gives the figures below.
Release 2.2 is not signed off. Sign-off ends ``SIGNOFF FAIL`` on its rtl
check alone (29 of 30 groups pass), which reads 144 registers of the
collocated fetch as differing from the RTL by its own pairing of an RTL
array's registers; the project's own proofs find the final netlist equal to
the RTL. The density sign-off leaves TM2.c alone open, the Liberty check
passes, and so does every own check and view check but the clock check,
since the insertion delay is over its limit. The release run has not been
taken.

What is new:

* 71 clock gates in the RTL put 5,556 core flops of the builder, the
  completion stage, the crossbar, the collocated fetch and compressor and
  the BIST controller behind their load enables (plan, Register clock
  gating). Every gate opens in ``test_mode``. ``make equiv-2.1`` proves the
  RTL equal to release 2.1's, register by register, with each gate read as
  the load enable of its registers.
* A frame start of mode decision takes effect from behind a request for
  its frame that waits at the head of the queue, and its acknowledge
  follows that request's response (interface specification, FRAME_START).
  Release 2.1 left the port stalled there until a core reset. ``make
  equiv-2.1`` compares the RTL with release 2.1's carrying the same change.
* Clock gates are tree cells for the trunk rule, so the net that carries a
  gate, its ``GCLK`` net and the nets below it down to the leaf buffers are
  drawn at double width and spacing and kept clear of fill. The own clock
  check walks through the gates and measures those nets too, and its bad
  case ``clock_gate_no_rule`` must fail (``make check-clock-bad``, in CI).
* Each ECO round that touches many nets routes every net again from a new
  global route, with slew, load and setup repaired on it as in the route
  stage.
* A last ECO stage mends what the rounds leave, in place: late clock gates
  move to the tree's taps at the mean arrival and the leaf buffers that
  this leaves idle are taken out, a net over the slew limit gets a buffer
  halfway along its routed path, an output with less than 0.30 ns of setup
  has the drivers of its worst path sized up, so that it meets its budget
  at the chip, and a short hold endpoint gets a delay cell (plan, Last ECO
  stage).
* The clock tree's leaves are ``buf_4`` where their clock pins stay under
  0.20 ns of slew at the slow corner, in place of ``buf_8``.
* A data slew limit of 0.6 ns on the clocks of every mode
  (``set_max_transition -data_path``), which the hand-off SDC records and
  the layout's repair meets. The reset and scan enable trees keep short
  upper nets, and the ECO strengthens or splits a kept tree net that the
  routed wires take over the limit.
* The macros' power is counted on the workload (``make macro-access``) and
  set in sign-off's power check per master, because the check squares each
  macro's access fraction (``macro_power`` in the pending list). Release
  2.1 counted the same way draws 74.73 mW (run r61).
* The fill follows the kit's layout rules document, and ``make
  check-fill-rules`` measures its least width and space on the final GDS.
  Fill keeps 0.63 um from Metal4 and Metal5 metal, 1 um from clock trunks
  on their own layer and 0.5 um on the layers beside them.
* The ECO ends with a pass of sizing aimed at twice the setup margin, as a
  reserve for the fill stage's cost under fill-aware timing.
* ``make equiv-final`` proves the final netlist equal to the RTL from
  reset, and its bad case must fail (``make equiv-final-bad``).
* ``make check-next-state`` compares the next state of every register of
  the collocated fetch in the final netlist with the RTL, from matching
  states, with the RTL's arrays paired by element. Its bad cases must fail
  (``make check-next-state-bad``, in CI).
* The interface specification states the ring's first five edges after a
  ring reset, which commit a ring reset keeps, when a request is judged by
  the frame rule, when a frame start queued behind requests for its frame
  takes effect, and several other points that it left open.

Results of run r86, from sign-off and the own checks:

* Setup is +0.1529 ns at the slow corner in func and mbist, +0.9529 ns
  typical and +1.3215 ns fast; hold is +0.0394 ns at the slow corner,
  +0.0719 ns typical and +0.0508 ns fast. No pin is over the 0.6 ns data
  slew limit in any mode or corner.
* The kit deck's DRC finds no marker, LVS passes and the router's checker
  finds no fault.
* ``make equiv-final`` proves the final netlist equal to the RTL from
  reset, and ``make check-next-state`` finds all 458 registers of the
  collocated fetch equal to the RTL by next state. Sign-off's rtl check
  reads 144 of them as differing (``mvm:rtl:registers``).
* All 911 trunk nets carry the double-width rule, 659 of them below a clock
  gate, and no clock pin is over its slew limit. The insertion delay is
  3.196 ns under fill-aware timing, over the 3.0 ns limit, and hold cells
  take 5.20% of cell area.
* Under fill-aware timing, slow-corner setup is +0.0999 ns in func and
  mbist and hold +0.0215 ns at the slow corner. Metal1 to Metal5 fill to
  44.48, 40.05, 36.49, 40.14 and 40.30% over the block, 30.58% in the
  sparsest window, and the fill rules check passes.
* The hand-off models meet every port budget in a chip that puts a
  register at each budget, in every mode, corner and clocking; the closest
  is ``md_resp_data[225]`` at +0.072 ns of setup at the slow corner.
* The density sign-off runs the kit's 862 rules and its density rules and
  leaves only TM2.c open, since the block draws no TopMetal2.
* Power on the workload is 33.92 mW (32.64 mW of cells and 1.279 mW of
  counted macro power), 45.4% of release 2.1's 74.73 mW counted the same
  way.
* Scan shift, memory BIST, the four-state check and the supply check pass
  on the final netlist and layout (VDD 4.34 mV, VSS 4.99 mV of drop).

Known limits of 2.2:

* The insertion delay is 3.196 ns at the slow corner under
  fill-aware timing, over the 3.0 ns limit. The latest registers are the
  builder's, behind clock gates that hang from leaf buffers with three
  buffer levels below each gate, and no tree net near them arrives early
  enough (``insertion_delay`` in the pending list). A shallower gated
  branch needs the clock tree stage again.
* Sign-off's rtl check pairs the registers of an RTL array with the
  netlist's by means of its own. It reads 144 registers of the collocated
  fetch as differing on run r86's final netlist, as on r82's, having paired
  ``desc_discard`` by its vector's bit numbers, and passed on r84's
  (``mvm:rtl:registers``). ``make check-next-state`` guards that unit
  alone, and ``make equiv-final`` the whole netlist.
* Sign-off's timing is fill-blind (``fill_blind_timing``), so the
  fill-aware figures rest on the project's check, which counts the fill as
  ground. Sign-off's power check squares the macros' access fraction, so
  their power is set per master from a count (``macro_power``).
* The release run has not been taken, since its bars allow no open row.

Release 2.1
-----------

Release 2.1 is release 2.0's RTL, netlist, floorplan, placement and routing
with metal fill inside the outline. Nothing at the pins changes: outline,
pins and pin order, abstract, port budgets, clocks and modes are 2.0's.
Run r59 built it from a clean checkout of commit c67e4b1 with ``make signoff
SIGNOFF_FLAGS=--record`` (``runs/r59_signoff.rst``). The release run on
that build (run r60) gave ``SIGNOFF PASS`` with the release bars.

What is new:

* A fill stage after the ECO round (``flow/fill.tcl``) fills Metal1 to
  Metal5 and TopMetal1 and writes the final database, DEF and GDS, which
  hold the same shapes. The rules are the project's own
  (``flow/fill_rules.tcl``): Metal1 shapes at most 2.5 um tall, which fit
  between a row's rails, 0.42 um between shapes and to metal, 3 um on
  TopMetal1, and nothing on TopMetal2. The fill command places Metal1 and
  TopMetal1. It reached only 34.84% on Metal2 and 32.73% on Metal3, so
  Metal2 to Metal5 are packed in bands along their routing channels
  (``scripts/fill_pack.py``).
* Fill keeps away from the clock trunks (4 um on their layers, 2 um on the
  layers next to them) and from the nets of the worst paths, which the
  stage chooses by slack under fill-aware timing in up to three rounds.
* Fill-aware timing (``make check-fill-timing``): sign-off's extractor does
  not read the DEF's fill, so a copy of the final layout with the fill as
  VSS supply wires is extracted and read for late analysis, and the plain
  extraction for early analysis. The clock check, flat timing and the
  chip-level check read the same pair. The hand-off SPEF of each corner is
  the fill-aware one, and the fill-blind one goes with it for early
  analysis (``mvm_CORNER_unfilled.spef``).
* A density sign-off configuration (``signoff/mvm_density.toml``) runs the
  kit's density deck, with TopMetal2's global minimum (TM2.c) left to the
  chip. ``make check-density`` and ``make density-map`` give the block's
  own figures and a Metal2 density map.
* The fill stage refuses a database that already holds fill on a layer it
  fills, and a later metal-only change clears and refills only the layers
  it routes (``flow/fill_clear.tcl``, ``make fill-refusal``). The layer
  comparison counts fill on its metal's mask.
* The interface specification bounds the STATUS latency in ring edges,
  with one extra edge in every synchronizer, and the testbench holds every
  run to that bound in place of its own 750 ns margin
  (``make bench-status-bad`` must see it fail one edge short).

Results of run r59:

* Sign-off passed (30 groups) on the filled database, with DRC and LVS
  clean. Its timing equals 2.0's (+0.0590 ns setup, +0.1253 ns hold),
  because its extractor does not read the fill.
  The density configuration ran the kit's 862 rules with the density deck
  and left only TM2.c open.
* Every layer but TopMetal2 meets the kit's density minima over the block
  and in every window, and stays at least 1 point under its maxima: Metal1
  to Metal5 44.20, 38.11, 35.62, 41.86 and 40.77% over the block, 29.94% in
  the sparsest window, TopMetal1 35.56%.
* Under fill-aware timing, hold is +0.1188 ns, the insertion delay 2.927
  ns, no clock net is over its slew limit, and slow-corner setup is
  +0.0487 ns on one path, 1.3 ps under the releases' margin.

Known limits of 2.1:

* Slow-corner setup misses the +0.050 ns margin by 1.3 ps under fill-aware
  timing (``fill_aware_setup`` in the pending list). Corridors wide enough
  to meet it took Metal3 under the kit's 35% (run r58).
* Metal3 is at 35.62%, under the release's 36% target.
* Sign-off's timing is fill-blind. The fill-aware figures rest on the
  project's own check, which counts the fill as ground.
* The kit's KLayout and Magic decks give different fill widths and
  spacings (2.0 and 0.6 um against 1.0 and 0.42 um). The fill keeps the
  Magic deck's, and the KLayout deck checks neither.

Power of 2.0 against 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 draws 73.50 mW on the sustained workload at the typical corner
(run r53), 9.65 mW more than release 1.1's 63.85 mW (run r30). Three
quarters of the rise is in the clock tree. To bring the insertion delay
under 3.0 ns on the slower 0.1.4 cells, 2.0 builds its trees from
``buf_8`` and ``buf_16`` only (runs r44 and r45, in the run record of
2.0's closure). The tree builder of 1.1 was free to choose, and most of
its leaves were ``buf_4``. In the kit's Liberty a ``buf_8`` takes about
twice the internal energy of a ``buf_4`` per transition at the same input
slew, and its input loads the level above with 8.6 fF against 3.7 fF. The Liberty
revision itself adds only about 0.5 mW, all of it switching power.

We ran sign-off's power check on both databases with both cell Liberty
revisions. Only 1.1's total was on record, so its database was rebuilt from
commit a94c05c, which holds r30's record, up to the final routed layout.
The rebuild has exactly r28's 93,028 cells and 1,616,554 um2 of cell area,
and its ECO ended at setup +0.051 ns and hold +0.118 ns, where r28's
sign-off read +0.052 and +0.118 ns. Its power came out at r30's 63.85 mW.

======================= ========= ========= ========= =========
Power (mW)              1.1       1.1       2.0       2.0
Cell Liberty            0.1.3     0.1.4     0.1.3     0.1.4
Run                     r55       r56       r57       r53
======================= ========= ========= ========= =========
total                   63.85     64.35     72.88     73.50
internal                48.92     48.91     56.01     56.00
switching               14.90     15.42     16.85     17.47
leakage                 0.021     0.021     0.024     0.024
clock                   19.88     20.28     26.80     27.30
sequential              39.60     39.60     40.77     40.78
combinational           4.30      4.41      5.24      5.36
macro                   0.062     0.063     0.063     0.063
======================= ========= ========= ========= =========

====== ======================================================================
Run    What was run
====== ======================================================================
r55    1.1's rebuilt database with the configuration of its own commit, which
       names no corner, so sign-off reads the flow platform's Liberty 0.1.3
       (``signoff run signoff/mvm.toml --only power --out OUT``)
r56    the same database, with a copy of that configuration whose
       ``[[corner]]`` entries name the kit's Liberty 0.1.4 at the slow,
       typical and fast corners, as 2.0's configuration does
r57    r53's final DEF, synthesized netlist and GDS, read in place, with a
       copy of 2.0's configuration whose ``[[corner]]`` entries name the
       platform's 0.1.3 files
r53    the release 2.0 sign-off
====== ======================================================================

Every run annotated all pins from a workload of 943.9 us at 7.518 ns. The
two commits' testbenches toggle the flop outputs equally, 180.9 and 179.9
times a cycle, so the rise does not come from the workload.

The Liberty revision changes no internal energy table of the scan flops,
buffers or inverters, which draw nearly all of the power, and internal power
stays within 0.01 mW. Revision 0.1.4 gives each input pin a range of capacitance
where 0.1.3 gave one value, for example 2.73 to 3.18 fF on the flops' clock
pins against 2.98 fF. Switching power rises by 3.5% on both databases,
which fits a power analysis that reads the upper end of each range.

With the same Liberty (0.1.4), the layout of 2.0 adds 9.14 mW. The table
splits both runs by class of cell, with ``scripts/power_classes.py`` on
sign-off's per-instance table. Its sums by group equal sign-off's clock,
sequential and combinational figures.

=========================== ================ ================ ========
Class                       1.1 (r56)        2.0 (r53)        Change
                            cells, mW        cells, mW        mW
=========================== ================ ================ ========
clock tree buffers          2,626, 20.10     2,481, 27.02     +6.92
clock gates                 89, 0.19         127, 0.28        +0.09
flops                       14,010, 39.60    14,188, 40.78    +1.18
repair and reset buffers    19,666, 1.21     20,032, 1.96     +0.75
port buffers                1,631, 0.95      1,632, 1.17      +0.22
hold cells                  3,067, 0.43      3,074, 0.51      +0.09
synthesized logic           50,805, 1.66     49,870, 1.56     -0.11
spare gates and logic       1,120, 0.16      1,162, 0.16      0.00
``scan_en`` tree            none             2,045, 0.001     0.00
macros                      12, 0.063        12, 0.063        0.00
total                       64.35            73.50            +9.14
=========================== ================ ================ ========

The clock tree has fewer buffers than before but larger ones. Its internal
power rises from 8.47 to 13.88 mW and its switching power from 11.62 to
13.13 mW. By our estimate from the input capacitance and the annotated
activity, about 1 mW of that switching rise is the tree's own buffer inputs
(23.2 pF against 15.7 pF). We did not split the rest between the wires and
the inputs of the 38 more clock gates.

=================== ================ ================
Clock tree cell     1.1 (r56)        2.0 (r53)
                    cells, mW        cells, mW
=================== ================ ================
``buf_16``          179, 2.28        229, 5.45
``buf_8``           708, 2.60        2,250, 21.56
``buf_4``           1,592, 13.98     none
other buffers and   147, 1.24        2 delay cells of the macro lead, 0.01
inverters
=================== ================ ================

The other classes add 2.2 mW together. 2.0 has 178 more flops (172
registers of its RTL and six spare flops), and nearly all of them run on
ungated clocks, since the flops clocked at the full rate rose from 7,273 to
7,447. The port buffers of 2.0 are ``buf_4`` sized for their loads, where
1.1 had ``buf_1`` and delay cells. The repair buffers of size 4 and larger
grew from 1,671 to 3,070 cells and from 0.14 to 0.66 mW, as the repair met
timing on the slower cells. ``scan_en`` does not toggle in functional
mode, so its tree draws only leakage.

At 1.25 times 73.50 mW the block draws 76.6 mA per rail at 1.2 V, or
7.7 mA a tap when the ten taps of a net share it evenly (66.5 mA and
6.6 mA at 1.1's 63.85 mW).

We checked the rebuilt 1.1 database with the power check alone. It matches
r28 in cell count, cell area, the flow's slack and power, but its wires and
timing were not compared with r28's in sign-off. Its flow ran at four
threads where r28 ran at eight. Sign-off leaves out glitch power, because
the workload runs without cell delays, and the figures hold for the typical
corner only. We did not build a 2.0 tree with ``buf_4`` leaves, so it is not
known how much of the clock power a mixed tree would recover within the 3.0
ns insertion delay.

Release 2.0
-----------

Release 2.0 is a new database of ``mvm`` built from changed RTL, on the
kit's current cell library. It keeps release 1.3's outline (2280 x 1520 um),
pins and pin order, port budgets, macros, clocks and modes. Its RTL was
frozen at commit e319aa8 and changed once after, with the reason from run
r48's sign-off (commit b192364). Run r53 built it from a clean checkout of
commit c6fcfef with ``make signoff SIGNOFF_FLAGS=--record``, finished by
itself with ``SIGNOFF PASS``, and every own check and view check passed
(``runs/r53_signoff.rst``). The release run on that build (run r54) gave
``SIGNOFF PASS`` with the release bars.

What is new:

* Every stage reads the kit's own cell Liberty, revision 0.1.4 (November
  2025), at every corner: synthesis, each layout stage, the flow's timing,
  sign-off (a ``[[corner]]`` entry with ``lib`` for each of the slow,
  typical and fast corners), the views, the models and every check. The
  tools notes list each stage and the file it reads, and ``make
  check-liberty`` fails when a stage's log names another copy.
* The memory BIST's status crosses to the ring as one synchronized level a
  run. The ring side clears busy and loads done and the fail bits on the
  one ring edge that sees the run end, so no read or capture shows ``000``
  between a run and its result, even when a synchronizer resolves a cycle
  late. A core reset in mid-run, or between the core's end of run and the
  ring's load, reads as a run ended without done, never as a pass, and the
  ring takes a new start afterwards. Done loads at ring edge 388 to 390
  after the start (Memory BIST in the interface specification).
* The response ports keep ``md_resp_ready``, ``fs_resp_ready`` and
  ``cs_resp_ready`` off their clock gates and data selects. Each port has
  two output registers behind a select register and a three-beat queue,
  and ready reaches only the valid registers and the select. The bank
  address path works out the grants of all three round-robin orders side
  by side. Nothing changes at the ports, cycle for cycle.
* Spare cells include three ring-clock clusters beside the TAP, the ring
  node and the ring side of the BIST, with their flops in the ring chain.
* ``scan_en`` has a buffer tree of its own, built in a flow stage from the
  pin, and reaches every scan enable pin within 3.634 ns at the slow corner
  (16.5 ns in 1.3).
* The testbench models each synchronizer with a random extra cycle
  (``make bench-capture``), and the capture run fails release 1.2's RTL on
  a capture of ``000`` (``make bench-capture-1.2``). The stuck-bit runs of
  the memory BIST are part of the design's own bench, on the testbench's own
  SRAM models, and the bench checks the order of AW and W and that no macro
  is accessed in the cycle before or after its ``A_BIST_EN`` changes. Every
  run of the bench passes with late synchronizers (``make bench-jitter``).
* 2.0's RTL is compared with 1.2's register by register (``make
  equiv-1.2``), and differs at exactly the listed registers of the BIST
  crossing, the fail bits and the port timing fix (run r41).
* The layout flow was closed again on the new cells (``runs/r42_r47_closure.rst``):
  clock polarity behind inverting tree leaves, reset trees and port buffers
  kept once repaired, every large clock gate split at its registers, clock
  trees of strong buffers only, a macro clock lead of 1.10 ns that overshoots
  by 0.05 ns at most, wider Via1 arrays under the tapped straps near the
  edges, and an ECO that repairs hold only where it is short and outputs as
  the chip times them (``runs/r51_signoff.rst``, ``runs/r52_lead_and_outputs.rst``).
* ``make signoff`` builds and checks release 2.0 only: sign-off, the
  equivalence of the placed netlist, the own checks, the view checks and the
  Liberty check. The memory BIST capture check of the final netlist, the
  scan enable check, the spare checks and the read-back in all three modes
  are new among them. Release 1.2's ECO configuration and scripts stay at
  its own commit.

How releases 1.0 to 1.3 are rebuilt: each from its own commit, in a worktree
of its own (README, Earlier releases).

Known limits of 2.0
~~~~~~~~~~~~~~~~~~~

* The insertion delay is 2.910 ns at the slow corner in run r53, 90 ps under
  the limit, and its latest leaves moved by about 0.1 ns between ECOs of the
  same placement (run r52).
* Slow-corner setup is +0.0590 ns, 9 ps over the releases' margin.
* The macro clocks lead their launching registers by about 0.38 ns at the
  fast corner, under the plan's 0.48 ns, and hold cells make up the rest.
* Flat timing from the views differs from sign-off's by up to half the spread
  of the reference register's early and late arrival at every port, a cause
  stated in ``scripts/flat_sta_causes.tsv`` with the run's own spread.
* The supply check judges a Via1 at one cut where the drop analysis puts the
  array's end outside its pad, about a third of the Via1 segments, so it
  reads those pessimistically.
* The GDS holds no metal or active fill, and the kit's two SRAM GDS files
  share 13 subcell names with other contents, as in 1.3.

Release 1.3
-----------

Release 1.3 is commit fd839a3. Its layout is release 1.2's, unchanged: the
DEF, netlist and placement are those of 1.2, and the GDS draws 1.2's
geometry. What changes are the hand-off views, so that a chip can use them
as delivered, and the checks that show it. Run r38 built both releases from
a clean checkout of 6acc558 and signed off release 1.1, but its sign-off of
release 1.2's layout was stopped for memory, because that commit ran the two
sign-offs side by side; fd839a3 runs them in turn again. The release run
r39 passed on r38's build, and every own check and view check passed there.

What is new:

* One reference arrival for each clock and corner. The specification
  (Port timing in the interface specification), the plan and the
  integration notes say that the port budgets count from the mean clock
  arrival over every register, midway between early and late, closed at
  the register nearest it as sign-off does, and give the figure counted
  from the block's pin (2.287 ns for ``core_clk`` at the slow corner).
* Timing models for a chip. Each model's clock pins carry that reference
  as their minimum and maximum clock tree path, so a tree builder balances
  the block with no latency of its own and an ideal-clock timer reads the
  same slack as a propagated one. Each arc that a chip would read better
  than the block's own timing was moved by that amount
  (``scripts/model_post.py``).
* Models for every mode: functional, memory BIST (the same arcs as the
  functional one, handed off as its own file) and scan shift, with the scan
  ports' arcs at the shift clocks. The pins with no arc are listed with their
  reason, and ``scan_en``'s arrival at the scan flops is given against the
  shift period.
* A chip-level check (``make chip-check``): the model in a chip top with a
  register at every port budget, timed with ideal and with propagated
  clocks, against the block's own slack at every pin, in every mode and
  corner. It fails release 1.2's models at ``md_resp_ready``,
  ``axr_araddr[19]`` and ``axw_wdata[31]``.
* The stand-alone SDC adds the reference of the corner named by
  ``mvm_corner`` to every port delay, and propagates the clocks. Flat timing
  from the views (netlist, SPEF and SDC) gives sign-off's worst slack where
  it reads sign-off's cell Liberty, with two differences at the typical and
  fast corners whose cause is stated.
* Each corner's SPEF is in ``*C_UNIT 1 PF``, with the capacitances scaled
  in their values, and a check reads them back.
* The GDS: the generated via cells carry the prefix ``mvm_``, each SRAM's
  top cell is the kit's own, and checks compare the cell names, the kit
  cells, the pins and labels, and the obstructions with the kit and the
  abstract. Release 1.2's sign-off, DRC and LVS included, reads this GDS.
* ``make signoff`` runs every view check after release 1.2's sign-off. CI
  runs the view checks' bad cases.

How releases 1.0 to 1.2 are rebuilt: any later commit rebuilds 1.1's and
1.2's databases, since ``make`` builds 1.1's and then the ECO. Commit
d7e6e5a is release 1.2 itself and a94c05c release 1.1, with their own
views. Release 1.0 is commit 1083227, built in a folder of its own
(``git worktree add ../mvm-1.0 1083227``, then ``make signoff``).

Known limits of 1.3
~~~~~~~~~~~~~~~~~~~

* No ``make signoff`` of fd839a3 has run end to end (see above).
* With the kit's own cell Liberty, revision 0.1.4, the block misses setup
  at the slow corner by 0.235 ns (``u_xbar.g_bank[3].u_bank.addr_q[2]``).
  Sign-off reads the flow platform's copy, revision 0.1.3, and the chip must
  time the block with that copy until the block is closed against 0.1.4.
* Outputs read 20 to 150 ps worse at the chip than in the block's own
  timing, because sign-off counts an output budget from its reference
  register's derated arrival and the chip derates the model's whole
  clock-to-output. Inputs read within 13 ps.
* ``scan_en`` has no buffer tree of its own. It reaches the farthest scan
  flop 16.5 ns after its pin at the slow corner, within the 40 ns shift
  period but not within a core clock cycle.
* The kit's two SRAM GDS files share 13 subcell names with other subcells
  inside (the same shapes when flattened). A chip that merges the 64x64
  file itself meets them again.
* The limits of 1.2 below stand, the BIST's silicon-only capture of ``000``
  and the spare cluster's distance among them.

Release 1.2
-----------

Release 1.2 is commit d7e6e5a, a metal-only ECO of release 1.1. Its layout
is 1.1's finished database with two spare cells and seven nets rewired, and
its RTL is 1.1's with the change in ``eco/rtl_bist_status.patch``. Run r34
signed both releases off from a clean checkout, and the release run r35
passed on its build. The frozen
sources of 1.1 are unchanged, and ``make`` still rebuilds 1.1's database
exactly (eco/README.rst says how).

What is new:

* The memory BIST's ring-side status shows done only together with the
  run's final fail bits. In 1.1 a TAP capture or a BIST_CTRL read in the
  ring cycle in which done first showed could read fail any 0 for a failing
  macro, and a tester that took the result from that capture passed a bad
  part. Done now comes from the register that the fail-loading edge sets,
  and busy stays 1 until then, so no capture between the start and done
  reads ``000`` in simulation.
* The specification gives the BIST run time (2,564 core cycles from the
  acknowledge; done at the 388th ring edge after the start at 133 and
  20 MHz), the status in each ring cycle around done, and what each reset
  does to a run (Memory BIST in the interface specification).
* The change is made in metal on 1.1's database (``flow/eco_metal.tcl``):
  one NAND input moves, and the inverter and AOI gate of spare cluster
  ``spare_08`` form the new busy. Only Metal2, Metal3, Via1 and Via2
  change, and no cell is added, removed, moved or resized.
* Sign-off has a configuration of its own for the ECO,
  ``signoff/mvm_eco1.toml``, with the locked limits, a frozen table from
  1.1's database and the ECO's own goals. ``make signoff`` runs both.
* New checks: the testbench polls the TAP capture in every ring cycle around
  done for every macro and both stuck polarities and goes through the reset
  cases (``eco/tests.rst``); the netlist capture check does the same on the
  final netlist; a GDS layer comparison shows which layers changed and fails
  on any base layer; the ECO netlist is proved equal to the patched RTL and
  differs from 1.1's at exactly the 17 registers that read busy or done.
  Mutants 7 and 99 are now caught, by the stuck-bit bench, which sign-off
  counts for mutants but not at a release.
* The mean clock arrival that the chip balances to is traced: sign-off's
  2.382 ns (slow) is the mean over every register midway between early and
  late, and the own clock check now computes the same (run r32's record).

How releases 1.0 and 1.1 are rebuilt: 1.1's database is rebuilt by any
later commit, since ``make`` builds it before the ECO. Commit a94c05c is
release 1.1 itself. Release 1.0 is commit 1083227, built in a folder of its
own (``git worktree add ../mvm-1.0 1083227``, then ``make signoff``).

Known limits of 1.2
~~~~~~~~~~~~~~~~~~~

* In silicon busy's synchronizer can resolve one ring cycle before done's,
  and a capture in that cycle reads ``000``. A tester must wait for done,
  not for busy to fall. Simulation does not show this case.
* A core reset during a run ends it without done, and BIST_FAIL keeps the
  last finished run's bits across a core reset while done falls.
* The nearest spare cluster lay 350 um from the gates, so the new wires are
  long. They are on the ring clock, where that costs nothing that matters.
* The limits of 1.1 below still hold, except the BIST capture, which 1.2
  corrects. Mutants 7, 22 and 99 now survive only at a release, where only
  the design's own bench counts, and 98 survives.

Release 1.1
-----------

Release 1.1 keeps the RTL of release 1.0 (frozen at commit 9aef754) and
changes the layout and the checks around it. The layout flow of its commit
rebuilds the signed-off layout of run r28 from a clean checkout, and the
release run r29 passed on that build.

What is new:

* Spare cells for metal-only changes: 80 clusters of 16 cells, 1,280 cells
  and 23,224 um2 (1.4% of the cell area), placed by ``flow/spares.tcl``
  after the first global placement in every band of the floorplan, densest
  at the builder, the ports, the write-back path and control. Each cluster
  has its own tie pair, its flops are on the core clock tree and the scan
  chains, and the hand-off views list every spare cell
  (``mvm_spares.txt``). The plan gives the content and the reasons.
* Flow timing that agrees with sign-off. The routed layout is extracted as
  sign-off extracts it, and the port budgets count from the register that
  sign-off picks. On the worst 20 port and 20 internal paths the flow's
  setup at the slow corner and hold at the fast corner are within 10 ps of
  sign-off's (``make timing-compare``, run r20's record). The ECO stage
  repairs setup to 0.05 ns in place of the old 0.15 ns cushion, and no
  longer tunes the tree on the routed wires.
* A better balanced clock tree. Registers that cross a strip move only to a
  leaf of their own depth, clock gates whose registers are off the mean
  arrival move to a better tap, and the macros' lead takes a buffer before
  a delay cell. The plan accounts for what is left of the spread.
* The memory BIST's fail path is tested. ``make bench-faults`` plants a
  stuck bit in each of the 12 macros in turn and checks BIST_FAIL, done and
  the TAP's capture, and CI runs it. Sign-off runs it as an extra bench and
  as a fault entry. The netlist's own BIST check was seen failing on a
  faulted macro (run r20's BIST record).
* The testbench checks a B error that arrives while a STATUS read is on
  its way, and changes the write-back payload while valid is low, so
  mutants 17 and 92 are now caught.
* The integration notes say what the GDS holds of fill and which layers the
  chip's fill must bring up over the block, and give the figures of the
  1.1 layout.

How release 1.0 is rebuilt: check out commit 1083227 in a clean folder
(``git worktree add ../mvm-1.0 1083227``) and run ``make signoff`` there.
Its own flow, settings and checks are all in that commit.

Known limits of 1.1
~~~~~~~~~~~~~~~~~~~

* The block holds about 69,500 synthesized cells against the 32,000 that
  the requirements estimated, as in release 1.0.
* Mutants 7, 98 and 99 survive the sign-off benches, and 22 is caught only
  by the stuck-bit bench, which sign-off does not count at a release
  (``tb/README.rst``).
* The first TAP capture that shows BIST done can still read fail any 0 on a
  failing macro, for one ring clock cycle. A tester must take one more
  capture.
* Sign-off's DRC does not check density, and the GDS holds no metal or
  active fill. Metal1 to Metal5 and TopMetal2 are under the kit's density
  minimum over the block (integration notes).
* The flow times outputs easier than sign-off for setup at the fast corner
  and hold at the slow corner, where sign-off has over 0.3 ns to spare.
* The timing models are read with propagated clocks, as in release 1.0.
  Their latest clock path lies 0.14 ns (slow corner) and 0.12 ns (fast
  corner) after the mean arrival at the port registers. A chip that
  balances the block to that path, and not to the mean, sees
  ``md_resp_ready`` 33 ps short of its budget at the slow corner and two
  outputs 13 and 17 ps short of hold at the fast corner (``runs/readback.rst``).

Release 1.0
-----------

Release 1.0 of ``mvm`` is the block as it is handed to the chip: the RTL
frozen at commit 9aef754 and the layout that the committed flow builds from
it. The release commit is 1083227, whose whole sign-off (run r18, from a
clean checkout) and release run (r19) both gave ``SIGNOFF PASS``, with the
project's own checks passing on the same layout.

It contains the following.

* The RTL of every unit (``rtl/``) with its reference model and testbench
  (``model/``, ``tb/``), at ``LANES`` = 2.
* Constraints for the functional, memory BIST and scan shift modes
  (``constraints/``).
* The synthesis, floorplan, scan, power grid, placement, clock tree,
  routing, finishing and ECO scripts (``tools/``, ``flow/``), which rebuild
  the layout from a clean checkout with ``make``.
* The hand-off views that ``make handoff`` writes into ``build/handoff``:
  the merged GDS, the abstract, a timing model and the parasitics of each
  of the slow, typical and fast corners, the final netlist with scan, a
  stand-alone SDC of each mode and the pin order. The integration notes
  list them with their contents.
* The project's own checks of what sign-off does not measure (scan shift,
  memory BIST and four-state simulation of the final netlist, supply drop
  and current density, clock trunks, insertion and hold cells, TopMetal2
  spacing, the read-back of the views).

Known limits
------------

* The block holds about 69,500 cells against the 32,000 that the
  requirements estimated. The registers that the specification asks for
  make up the difference, and the plan gives the breakdown.
* Six mutants survive the testbench, and the specification gives no check
  that would catch them (``tb/README.rst``).
* The timing models are read with propagated clocks. With ideal clocks a
  chip timer subtracts the model's earliest or latest clock-tree path, which
  hides up to 1.4 ns of the block's tree, and the model's insertion delay
  sits 0.15 to 0.2 ns after the mean arrival at the port registers from
  which the budgets are counted (the read-back record in ``runs/``).
* The models carry no arcs for the constant AXI fields, the unread
  ``md_req_motion[63:54]`` and the mode pins ``test_mode`` and ``scan_en``.
  The shift mode's SDC is read but its arcs are the functional ones.
* The layout flow times the routed block about 0.04 to 0.08 ns better than
  sign-off on the port paths, so its repairs keep a margin of 0.15 ns
  (closed in release 1.1).
* The parasitics of each corner scale the capacitance only; resistance is
  nominal at every corner, as in sign-off.

Open items
----------

None. ``signoff/pending`` is empty.
