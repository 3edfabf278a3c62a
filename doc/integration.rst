Sinter-MVM integration notes
============================

``mvm`` goes into the chip as one flat hard block of 2280 x 1520 um
(3,465,600 um2), a 1.5:1 rectangle whose outline was fixed at RTL freeze. It
draws its own signals and power grid on Metal1 to TopMetal1 and leaves
TopMetal2 to the chip. Its pins and their behaviour are specified in the
interface specification (Sinter-MVM interface), and the reasons behind the
figures below are in the plan (Sinter-MVM plan).

Outline and layers
------------------

=================== ===========================================================
Item                Value
=================== ===========================================================
die                 2280 x 1520 um, origin at the south-west corner
core                10 um inside the die on every side
layers used         Metal1 to TopMetal1, signals and supplies
obstructions        Metal1 to TopMetal1 over the whole outline
free to the chip    TopMetal2, under the rule in Supplies
=================== ===========================================================

The chip may route over the block on TopMetal2 only.

Clocks
------

============== ========== ============ =====================================
Clock          func       shift        Relation
============== ========== ============ =====================================
``core_clk``   7.518 ns   40 ns        core clock, 133 MHz
``ring_clk``   50 ns      40 ns        ring clock, 20 MHz, asynchronous to
                                       ``core_clk``, and TCK of the test
                                       access port
============== ========== ============ =====================================

``core_clk`` enters within 15 um of the middle of the north edge, and
``ring_clk`` elsewhere on that edge. Every crossing between the two clocks
is synchronized or handshaken inside the block, so the chip may take the
clocks from unrelated sources.

The insertion delay of each clock to the block's registers is given below,
so the chip's clock tree can balance the block against its neighbours. The
range over all registers runs from the earliest early arrival to the latest
late one, with the 5% derates, and the limit of 3.0 ns at the slow corner
applies to it. The port budgets count from the mean arrival over all
registers, where each register is taken midway between its early and late
arrival. That is its arrival without the derates (see Port budgets). The
port registers are listed apart, as midway arrivals, because they must stay
close to that mean. The macro clock pins are clocked at least 1.1 ns ahead
of the registers that launch into them at the slow corner, and are not
counted here. The registers include the spare flops.

Every figure counts from the edge at the input of the ``sg13g2_buf_4`` that
the constraints place in front of each input pin, clock pins included. The
delay of that buffer is the pin arrival in the second table below.

.. list-table:: Clock insertion delay, layout of run r86, own clock check, fill-aware
   :header-rows: 1
   :widths: 14 16 26 26 18

   * - Clock
     - Corner
     - All registers
     - Port registers
     - Mean
   * - ``core_clk``
     - slow_1p08V_125C
     - 2.122 to 3.196 ns (13,637)
     - 2.276 to 2.884 ns (2,369)
     - 2.560 ns
   * - ``ring_clk``
     - slow_1p08V_125C
     - 0.997 to 1.727 ns (551)
     - 1.070 to 1.204 ns (43)
     - 1.218 ns
   * - ``core_clk``
     - fast_1p32V_m40C
     - 0.913 to 1.465 ns
     - 0.986 to 1.340 ns
     - 1.143 ns
   * - ``ring_clk``
     - fast_1p32V_m40C
     - 0.438 to 0.895 ns
     - 0.475 to 0.536 ns
     - 0.554 ns

