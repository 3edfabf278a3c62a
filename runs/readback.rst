Read-back of the hand-off views
===============================

``make handoff`` writes the views of ``mvm`` that the chip receives into
``build/handoff``. We read them back the way the chip's integrator will:
``make readback`` runs ``scripts/readback.tcl`` in the open timer once for
every corner and mode, each in a session of its own. A session loads the
kit's technology and cell LEF, ``mvm.lef``, the corner's ``mvm_<corner>.lib``
and the kit's cell Liberty of that corner. It instantiates ``mvm`` once in a
top whose ports carry every pin (written from the module header of
``mvm.v``), reads the stand-alone ``mvm_<mode>.sdc`` and times every port
with propagated clocks. Each session writes a full table of its ports, and
``build/readback/readback.txt`` collects the clock and summary lines quoted
below.

These figures come from run r18, the whole sign-off of commit eedde0d from
a clean checkout: ``make readback`` ran on its ``build/handoff`` after
``make signoff``, and the blocks below are its ``readback.txt``. The table
that compares the read-back with the block's own timing was made once, on a
development database before r18 (commit ff3f206), and was not repeated.

What was read
-------------

======================= ==========================================================
View                    Read-back
======================= ==========================================================
``mvm.lef``             read: outline, pins, supply pins, obstructions
``mvm_<corner>.lib``    read and timed, each corner in its own session
``mvm.v``               module header only, the netlist was not linked to cells
``mvm_func.sdc``        read and timed
``mvm_mbist.sdc``       read and timed, the same figures as functional mode
``mvm_shift.sdc``       read at every corner, not timed (see below)
``mvm_pins.txt``        read and compared with the abstract
``mvm_<corner>.spef``   not read, because the one-instance top has no wires
``mvm.gds``             not read
======================= ==========================================================

Pins
----

Before timing, each session compares the pins of the abstract, the model,
the netlist's header and the pin order (``scripts/compare_pins.tcl``), and
ends with an error on any pin that they do not give alike. In r18 all
three corners agree:

=================== ==========================================================
Item                Result at every corner
=================== ==========================================================
netlist ports       87 (1,688 bits), each in the model with the same direction
                    and bus order
signal pins         1,688 in the abstract, one shape each on the outline, with
                    the netlist's direction
supply pins         ``VDD`` and ``VSS``, five TopMetal1 ports each on the
                    north and on the south edge
obstructions        the whole outline on Metal1 to TopMetal1, none on
                    TopMetal2
pin order           1,708 lines (1,688 pins and 20 supply ports), each at the
                    edge, layer and position of its shape in the abstract
=================== ==========================================================

``make readback-bad`` runs the comparison on
``tests/cases/pin_direction_flipped``, a small block whose abstract gives
``data_out[1]`` as an input, and it fails as it must::

   pin comparison: data_out[1]: output in the netlist, input in the abstract
   pin comparison FAIL: 1 disagreement; 3 ports (9 bits) in the netlist, 3 in mvm.lib, 9 signal pins and 2 supply pins in mvm.lef

The same target runs the SDC writer (``scripts/handoff_sdc.tcl``) on
``tests/cases/sdc_inner_pin.sdc``, which sets a budget at a register pin,
and the writer refuses it.

Timing at the ports
-------------------

