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

These figures come from a development database, a copy of the last routed
layout (``final.odb`` of the ECO stage with its DEF, netlist and GDS), whose
views were written by ``make handoff`` at commit ff3f206. They are not the
final layout's. Once that is built, ``make readback`` writes a new
``readback.txt``, and its blocks replace the three below.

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
ends with an error on any pin that they do not give alike. On the
development database all three corners agree:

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
     core_clk core_clk      1.126     1.054     2.725     2.607     2.666
     ring_clk ring_clk      1.102     1.117     1.124     1.141     1.133
   # slow corner, func mode
   # interface           dir      bits  budget ns        worst setup slack           worst hold slack
     AXI read            input     133  3.000           2.561 axr_rdata[73]         0.876 axr_rdata[18]
     AXI read            output     34  3.000           3.263 axr_rready            0.217 axr_araddr[2]
     AXI write           input       5  3.000           2.800 axw_wready            0.933 axw_awready
     AXI write           output    164  3.000           3.187 axw_wdata[5]          0.308 axw_wdata[53]
     mode decision       input     419  4.900          -0.054 md_resp_ready         0.684 md_wb_data[192]
     mode decision       output    260  4.900           0.423 md_wb_ready           0.368 md_resp_data[225]
     ring                input      17  25.000         23.713 ring_in_data[15]      0.453 ring_in_frame
     ring                output     17  25.000         22.281 ring_out_data[4]      1.139 ring_out_data[9]
     scan                input       8  3.759-25.000    1.514 scan_in[6]            0.327 scan_in[7]
     scan                output      8  3.759-25.000    2.055 scan_out[5]           0.417 scan_out[2]
     search clients      input      44  3.400          -0.135 cs_resp_ready         0.811 fs_resp_ready
     search clients      output    518  3.400           0.892 fs_resp_data[255]     0.191 fs_resp_data[97]
     test access port    input       2  25.000         21.629 tap_tms               1.517 tap_tdi
     test access port    output      1  12.500          9.570 tap_tdo              26.987 tap_tdo
     slack against set_max_delay, no clock: core_rst_n 9.025, ring_rst_n 8.307
     not timed: axr_arburst[1:0], axr_arlen[7:0], axr_arsize[2:0], axw_awburst[1:0], axw_awlen[7:0], axw_awsize[2:0], axw_wstrb[15:0], md_req_motion[63:54], scan_en, test_mode
     mbist mode: the same figures
     shift mode: read, not timed

The typical corner::

   # Read-back of mvm_func.sdc with mvm_typ.lib, mvm.lef and mvm.v
   # Times in ns. Budget slack counts from the chip's registers at the clock pin plus the chip reference.
   # clock    port       min rise  min fall  max rise  max fall  chip reference
     core_clk core_clk      0.690     0.654     1.680     1.614     1.647
     ring_clk ring_clk      0.680     0.686     0.695     0.704     0.699
   # typ corner, func mode
   # interface           dir      bits  budget ns        worst setup slack           worst hold slack
     AXI read            input     133  3.000           3.216 axr_rdata[73]         0.522 axr_rdata[18]
     AXI read            output     34  3.000           3.663 axr_rready            0.120 axr_araddr[2]
     AXI write           input       5  3.000           3.373 axw_wready            0.547 axw_bvalid
     AXI write           output    164  3.000           3.590 axw_wdata[5]          0.181 axw_wdata[53]
     mode decision       input     419  4.900           0.871 md_resp_ready         0.389 md_wb_data[192]
     mode decision       output    260  4.900           1.230 md_wb_ready           0.188 md_req_ready
     ring                input      17  25.000         24.111 ring_in_data[15]      0.254 ring_in_frame
     ring                output     17  25.000         23.327 ring_out_data[4]      0.631 ring_out_frame
     scan                input       8  3.759-25.000    2.332 scan_in[6]            0.193 scan_in[7]
     scan                output      8  3.759-25.000    2.663 scan_out[5]           0.233 scan_out[2]
     search clients      input      44  3.400           1.493 cs_resp_ready         0.482 fs_resp_ready
     search clients      output    518  3.400           2.137 fs_resp_data[255]     0.087 fs_resp_data[97]
     test access port    input       2  25.000         22.879 tap_tms               0.865 tap_tdi
     test access port    output      1  12.500         10.683 tap_tdo              26.117 tap_tdo
     slack against set_max_delay, no clock: core_rst_n 8.462, ring_rst_n 7.998
     not timed: axr_arburst[1:0], axr_arlen[7:0], axr_arsize[2:0], axw_awburst[1:0], axw_awlen[7:0], axw_awsize[2:0], axw_wstrb[15:0], md_req_motion[63:54], scan_en, test_mode
     mbist mode: the same figures
     shift mode: read, not timed