Run r86 misses the limit. Its latest late arrival of ``core_clk`` at the
slow corner is 3.196 ns with the fill, 0.196 ns over it, at registers of
the candidate builder behind clock gates that hang from leaf buffers of the
tree (``insertion_delay`` in the block's pending list). The chip's tree
balances to the reference below, not to the latest register, so the miss
does not move the port budgets.

The chip's tree should clock the registers beside the block at the reference
arrival that the port budgets count from (Port timing in the interface
specification). Counted from the edge at the block's clock pin it is:

========== ================= =========== ============ ============
Clock      Corner            Reference   Mean         Pin arrival
========== ================= =========== ============ ============
core_clk   slow_1p08V_125C   2.493 ns    2.493 ns     0.067 ns
core_clk   typ_1p20V_25C     1.620 ns    1.620 ns     0.044 ns
core_clk   fast_1p32V_m40C   1.113 ns    1.113 ns     0.030 ns
ring_clk   slow_1p08V_125C   1.161 ns    1.169 ns     0.049 ns
ring_clk   typ_1p20V_25C     0.759 ns    0.765 ns     0.033 ns
ring_clk   fast_1p32V_m40C   0.532 ns    0.532 ns     0.022 ns
========== ================= =========== ============ ============

The reference is the arrival of the register nearest the mean, the one that
sign-off times the budgets from. The pin arrival is the delay of the
``sg13g2_buf_4`` that the constraints put in front of the clock pin, so
sign-off's figures, which count from that buffer's input, are the sum of the
two (2.560 ns for ``core_clk`` at the slow corner). The figures are those
of the layout handed off, run r86, from
the reference session of the views (``reference_<corner>.tsv`` in the views
folder), which reads the kit's cell Liberty 0.1.4 as sign-off does and picks
the register by sign-off's rule.

Each timing model carries the reference as the ``min_clock_tree_path`` and
``max_clock_tree_path`` of its clock pins, one flat value at every clock
slew, so the chip needs no latency of its own for the block:

- A clock tree builder that reads a macro's clock tree path balances to it.
  OpenROAD's reads the rising ``max_clock_tree_path`` at zero slew, so the
  block's registers land with the chip's.
- With ideal clocks, the timer takes the path back out. OpenSTA subtracts
  the ``min`` path from the required time of an input's setup and from an
  output's early clock-to-output, and the ``max`` path for an input's hold
  and an output's late clock-to-output. With one figure in both, ideal and
  propagated clocks give the same slack at every pin.

Setup and hold need no figures of their own, because the chip's registers
sit at one arrival for both. Release 1.2's models gave the earliest sink (an
SRAM clock pin, 0.81 ns at the slow corner) as the minimum and the latest
register as the maximum, so an ideal-clock timer moved the block by up to
1.4 ns, and a tree balanced to the maximum put the chip's registers 0.14 ns
(slow) and 0.12 ns (fast) after the reference.

The registers behind the block's clock gates and its macro clock pins are
not in the mean (see the table above), and the clock check does not measure
the typical corner.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and asserted asynchronously.
The block releases each of them through its own synchronizer, so the chip
needs no synchronizer of its own for them. Each must be held low for at
least 3 ``ring_clk`` periods and 20 ``core_clk`` cycles, which is 150.4 ns
at the functional clocks (Sinter-MVM interface, section Minimum reset
length). At power-up both must be asserted. Each can also be asserted alone,
and the other domain keeps running.

``core_rst_n`` is also the reset of both AXI ports. The AXI interconnect
must be reset with it, that is whenever it is asserted and for as long.
Otherwise a reset in the middle of a burst leaves the interconnect waiting
for the rest of it. The next burst's beats then complete the old one, and
every later burst is shifted by the same count. On the read side a stale R
beat would be taken as row-0 data.

While ``ring_rst_n`` is low the block passes nothing round the ring and
holds ``ring_out_frame`` at 0. Ring traffic starts at the 5th ring edge
after ``ring_rst_n`` rises, because the block can drop a word that comes
earlier, or pass it on without effect (Sinter-MVM interface, section What a
reset does).

Supplies
--------

VDD and VSS each have five TopMetal1 pins on the north edge and five on the
south edge, 20 pins in all. The chip connects VDD and VSS at those pins and
nowhere else. Each pin is the end of one of the block's TopMetal1 straps,
6 um wide and 10 um deep from the die edge, so a north pin spans
y = 1510 to 1520 um and a south pin y = 0 to 10 um. The positions below are
the centres of the pins, read from the abstract of run r86, and the same on
both edges. They have not moved since run r18 (release 1.0).

