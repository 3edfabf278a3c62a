r53: make signoff of release 2.0
================================

Run r53 ran ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit c6fcfef, beside the shared lock, with ``build/`` empty, from 13:03 to
14:55 (1 h 52 min), and finished by itself. Its flow is run r51's with the macro lead
and the output repair of run r52, and its layout equals r52's first trial,
ECO log and all::

   SIGNOFF PASS mvm: 30 passed; not applicable: frozen, rebuilt, levels, record
   own checks passed
   view checks passed
   liberty check PASS: 19 stages read revision 0.1.4 from /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
   sign-off, own checks and view checks passed

Sign-off
--------

Every group passed, with DRC (3,195 s) and LVS clean. Mutants: 30 of 30 in
the draw over all modules (one by a hang) and 20 of 20 in control, where 3
more were equivalent. Coverage 99.70% of lines and 99.57% of branches. The
four fault entries failed their runs. Power is 73.50 mW.

=================== ============ ============
Mode, corner        Setup ns     Hold ns
=================== ============ ============
func, slow          +0.0590      +0.3526
func, typical       +0.9318      +0.2138
func, fast          +1.4013      +0.1253
shift, slow         +1.2666      +0.3526
shift, typical      +3.7151      +0.2138
shift, fast         +5.0839      +0.1253
=================== ============ ============

mbist reads the same as func. The worst setup paths run between the request
queues (``u_xbar.u_cs_request.count[0]`` to ``u_xbar.u_md_request.front[91]``),
``md_resp_ready`` meets setup by 0.080 ns, and the worst output
(``md_resp_data[23]``) by 0.224 ns. The worst hold is a scan input at the fast
corner.

The shift paths of design review R15 at the slow corner: ``scan_in[7]`` into
the head of the ring chain +18.334 ns setup and +0.885 ns hold,
``scan_out[7]`` +16.470 ns, and the TAP's falling-edge register (``tap_tdo``,
second in the chain) +17.779 ns on its scan input.

Own checks
----------

Every own check passed:

=========================================== ==================================================
Check                                       r53
=========================================== ==================================================
Scan shift, final netlist                   8 chains, 14,188 flops
Memory BIST and capture, final netlist      March C- on 12 macros; 413 captures, done only with its result
Supply at 1.25 times 73.50 mW               VDD 9.00 mV, VSS 8.98 mV of drop; current density 80% of half the LEF limit (TopVia1)
Insertion delay, slow corner                ``core_clk`` 2.052 to 2.910 ns, ``ring_clk`` 0.983 to 1.276 ns
Hold cells                                  1.82% of cell area
``scan_en`` at the scan enable pins, slow   3.634 ns
Spares beside the ring units                3.6, 80.4 and 13.6 um from the TAP, the ring node and the ring side of the BIST
=========================================== ==================================================

View checks
-----------

Every view check passed: GDS names, kit cells, pins, obstructions and XOR,
SPEF scaling (exact on 3,141,803 capacitances a corner, and through the
timer), the model ports, the read-back in all three modes (1,632 ports timed
in each of 9 sessions), the flow's timing against sign-off (every compared
endpoint within 10 ps) and the chip-level check in every mode and corner,
with ideal and propagated clocks, against the block's own slack and against
sign-off's parasitics. The outputs that failed it in r51 now meet their
budgets at the chip; the worst output in sign-off is ``md_resp_data[23]``
at +0.224 ns.

The flat timing from the views equals sign-off at the slow corner and in
shift setup, and differs elsewhere by up to 71.0 ps, each difference inside
that corner's half spread of the reference register (97.7 ps typical, 71.0
ps fast, 148.2 ps slow), the stated cause. At the fast corner the worst
setup in the views is an output read from the reference's mean, exactly the
half spread below sign-off.

======================= ========== ========== ========== ==========
Mode, corner            Views      Sign-off   Setup ps   Hold ps
                        setup ns   setup ns
======================= ========== ========== ========== ==========
func, slow              +0.0590    +0.0590    0.0        0.0
func, typical           +0.8707    +0.9318    -61.2      -3.8
func, fast              +1.3303    +1.4013    -71.0      -11.5
shift, slow             +1.2666    +1.2666    0.0        0.0
======================= ========== ========== ========== ==========

What is left open is in the README. The release run on this build is run
r54 (``r54_release.rst``).