For an input the table gives the setup and hold requirement that the model
carries at the pin, and for an output its clock-to-output, both counted from
the clock at the block's pin. The budget slack then counts from the chip's
registers beside the block. A chip's tree balances a block to the mean of
the rising and falling latest clock tree path of its model (the chip
reference below), so we take those registers to see the clock that much
after the block's pin. Port delays, driving cell, loads and the 5% derates
come from the stand-alone SDC. The slow corner::

   # Read-back of mvm_func.sdc with mvm_slow.lib, mvm.lef and mvm.v
   # Times in ns. Budget slack counts from the chip's registers at the clock pin plus the chip reference.
   # clock    port       min rise  min fall  max rise  max fall  chip reference
     core_clk core_clk      0.767     0.749     2.473     2.350     2.411
     ring_clk ring_clk      1.187     1.219     1.187     1.219     1.203
   # slow corner, func mode
   # interface           dir      bits  budget ns        worst setup slack           worst hold slack
     AXI read            input     133  3.000           2.617 axr_rdata[67]         0.822 axr_rdata[119]
     AXI read            output     34  3.000           3.452 axr_rready            0.275 axr_araddr[11]
     AXI write           input       5  3.000           2.897 axw_awready           0.787 axw_bvalid
     AXI write           output    164  3.000           3.435 axw_wdata[59]         0.305 axw_wdata[2]
     mode decision       input     419  4.900           0.025 md_resp_ready         0.819 md_wb_data[246]
     mode decision       output    260  4.900           0.428 md_wb_ready           0.643 md_resp_data[102]
     ring                input      17  25.000         23.121 ring_in_data[4]       0.839 ring_in_data[8]
     ring                output     17  25.000         22.303 ring_out_data[9]      1.355 ring_out_frame
     scan                input       8  3.759-25.000    1.682 scan_in[5]            0.897 scan_in[7]
     scan                output      8  3.759-25.000    1.792 scan_out[6]           0.375 scan_out[2]
     search clients      input      44  3.400           0.241 fs_resp_ready         0.796 cs_resp_ready
     search clients      output    518  3.400           2.306 cs_resp_valid         0.319 fs_resp_data[233]
     test access port    input       2  25.000         21.003 tap_tms               0.914 tap_tdi
     test access port    output      1  12.500         10.109 tap_tdo              26.635 tap_tdo
     slack against set_max_delay, no clock: core_rst_n 8.881, ring_rst_n 8.244
     not timed: axr_arburst[1:0], axr_arlen[7:0], axr_arsize[2:0], axw_awburst[1:0], axw_awlen[7:0], axw_awsize[2:0], axw_wstrb[15:0], md_req_motion[63:54], scan_en, test_mode
     mbist mode: the same figures
     shift mode: read, not timed

The typical corner::

   # Read-back of mvm_func.sdc with mvm_typ.lib, mvm.lef and mvm.v
   # Times in ns. Budget slack counts from the chip's registers at the clock pin plus the chip reference.
   # clock    port       min rise  min fall  max rise  max fall  chip reference
     core_clk core_clk      0.476     0.466     1.510     1.443     1.476
     ring_clk ring_clk      0.721     0.740     0.721     0.740     0.730
   # typ corner, func mode
   # interface           dir      bits  budget ns        worst setup slack           worst hold slack
     AXI read            input     133  3.000           3.293 axr_rdata[67]         0.485 axr_rdata[119]
     AXI read            output     34  3.000           3.781 axr_rready            0.159 axr_araddr[11]
     AXI write           input       5  3.000           3.431 axw_awready           0.473 axw_bvalid
     AXI write           output    164  3.000           3.766 axw_wdata[59]         0.168 axw_wdata[76]
     mode decision       input     419  4.900           0.921 md_resp_ready         0.468 md_wb_data[246]
     mode decision       output    260  4.900           1.235 md_wb_ready           0.379 md_resp_data[102]
     ring                input      17  25.000         23.808 ring_in_data[4]       0.467 ring_in_data[8]
     ring                output     17  25.000         23.329 ring_out_data[9]      0.749 ring_out_frame
     scan                input       8  3.759-25.000    2.442 scan_in[5]            0.488 scan_in[7]
     scan                output      8  3.759-25.000    2.500 scan_out[6]           0.215 scan_out[2]
     search clients      input      44  3.400           1.736 fs_resp_ready         0.457 cs_resp_ready
     search clients      output    518  3.400           2.945 cs_resp_valid         0.188 cs_resp_data[93]
     test access port    input       2  25.000         22.543 tap_tms               0.544 tap_tdi
     test access port    output      1  12.500         10.989 tap_tdo              25.938 tap_tdo
     slack against set_max_delay, no clock: core_rst_n 8.359, ring_rst_n 7.949
     not timed: axr_arburst[1:0], axr_arlen[7:0], axr_arsize[2:0], axw_awburst[1:0], axw_awlen[7:0], axw_awsize[2:0], axw_wstrb[15:0], md_req_motion[63:54], scan_en, test_mode
     mbist mode: the same figures
     shift mode: read, not timed