====== ===========================================================
Net    x of the pin centres (um)
====== ===========================================================
VDD    230.08, 710.08, 1190.08, 1590.08, 2070.08
VSS    190.08, 670.08, 1150.08, 1550.08, 2030.08
====== ===========================================================

The block's own static drop is limited to 2% of the 1.08 V supply per rail,
21.6 mV, at 1.25 times its peak power, measured from these pins with ideal
supplies there. On the layout of run r86 with the sustained workload, the
own supply check measured 4.34 mV on VDD and 4.99 mV on VSS, and its worst
current density, on VDD in Metal1 near the south edge, was 46% of half the
LEF limit. The drop of the chip's grid up to the pins adds
to the block's, so the chip gets what its own limit leaves after the
block's 2%, and must budget with the block's limit rather than the measured
figure. At 1.25 times the sustained power of r86 (33.9 mW at the typical
corner) the block draws about 35 mA per rail, about 3.5 mA a pin when the
ten pins of a net share it evenly.

The chip's straps that pass over the block on TopMetal2 must keep the kit's
rule TM2.bR: 5 um between TopMetal2 lines where one is wider than 5 um and
they run side by side for over 50 um. This holds for power straps and rings
too. The block draws no TopMetal2 of its own.

Fill and density
----------------

The block is filled inside its outline on Metal1 to Metal5 and TopMetal1,
with floating shapes on the kit's fill datatype (22), and holds nothing on
TopMetal2. Fill keeps 0.5 um inside the outline, 0.42 um from every wire,
pin and strap (3 um on TopMetal1), out of the SRAMs' obstructions on
Metal1 to Metal4, and out of keep-away corridors around the clock trunks
and the worst paths (Metal fill in the plan). The finishing stage also
closes the gaps in the rows with the kit's plain filler cells, which carry
Activ and GatPoly strips of their own and must stay in place.

The table gives the density of every layer that the kit's density rules
govern, counted as the kit's density deck counts it, with the standard cells
and SRAM macros flattened from the final GDS of run r86 (``make
check-density``). The global figure is over the whole 2280 x 1520 um
outline. The windows are 800 x 800 um, stepped by 400 um from the
south-west corner, with a last column and row ending at the east and north
edges, as the deck places them (15 windows).

=========== ===================== ======== ======= ===================== ===============
Layer       Global rule           Block    Fill    Window rule           Windows
=========== ===================== ======== ======= ===================== ===============
Activ       35 to 55% (AFil.g)    36.16%   none    25 to 65% (AFil.g2)   35.56 to 37.42%
GatPoly     at least 15% (GFil.g) 19.90%   none    none                  19.24 to 22.09%
Metal1      35 to 60% (M1.j, k)   44.48%   12.84   25 to 75% (MFil.h, k) 43.76 to 44.57%
Metal2      35 to 60% (Mn.j, k)   40.05%   24.97   25 to 75% (MFil.h, k) 35.37 to 41.67%
Metal3      35 to 60% (Mn.j, k)   36.49%   12.94   25 to 75% (MFil.h, k) 32.31 to 38.30%
Metal4      35 to 60% (Mn.j, k)   40.14%   20.72   25 to 75% (MFil.h, k) 31.95 to 43.69%
Metal5      35 to 60% (Mn.j, k)   40.30%   19.54   25 to 75% (MFil.h, k) 30.58 to 46.52%
TopMetal1   25 to 70% (TM1.c, d)  34.16%   7.96    none                  32.59 to 35.40%
TopMetal2   25 to 70% (TM2.c, d)  0%       none    none                  0%
=========== ===================== ======== ======= ===================== ===============

The fill column is in points of the outline. Every layer but TopMetal2 meets
the kit's minima over the block and in every window and is at least 1 point
under its maxima, so a chip window that lies over the block needs no fill
from the chip on those layers. Activ is 1.16 points over its minimum with no
fill of its own. Sign-off's density configuration runs the
kit's density deck on this GDS, and leaves only TM2.c open.

