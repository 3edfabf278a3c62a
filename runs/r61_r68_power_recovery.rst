Runs r61 to r68: release 2.2 before its sign-off
================================================

These runs measured release 2.1 as release 2.2 would count it, then built
the gated RTL through the flow four times and judged each layout at the ECO
and the fill stage. r61 to r63 ran on run r59's database, r64 to r68 on
build folders of their own from the working tree of the commit named in the
run table.

Release 2.1 counted again (r61 to r63)
--------------------------------------

r61 ran sign-off's power and drop checks on r59's database with the macros'
counted power in the configuration (``signoff run signoff/mvm.toml --only
power,ir -j 4`` in a checkout whose build folders link to r59's). Power came
to 74.73 mW against r59's 73.51 mW, the macros to 1.279 mW against 0.063 mW,
and the drop to 7.24 mV on VDD and 7.22 mV on VSS. Every other figure and the
instance table equal r59's.

r62 is sign-off's electrical group on the same database with the 0.6 ns data
slew limit (``runs/r62_data_slew.rst``): 3,900 data nets at the slow corner
were over the limit, the worst at 2.137 ns.

r63 ran the fill stage on copies of r59's unfilled database with Metal4 and
Metal5 fill kept 0.42, 0.63 and 0.735 um from metal (plan, Distance to signal
wires). The 0.42 um trial gave r59's fill shape for shape.

========================================== ========== =========== ===========
Metal4 and Metal5 distance                 0.42 um    0.63 um     0.735 um
========================================== ========== =========== ===========
Metal4 and Metal5 over the block           41.86,     38.20,      36.43,
                                           40.77%     37.54%      35.99%
Metal4 and Metal5 in the sparsest window   32.13,     28.84,      27.36,
                                           29.94%     28.11%      27.49%
fill-aware slow setup (check-fill-timing)  +0.0487 ns +0.0500 ns  +0.0509 ns
signal and clock capacitance added by fill 7.30,      6.19,       5.77,
                                           11.01%     9.35%       8.70%
========================================== ========== =========== ===========

Gated layouts (r64 to r68)
--------------------------

r64 had the builder and completion stage gated, ``buf_4`` leaves and the
data slew limit. The ECO's six rounds ended at +0.055 ns with 26 pins over
the slew limit, all on the reset and scan enable trees, which are kept from
placement on and no repair touches (up to 0.89 ns, at the inputs of the
scan enable tree's third level and of the reset tree's leaf buffers):

::

    scan_enable_4_3/A                       0.60    0.89   -0.29 (VIOLATED)
    scan_enable_3_13/A                      0.60    0.77   -0.17 (VIOLATED)
    reset_buffer__016771__1_311/A           0.60    0.75   -0.15 (VIOLATED)

So both trees got groups of four above their leaves, and the reset tree's
upper levels strong cells, and the ECO a last step that gives a kept net's
driver a stronger cell.

r65 had all 71 gates. The ECO ended at +0.050 ns with two pins over the
limit, both at the scan enable root's net (0.78 ns), and the fill stage's
fill-aware timing reached only +0.0047 ns after its four rounds. Sign-off's
slack, power and drop groups passed on that layout, its electrical group
failed on four reset pins at 0.626 ns, which the ECO had read at 0.59 ns.
Sign-off's power check gave 31.13 mW without the macros' counted power,
32.34 mW with it, against 74.73 mW for 2.1 (r61).

r66 gave the scan enable tree groups of two above its fourth level. The ECO
ended at +0.068 ns with two pins at 0.87 ns, on a net that runs round a bank
strip. Fill-aware setup came to +0.0449 ns, and ``make check-fill-timing``
found three endpoints under the margin:

::

    0.046026  u_xbar.col_y[3]$_DFF_PP0_/D  u_xbar.u_md_request.front[13]$_DFFE_PP0P_/Q
    0.047953  u_xbar.col_y[6]$_DFF_PP0_/D  u_xbar.u_md_request.front[13]$_DFFE_PP0P_/Q
    0.049416  u_builder.complete.held_product_y[18]$_DFF_PP0_/D  u_xbar.list_motion[51]$_DFFE_PP0P_/Q

Hold under fill-aware timing was +0.084 ns at the fast corner.

r67 aimed every ECO round at twice the margin. The repairs then added
buffers, and the sixth round started at +0.028 ns with 30 pins over the
slew limit, so the run was stopped. r68 keeps the rounds at the margin and
adds one pass of sizing alone aimed at twice it, which took setup from
+0.068 to +0.105 ns on r66's routing with 25 nets routed again. Its kept-net
step stopped twice, on ODB-0373 and ODB-0370, since the database refuses a
new connection to a kept net and a disconnection from a kept cell, so the
split now opens both and keeps them again. The third r68, which also gave the
ECO's incremental routes the route stage's layer reserves, split one scan
enable net, ended the ECO at +0.106 ns with no pin over the slew limit, and
reached +0.0900 ns of fill-aware setup. Its figures equal r69's exactly,
which had no such reserves, so those reserves change nothing.

Every gated trial leaves the detailed router with shorts after the ECO. The
first detailed route closes clean, and each ECO round's incremental route
leaves 140 to 330 faults, most of them shorts on TopMetal1 and Metal5 over
the upper west bank strip (x 300 to 800 um, y 1,100 to 1,300 um), between
signal nets of the slew and timing repairs. Release 2.1's ECO, with 2 slew
violations at its start where 2.2's has 304, closed clean. The capture
region of bank 2 holds 153 cells against 89 in r59. A trial that took the
capture regions out before the ECO left the same faults after its first
round and was stopped.

========= ======= ============ ========= ======================= ==================
Run       Gates   ECO setup    ECO hold  Pins over slew at end   Fill-aware setup
========= ======= ============ ========= ======================= ==================
r64       30      +0.055 ns    +0.058 ns 26                      not run
r65       71      +0.050 ns    +0.105 ns 2                       +0.0047 ns
r66       71      +0.068 ns    +0.093 ns 2                       +0.0449 ns
r67       71      +0.028 ns    n/a       30 (stopped)            not run
r68       71      +0.106 ns    +0.097 ns 0                       +0.0900 ns
========= ======= ============ ========= ======================= ==================

The insertion delay, the clock slew, the density and the own checks were
not run on these trials. Their figures are run r69's.