The fast corner::

   # Read-back of mvm_func.sdc with mvm_fast.lib, mvm.lef and mvm.v
   # Times in ns. Budget slack counts from the chip's registers at the clock pin plus the chip reference.
   # clock    port       min rise  min fall  max rise  max fall  chip reference
     core_clk core_clk      0.315     0.308     0.970     0.948     0.959
     ring_clk ring_clk      0.460     0.466     0.460     0.466     0.463
   # fast corner, func mode
   # interface           dir      bits  budget ns        worst setup slack           worst hold slack
     AXI read            input     133  3.000           3.642 axr_rdata[67]         0.311 axr_rresp[0]
     AXI read            output     34  3.000           3.985 axr_rready            0.069 axr_araddr[11]
     AXI write           input       5  3.000           3.697 axw_awready           0.325 axw_bvalid
     AXI write           output    164  3.000           3.975 axw_wdata[59]         0.068 axw_wdata[76]
     mode decision       input     419  4.900           1.400 md_resp_ready         0.306 md_wb_data[246]
     mode decision       output    260  4.900           1.705 md_resp_data[212]     0.213 md_resp_data[102]
     ring                input      17  25.000         24.190 ring_in_data[4]       0.268 ring_in_data[6]
     ring                output     17  25.000         23.912 ring_out_data[9]      0.431 ring_out_frame
     scan                input       8  3.759-25.000    2.851 scan_in[5]            0.275 scan_in[7]
     scan                output      8  3.759-25.000    2.925 scan_out[6]           0.110 scan_out[2]
     search clients      input      44  3.400           2.564 fs_resp_ready         0.297 cs_resp_ready
     search clients      output    518  3.400           3.328 cs_resp_valid         0.092 fs_resp_data[166]
     test access port    input       2  25.000         23.419 tap_tms               0.348 tap_tdi
     test access port    output      1  12.500         11.470 tap_tdo              25.578 tap_tdo
     slack against set_max_delay, no clock: core_rst_n 8.050, ring_rst_n 7.773
     not timed: axr_arburst[1:0], axr_arlen[7:0], axr_arsize[2:0], axw_awburst[1:0], axw_awlen[7:0], axw_awsize[2:0], axw_wstrb[15:0], md_req_motion[63:54], scan_en, test_mode
     mbist mode: the same figures
     shift mode: read, not timed

The ports that are not timed have no arc in the model. The AXI burst,
length, size and strobe outputs are constant (every burst has the same
form), ``md_req_motion[63:54]`` reach no register, and ``test_mode`` and
``scan_en`` are held by the mode. The resets are timed against their 7.5 ns
bound only.

Against the block's own timing
------------------------------

To see what the model and the chip reference give away, we timed a few
ports in one session on the development database itself, with the
layout's own SDC and the views' slow parasitics. Slack in ns, slow corner:

===================== ============== ============== =============== ===============
Port                  Block setup    Read-back      Block hold      Read-back hold
                                     setup
===================== ============== ============== =============== ===============
``md_resp_ready``     -0.060         -0.054         +0.841          +1.148
``cs_resp_ready``     -0.042         -0.135         +0.568          +0.883
``axr_arready``       +2.675         +2.680         +0.661          +0.970
``scan_in[6]``        +1.529         +1.514         +1.007          +1.333
``ring_in_frame``     +23.730        +23.950        +0.495          +0.453
``axr_arvalid``       +3.243         +3.351         +0.616          +0.426
``fs_resp_data[97]``  +3.183         +3.243         +0.430          +0.191
``md_wb_ready``       +0.289         +0.423         +1.402          +1.230
===================== ============== ============== =============== ===============

Setup agrees within 0.15 ns. Hold reads about 0.3 ns better at the core
clock's inputs and 0.2 ns worse at its outputs, because the two count from
different clocks. The block's budgets count from the mean clock arrival at
its registers, 2.58 ns at the slow corner with the clock's driving cell,
while the read-back takes 2.73 ns (0.06 ns to the pin and the 2.67 ns chip
reference). The block's own timing also derates its 2.7 ns of insertion
delay on both sides and credits the common part of its tree, which a model
cannot carry.

What the read-back found
------------------------

* Every port meets its budget at every corner in r18. The closest are
  ``md_resp_ready`` (+0.025 ns) and ``fs_resp_ready`` (+0.241 ns) at the
  slow corner, both through their clock gates. On the development database
  before r18 these two missed by 0.054 ns and 0.135 ns, and the block's own
  timing missed them too, so the misses had been the layout's and not the
  views'.