The abstract still marks Metal1 to TopMetal1 as obstructed over the whole
outline, so a chip fill that works from the abstract adds nothing inside the
block, as it must. The chip's own fill must stay outside the outline.
TopMetal2 over the block is the chip's: its straps and fill there must meet
TM2.c (at least 25% over the chip) and the rule TM2.bR given in Supplies,
since the block draws none of it.

The parasitics and models of the block include its fill, as Netlist and
parasitics says. A chip that times the block flat from the netlist must
read the hand-off SPEF pair in the same way.

Pins
----

Each interface has one edge. Signal pins are 0.2 x 0.72 um rectangles at
the die edge, on Metal3 on the west and east edges and on Metal4 on the
north and south edges.

================================================ ======= ======= ==========================================
Ports                                            Edge    Pins    Span
================================================ ======= ======= ==========================================
``cs_*`` (281), ``fs_*`` (281)                   west    562     y = 597.2 to 1130.2 um
``md_*``                                         east    689     y = 597.2 to 1130.2 um
``axr_*`` (180), ``axw_*`` (198)                 south   378     ``axr_`` x = 10 to 1140 um, ``axw_`` 1140
                                                                 to 2270 um
clocks, resets, ring, TAP, scan, ``test_mode``   north   59      ``core_clk`` x = 1125 to 1155 um, the rest
                                                                 anywhere along the edge
================================================ ======= ======= ==========================================

The 59 north pins are ``core_clk``, ``core_rst_n``, ``ring_clk``,
``ring_rst_n``, ``ring_in_data[15:0]``, ``ring_in_frame``,
``ring_out_data[15:0]``, ``ring_out_frame``, ``tap_tms``, ``tap_tdi``,
``tap_tdo``, ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en`` and
``test_mode``. The block has 1,688 signal pins and the 20 supply pins.

The spans are those that the pin placement is held to. Within each span
release 2.0 keeps release 1.3's order and positions, because the floorplan
places every signal pin where release 1.3 placed it. The pin order file of
the delivered layout (``mvm_pins.txt``) lists them.

Port budgets
------------

A budget is the time left outside the block, counted from the mean clock
arrival at the block's registers at the corner being timed (see Clocks). For
an input the chip's launch, wire and pin arrival must fit in the budget
after that mean arrival. For an output the chip has the budget from the pin
to its capturing register, against the same reference. Take a ``cs_`` input
at the slow corner in run r86. Sign-off finds the ``core_clk`` registers
clocked on average 2.493 ns after the edge reaches the block's ``core_clk``
pin, so the input must reach its pin 3.4 ns later, 5.893 ns after that edge.
A chip register whose own clock arrives with that mean has 3.4 ns for its
clock-to-output and the wire. The balance is made on arrivals without
derates, because the block's timing and the chip's both apply the 5% derates
to their own trees.

Every input is timed as driven by an ``sg13g2_buf_4`` and every output into
20 fF, so the chip's first and last gates must stand close to the pins.

========================================== ======= ============== ==============
Ports                                      Edge    Input          Output
========================================== ======= ============== ==============
``cs_*``, ``fs_*``                         west    3.4 ns         3.4 ns
``md_*``                                   east    4.9 ns         4.9 ns
``axr_*``, ``axw_*``                       south   3.0 ns         3.0 ns
``ring_in_*``, ``ring_out_*``              north   25 ns          25 ns
``tap_tms``, ``tap_tdi``, ``tap_tdo``      north   25 ns          12.5 ns
``scan_in``, ``scan_out``                  north   half a period  half a period
``core_rst_n``, ``ring_rst_n``             north   asynchronous
========================================== ======= ============== ==============

``test_mode`` and ``scan_en`` are constant within each mode.

The ring and TAP figures are half and a quarter of the 50 ns ring period,
because ``tap_tdo`` changes on the falling edge. Scan chains 0 to 6 run on
``core_clk`` and chain 7 on ``ring_clk``, and each scan pin has half of its
own clock's period. In shift mode every port has half the 40 ns period, and
``tap_tdo`` a quarter.

