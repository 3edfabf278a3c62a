Sinter-MVM integration notes
============================

``mvm`` goes into the chip as one flat hard block with its own power grid up
to TopMetal1. The outline is a 1.5:1 rectangle of about 1950 x 1300 um,
provisional until RTL freeze. Its pins and their behaviour are specified in
the interface specification (Sinter-MVM interface), and the reasons behind
the figures below are in the plan (Sinter-MVM plan).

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

Both clocks enter at the middle of the north edge. The block's insertion
delay is at most 3.0 ns at the slow corner, and the timing model gives the
figure for each corner, so the chip's tree can balance the block against its
neighbours. Every crossing between the two clocks is synchronized or
handshaken inside the block, so the chip may take the clocks from unrelated
sources.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and asserted asynchronously.
The block releases each of them through its own synchronizer, so the chip
needs no synchronizer of its own for them. Each must be held low for at least
the length given in the interface specification, section Minimum reset
length, and at power-up both must be asserted. Each can also be asserted
alone, and the other domain keeps running.

``core_rst_n`` is also the reset of both AXI ports. The AXI interconnect
must be reset with it, that is whenever it is asserted and for as long.
Otherwise a reset in the middle of a burst leaves the interconnect waiting
for the rest of it. The next burst's beats then complete the old one, and
every later burst is shifted by the same count. On the read side a stale R
beat would be taken as row-0 data.

While ``ring_rst_n`` is low the block passes nothing round the ring and
holds ``ring_out_frame`` at 0, so ring traffic must wait until the reset has
ended.

Supplies
--------

TopMetal2 is the chip's. The block draws its grid on Metal1 to TopMetal1 and
has five VDD and five VSS TopMetal1 pins on each of the north and south
edges. The chip connects VDD and VSS at those twenty pins and nowhere else.
Chip straps that pass over the block on TopMetal2 must keep the kit's rule
TM2.bR, 5 um between lines wider than 5 um that run side by side for over
50 um.

The block's static drop is held to 2% of the 1.08 V supply at 1.25 times its
peak power, measured from its own pins. The chip's drop up to those pins
comes on top and must be budgeted by the chip.

Pins and port budgets
---------------------

Each interface has one edge. The pin order file, written by the floorplan
stage into the build folder with the other hand-off views, gives the exact
position and layer of every pin.

Budgets are the time left outside the block, counted from the mean clock
arrival at the block's port registers. Every input is timed as driven by an
``sg13g2_buf_4`` and every output into 20 fF, so the chip's first and last
gates must stand close to the pins.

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

The ring and TAP figures are half and a quarter of the 50 ns ring period.
In shift mode every port has half the 40 ns period, and ``tap_tdo`` a
quarter.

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

The block has up to eight scan chains on ``scan_in[7:0]`` and
``scan_out[7:0]``, each within one clock domain. During scan ``test_mode``
and ``scan_en`` are 1 and both clocks run at 25 MHz. ``test_mode`` bypasses
the reset synchronizers, so the reset pins control the block's resets
directly. The chain lengths and order are written by the scan stage into the
build folder.

Memory BIST of all 12 macros is started from the ring or from the TAP, and
needs ``test_mode`` at 0 and no functional traffic. After BIST the block
needs a frame start before it serves lists again.

Hand-off views
--------------

``make`` builds these views from a clean checkout into ``build/handoff/``.

===================== ===================================== ============================
View                  File                                  Contents
===================== ===================================== ============================
layout                ``mvm.gds``                           merged GDS of the block
abstract              ``mvm.lef``                           outline, pins, obstructions
timing model          ``mvm_slow.lib``, ``mvm_typ.lib``,    one Liberty per corner, each
                      ``mvm_fast.lib``                      written on its own
final netlist         ``mvm.v``                             routed netlist with scan
parasitics            ``mvm.spef``                          extracted from the final
                                                            layout
constraints           ``mvm_func.sdc``, ``mvm_mbist.sdc``,  one per mode
                      ``mvm_shift.sdc``
pin order             ``mvm_pins.txt``                      side, order, layer and
                                                            position of every pin
===================== ===================================== ============================

None of these files is committed. Each timing model is written with only its
own corner loaded, because a model written with several corners loaded can
carry the slow corner's clock-to-output in the fast view and hide hold
misses at the chip level.