* With ideal clocks the timer takes each model's clock tree back out, the
  earliest sink's (an SRAM clock pin, 0.77 ns at the slow corner in r18)
  for setup and the latest sink's (2.47 ns) for hold. On the development
  database ``axr_arready`` then showed 4.104 ns of setup slack where the
  budget leaves 2.680 ns, and ``axr_arvalid`` 1.860 ns of hold slack where
  it leaves 0.426 ns. The chip must time the block with propagated clocks,
  as the read-back does.
* The chip reference of the slow model in r18 is 2.411 ns, the mean of its
  latest rising and falling clock paths, against a mean arrival of 2.428 ns
  at the block's core port registers (own clock check). On the development
  database the reference sat 0.15 to 0.2 ns after that mean. A chip tree
  balanced to the reference makes input hold and output setup look better
  than the block's own figures when it is late, and the other two worse.
* The model writer leaves out exceptions with ``-through`` or ``-to``, here
  the bounds and hold exceptions between the two clocks, and warns that the
  model may be too tight. Every port's worst path in the read-back is on its
  own interface's clock, so none of them shows it.
* ``mvm_shift.sdc`` is read at every corner but not timed, because each model
  is written in functional mode and holds no arcs of scan shift. The shift
  budgets rest on the block's own sign-off.
* The kit's extraction is nominal. The views give the slow corner 12% more
  capacitance and the fast corner 12% less, in the capacitance unit of each
  SPEF, and write each model from those parasitics. Resistance is nominal at
  every corner.

Release 1.1 (run r28)
---------------------

``make readback`` and ``make readback-bad`` ran again on the views of run
r28, in the same clean clone after its ``make signoff``. The pins agree at
every corner, and the bad cases fail as they must. Three ports now miss
their budget by the read-back's reckoning, by up to 33 ps::

   # slow corner, func mode
     mode decision       input     419  4.900          -0.033 md_resp_ready         0.783 md_req_motion[45]
   # fast corner, func mode
     AXI read            output     34  3.000           3.530 axr_araddr[16]       -0.013 axr_araddr[19]
     AXI write           output    164  3.000           3.496 axw_wdata[73]        -0.017 axw_wdata[31]

The chip reference, the mean of the model's latest clock paths, is
2.526 ns at the slow corner and 1.144 ns at the fast one. Sign-off's mean
arrival at the port registers, from which the budgets count, is 2.382 ns
and 1.024 ns (the reference registers of its slow and fast runs), so the
read-back clocks the chip's registers 0.14 and 0.12 ns later than the
budgets assume, against 0.08 ns later and 0.04 ns earlier in r18 (against sign-off's mean
arrival of that run). From r18 to r28 the latest register arrival at the slow corner grew
by 0.14 ns (2.77 to 2.91 ns, own clock check) and the mean by 0.05 ns
(2.332 to 2.382 ns). Sign-off's port budgets, counted from
the mean, pass in r28 with ``md_resp_ready`` at +0.076 ns. A chip that
balances the block's clock pin to the model's latest path instead of the
mean arrival would see these three misses.

Release 1.2 on its released build (run r34)
-------------------------------------------

The read-back of release 1.2 had been run on r33's views, which are byte for
byte those of the released build. ``make readback`` ran again on r34's own
hand-off, with commit d7e6e5a, and gave the same figures, with the same
three misses: ``md_resp_ready`` -0.033 ns at the slow corner, and
``axr_araddr[19]`` -0.013 ns and ``axw_wdata[31]`` -0.017 ns of hold at the
fast one (run record r37).

Release 1.3
-----------

From release 1.3 the stand-alone SDC adds the reference arrival to every port
delay, so the read-back's slack is the budget's slack with no chip reference
of its own, and the models carry that reference as their clock tree paths.
On release 1.3's views of r37 every port meets its budget at every corner,
``md_resp_ready`` with +0.151 ns at the slow corner, and the AXI ports with
0.10 to 0.14 ns of hold at the fast one. The chip-level check (``make chip-check``, run record r37)
supersedes the read-back's slack figures: it also times the shift mode,
ideal clocks and every pin against the block's own timing. The pin
comparison and the SDC bad case are unchanged.