The mode decision budgets are the wide ones, because the mode decision unit
sits across the encoder and its final cost compare uses most of its cycle.
The block keeps only about 2.6 ns from those pins to its registers, so the
chip must meet the 4.9 ns at the block's east pins, long route included.

AXI ports
---------

Both ports are AXI4 masters with 128-bit data, a fixed ID of 0 and
in-order transfers. Every burst is 15 beats of 16 bytes, and the write port
keeps at most four bursts outstanding. The collocated fields must be placed
at base addresses that are multiples of 1024, which software writes over the
ring.

On the write port ``axw_awvalid`` of a burst rises at least one cycle before
the first ``axw_wvalid`` of that burst, but the W beats do not wait for the
AW handshake. An interconnect that needs the address first can hold
``axw_wready`` low until it has taken AW.

Register ring
-------------

The block is node 5 of the ring. Every word entering on ``ring_in_*`` leaves
on ``ring_out_*`` two ``ring_clk`` cycles later (100 ns), so the block adds
two cycles to the ring's round trip. The packet format and the registers are
in the interface specification, section Register ring.

Test access port
----------------

The block has an IEEE 1149.1 TAP with ``ring_clk`` as TCK and ``ring_rst_n``
as TRST. The chip's test controller must therefore drive ``tap_tms`` and
``tap_tdi`` from the ring clock, at its 20 MHz. ``tap_tdo`` changes on the
falling edge. The instruction register is 4 bits long. The instructions and
the IDCODE value are in the interface specification, section Test access
port. There is no boundary scan register.

Scan and memory BIST
--------------------

The block has eight scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``,
each within one clock domain. During scan ``test_mode`` and ``scan_en`` are
1 and both clocks run at 25 MHz. ``test_mode`` bypasses the reset
synchronizers, so the reset pins control the block's resets directly. The
chain lengths and order are written by the scan stage into the build folder
(``scan_chains.txt``). In run r86 chains 0 to 5 hold 1,948 flops each,
chain 6 holds 1,949 and chain 7, the ring chain, holds 551, for 14,188 in
all. The 160 flops of the core clock spare clusters are spread over chains
0 to 6, and the six of the ring clock clusters are in chain 7. The ring
chain begins with a rising-edge flop, and the TAP's falling-edge
``tap_tdo`` register comes second, so the chain shifts one cycle fewer than
it has flops.

``scan_en`` is distributed by a buffer tree of its own, about 2,000
buffers in four levels below a trunk of ``sg13g2_buf_16`` from the pin. Its
arrival at the scan flops is given under Timing models.

Memory BIST of all 12 macros is started from the ring or from the TAP, and
needs ``test_mode`` at 0 and no functional traffic. After BIST the block
needs a frame start before it serves lists again. A run takes 2,564 core
cycles, and at 133 and 20 MHz busy falls and done rises together at ring
edge 388, 389 or 390 after the edge that takes the start. Which of the
three it is depends on the phase of the clocks and on how the two
synchronizers of the start and of the end resolve, and a tester must accept
any of them. It should poll done and give up after 400
ring cycles.

The TAP's BIST capture reads {fail any, done, busy}. From the start until
the result it reads ``001``, and from the edge that ends the run it reads
``110`` for a failing part and ``010`` for a passing one. No capture in
between reads ``000``. A capture of ``000`` after a start (busy 0 and done
0) means that the run ended without a result, because ``core_rst_n`` was
asserted during the run or before its result reached the ring side. It
never reads as a pass, and the tester must start the run again. The block
takes the new start normally. A ``ring_rst_n`` clears busy, done and the
result. A start taken while the core still finishes a run that a ring reset
cut off waits for that run, and done then comes at most 776 ring edges after
the start. Every case is listed in Memory BIST in the interface
specification.

Spare cells
-----------