The fast corner::

   # Read-back of mvm_func.sdc with mvm_fast.lib, mvm.lef and mvm.v
   # Times in ns. Budget slack counts from the chip's registers at the clock pin plus the chip reference.
   # clock    port       min rise  min fall  max rise  max fall  chip reference
     core_clk core_clk      0.434     0.418     1.100     1.060     1.080
     ring_clk ring_clk      0.442     0.442     0.455     0.455     0.455
   # fast corner, func mode
   # interface           dir      bits  budget ns        worst setup slack           worst hold slack
     AXI read            input     133  3.000           3.571 axr_rdata[73]         0.346 axr_rdata[18]
     AXI read            output     34  3.000           3.914 axr_rready            0.044 axr_araddr[2]
     AXI write           input       5  3.000           3.673 axw_wready            0.349 axw_awready
     AXI write           output    164  3.000           3.828 axw_wdata[5]          0.095 axw_wdata[72]
     mode decision       input     419  4.900           1.381 md_resp_ready         0.235 md_wb_data[192]
     mode decision       output    260  4.900           1.693 md_resp_data[14]      0.084 md_req_ready
     ring                input      17  25.000         24.337 ring_in_data[15]      0.150 ring_in_frame
     ring                output     17  25.000         23.925 ring_out_data[4]      0.361 ring_out_frame
     scan                input       8  3.759-25.000    2.787 scan_in[6]            0.114 scan_in[7]
     scan                output      8  3.759-25.000    3.018 scan_out[5]           0.108 scan_out[2]
     search clients      input      44  3.400           2.399 cs_resp_ready         0.307 fs_resp_ready
     search clients      output    518  3.400           2.865 fs_resp_data[255]     0.017 fs_resp_data[222]
     test access port    input       2  25.000         23.591 tap_tms               0.541 tap_tdi
     test access port    output      1  12.500         11.305 tap_tdo              25.673 tap_tdo
     slack against set_max_delay, no clock: core_rst_n 8.134, ring_rst_n 7.810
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

* ``md_resp_ready`` and ``cs_resp_ready`` miss their budgets at the slow
  corner, by 0.054 ns and 0.135 ns. The block's own timing on the same
  database misses them too, by 0.060 ns and 0.042 ns, so the misses belong
  to the layout and not to the views. Both arrive through their clock gates.
* With ideal clocks the timer takes each model's clock tree back out, the
  earliest sink's (an SRAM clock pin, 1.13 ns) for setup and the latest
  sink's (2.73 ns) for hold. At the slow corner ``axr_arready`` then shows
  4.104 ns of setup slack, where the budget leaves 2.680 ns, and
  ``axr_arvalid`` 1.860 ns of hold slack where it leaves 0.426 ns. The chip
  must time the block with propagated clocks, as the read-back does.
* The model's latest clock tree path is 0.15 to 0.2 ns later than the mean
  clock arrival at the block's registers at the slow corner. A chip tree
  balanced to it makes input hold and output setup look better than the
  block's own figures, and the other two worse (table above).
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