The layout holds 83 clusters of spare cells for metal-only changes, 1,328
cells in all, fixed in place. Clusters ``spare_00`` to ``spare_79`` are on
``core_clk`` and spread over every band of the floorplan. Clusters
``spare_80`` to ``spare_82`` are on ``ring_clk``, one beside each of the
TAP, the ring node and the ring side of the BIST, whose nearest ring
cluster is 10.5, 14.5 and 17.4 um away in run r86. Every cluster has
the same cells: two scan flops with reset (``sdfrbpq_1``), a clock gate
(``slgcp_1``), a ``buf_8``, a ``mux2_1``, an ``xor2_1``, an ``a22oi_1``, an
``a21oi_1``, an ``o21ai_1``, two ``nand2_1``, a ``nor2_1``, two ``inv_1``
and its own ``tielo`` and ``tiehi``. Instances are named
``spare_NN_CELL_K``. ``mvm_spares.txt`` lists each cluster with its clock,
band, centre and distance to the three ring units, then every cell with its
position and band. Release 2.0 uses none of them.

Every gate input is tied to its cluster's ``tielo`` and the outputs are
open, so a change that uses a gate cuts its inputs from the tie net. The
spare flops and clock gates take their cluster's clock from a leaf of the
ungated part of that clock's tree, never from behind a port or bank clock
gate. A change that needs a gated register must gate it with the cluster's
own ``slgcp_1``. The flops' reset is tied inactive and their data input
low, and they lie on the scan chains of their clock (the ring clusters' on
chain 7), so a change that uses one needs no new clock or scan wiring, only
new test patterns. A change to the block goes back through the block's own
flow and sign-off, and the chip gets new views.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` from the final
layout in ``build/backend/``. The corners
are slow_1p08V_125C (slow), typ_1p20V_25C (typ) and fast_1p32V_m40C (fast).
None of these files is committed.

=========================== ============================================================
File                        Contents
=========================== ============================================================
``mvm.gds``                 layout, with the kit's cells and SRAMs
``mvm.lef``                 abstract: outline, signal pins, the 20 TopMetal1 supply
                            pins, obstructions on Metal1 to TopMetal1
``mvm_<corner>.lib``        timing model of the functional mode, one for each corner
``mvm_mbist_<corner>.lib``  timing model of the memory BIST mode
``mvm_shift_<corner>.lib``  timing model of scan shift
``mvm.v``                   final netlist, with scan
``mvm_<corner>.spef``       parasitics of the final layout with its fill as ground,
                            one for each corner, for late (setup) analysis
``mvm_*_unfilled.spef``     parasitics of the same layout without its fill, one for
                            each corner, for early (hold) analysis
``mvm_func.sdc``            constraints of the functional mode
``mvm_mbist.sdc``           constraints of the memory BIST mode
``mvm_shift.sdc``           constraints of scan shift
``mvm_pins.txt``            name, edge, layer, position and order of every pin
``mvm_spares.txt``          every spare cluster with its clock, and every spare cell with
                            its cell, position and band
=========================== ============================================================

Timing models
~~~~~~~~~~~~~

Load the model of the mode and corner being timed, and time the block with
the 5% derates that the block's own constraints set, as for any other cell.
Every model, for every mode and corner, is written from the final layout
of run r86 with the kit's cell Liberty 0.1.4 and only its own corner
loaded. Its clock pins carry
the reference arrival (see Clocks), so a clock tree builder balances the
block with no latency of its own, and an ideal-clock timer reads the same
slack as a propagated one.

The writer works from the block's own constraints, but it leaves out the
exceptions with ``-through`` or ``-to``, and its arcs count from the
clock pin where the block's own timing counts from its reference register.
Each model was therefore timed at the chip against the block's own slack at
every pin, and every arc that the chip would read better than the block was
moved by that amount (``make chip-check``). After the move a pin may read
at most 5 ps better at the chip than in the block's own timing, in any
mode, corner or clocking. In run r86 no pin reads better: inputs read 0.4
to 15.2 ps worse at the chip, and outputs 27.4 to 224.8 ps worse, because
sign-off counts an output budget from its reference register's derated
arrival while the chip's register sits at the reference itself, and the
chip derates the model's clock-to-output as one arc, the block's own clock
tree included (``scripts/chip_causes.tsv``). The layout's last ECO stage
therefore sizes up the drivers of every output with less than 0.30 ns of
setup at the slow corner in the block's own timing (plan, Last ECO stage),
and in run r86 every pin meets its
budget at the chip in every mode, corner and clocking; the closest is
``md_resp_data[225]``, at +0.072 ns of setup at the slow corner with
propagated clocks.

The mbist model has the same arcs and values as the functional one at every
corner, and is handed off as a file of its own. The shift model has setup,
hold and clock-to-output arcs for every ``scan_in`` and ``scan_out`` pin at
the shift clocks: chains 0 to 6 at ``core_clk``, chain 7 at ``ring_clk``.

``scan_en`` is held by each mode, at 0 in the functional and BIST modes and
at 1 in shift, so no model gives it an arc. A tester switches it between
shift and capture. Its latest arrival at a scan enable pin, from the pin
driven by an ``sg13g2_buf_4``, is 3.634 ns at the slow corner, 2.482 ns
typical and 1.801 ns fast, at
``u_xbar.g_bank[2].u_bank.capture[36]$_DFFE_PP0P_/SCE``, against the 40 ns
shift period (``scan_enable_<corner>.txt`` in the views folder). The block
holds it to 5 ns at the slow corner. ``scan_en`` needs at least that long
between its change and the next capture or shift edge.

These pins have no arc in any model:

====================================================== ==================================
Pins                                                   Reason
====================================================== ==================================
``test_mode``                                          static for a whole test session
``scan_en``                                            held by the mode, see above
``axr_arburst``, ``axr_arlen``, ``axr_arsize``,        constant: every burst has the
``axw_awburst``, ``axw_awlen``, ``axw_awsize``,        same form and every beat is whole
``axw_wstrb``
``md_req_motion[63:54]``                               unread: no register takes them
====================================================== ==================================

Each reset has a setup arc at the first stage of its synchronizer, which
the constraints bound at 7.5 ns with no hold check.

Constraints
~~~~~~~~~~~

Each SDC stands alone and sources nothing. Set ``mvm_corner`` to ``slow``,
``typ`` or ``fast`` before reading it, because each port delay is written as
its budget plus the reference arrival of that corner, counted from the edge
at the driving buffer's input. The file stops with an error when
``mvm_corner`` is unset. Clocks are propagated, since the block's tree is
built. Read with the netlist and a corner's SPEF, these constraints are the
block's own sign-off at its pins (see Netlist and parasitics).

Every mode limits the slew on data paths to 0.6 ns, written as
``set_max_transition -data_path`` on ``core_clk`` and ``ring_clk`` (plan,
Data slew limit). In a chip session that reads the file, the limit applies
to every data path of those clocks, the chip's own included.

Netlist and parasitics
~~~~~~~~~~~~~~~~~~~~~~

``mvm.v`` links against the kit's cell Liberty and the kit's SRAM Liberty. Each
corner's SPEF is in ``*C_UNIT 1 PF``, with every capacitance scaled in its
value: 1.12 times the nominal extraction at the slow corner, 1.0 typical and
0.88 fast, as sign-off reads the corners. Resistances are nominal at every
corner.

The block holds metal fill, and the extractor reads no fill from a DEF, so
the parasitics come in two sets. ``mvm_<corner>.spef`` is extracted from a
copy of the final layout in which every fill shape is a VSS wire, and
``mvm_<corner>_unfilled.spef`` from the layout as it stands, where the fill
is left out. Read the first for late and the second for early analysis
(``read_spef -max`` and ``read_spef -min``), so that data and launch clocks
see the fill in setup and capture clocks do not, and the reverse in hold.
This is how the block's own fill-aware timing reads them, and the models
were written from the same pair. A chip that reads the fill-aware set
alone for both sides gets optimistic setup and hold, since the capture
clocks then see the fill too.

Synthesis, every layout stage, sign-off and the views read the kit's own
cell Liberty, revision 0.1.4 (``sg13g2_stdcell_<corner>.lib`` in the PDK's
``libs.ref/sg13g2_stdcell/lib``). A chip that times the block flat, or
with its models, must read that revision too. The older copy that some flow
platforms carry (revision 0.1.3) has other delay tables in about 1,800
lines, and the block's timing with it has not been checked.

GDS
~~~

Every cell of ``mvm.gds`` is either one of the kit's cells under its own
name or carries the prefix ``mvm_`` (the via cells that the layout writer
generates), and the top cell is ``mvm``, so the GDS merges with other blocks
without clashing names. The standard cells are the kit's, and each SRAM's
top cell is the kit's own, boundary included. Pin shapes and labels are on
the pin and text datatypes of their layers (Metal3 30/2 and 30/25, Metal4
50/2 and 50/25, TopMetal1 126/2 and 126/25) at the abstract's positions,
and the abstract's obstructions cover all of the block's metal.

The kit's two SRAM files define 66 subcells under the same names, 13 of
them with other subcell names inside (the same shapes when flattened). The
merge keeps the 256x32 file's version for both macros. A chip that merges
the kit's 64x64 file itself meets those names again.

What release 2.0 changes for the chip
-------------------------------------

Release 2.0 is a new database of the block, built from changed RTL with the
kit's cell Liberty 0.1.4, in release 1.3's outline and with its pins. Every
layer of the GDS is new, so a chip that has taped out a 1.x release needs
every mask of the block again, and every view must be replaced.

- Time the block with the kit's cell Liberty 0.1.4 at every corner, as its
  own flow and sign-off do (see Netlist and parasitics). Release 1.3 asked
  for the platform's revision 0.1.3, and that no longer holds.
- The timing models are new for every mode and corner, made with 0.1.4 from
  the final layout. The clock tree is new, so the reference arrivals differ
  from release 1.3's (see Clocks), and the chip's tree must be balanced to
  the new ones. The three SDC files differ from 1.3's only in the reference
  arrivals that they add to the port delays.
- The outline (``SIZE 2280 BY 1520``), the obstructions (the whole outline
  on each of Metal1 to TopMetal1) and the 20 supply pins are those of
  release 1.3. The 1,688
  signal pins have the same names, directions, edges, layers and shapes,
  and the abstract lists them in the same order.
- The signal pins stand where they stood in release 1.3, in the same order
  along each edge: the floorplan places each at 1.3's position
  (``flow/pins_release_1_3.tcl``) and fails if one is left out. The chip's
  routes to the block's pins need not change.
- The antenna figures of the abstract differ from release 1.3's at 1,657
  pins, because most port buffers are now ``sg13g2_buf_4``. In run r53 the
  gate area is 0.3146 um2 at 590 of the 634 inputs that reach a gate,
  and the diffusion area 1.4136 um2 at 1,002 of the 1,044
  outputs. The chip's antenna check must read release 2.0's abstract.
- A BIST capture never reads ``000`` between a start and its result, done
  comes at ring edge 388 to 390 after the start, and a ``000`` after a start
  marks a run lost to a core reset, never a pass (see Scan and memory
  BIST). Release 1.2's rule to take the result only from a capture that
  shows done = 1 still applies.
- ``scan_en`` reaches every scan enable pin within 3.634 ns at the
  slow corner, against 16.47 ns in release 1.3, through a buffer tree of
  its own.
- There are 83 spare clusters instead of 80, three of them on ``ring_clk``
  beside the ring units, and every spare flop hangs on an ungated leaf of
  its clock (see Spare cells).
- The netlist has other cells, and the scan chains have other lengths and
  order (see Scan and memory BIST), so the test program needs new scan
  patterns.
- Nothing changes at the ports cycle by cycle. The response ports return
  the same beats in the same cycles, and the port budgets, register ring,
  TAP instructions, IDCODE and AXI behaviour are those of release 1.3.
