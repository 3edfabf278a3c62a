Runs r21 to r25: spare cells and the clock tree
===============================================

Release 1.1 adds 80 clusters of spare cells (``flow/spares.tcl``) and takes
the flow's routed timing from sign-off's extraction (run r20). These runs
rebuilt the layout from the same synthesis with the spares in place. Each
started from the placement of r21, which the spare stage and the clock tree
settings left unchanged until r25 rebuilt it with the new lead cell. Runs
r22 to r25 were judged on the flow's own routed timing, which agrees with
sign-off's within 10 ps since r20.

Spares alone (r21)
------------------

The spare stage placed 1,280 cells in 80 clusters, and the layout routed
with no violation. Sign-off's placement, structure, equiv, crossings, rtl,
electrical, slack and constrained groups passed with the spares as they are,
with no entry in the configuration. Setup was +0.026 ns and hold +0.103 ns.
The clocks group failed on the port registers of the core clock:

::

   fail port_skew/func/slow_1p08V_125C/core_clk: 0.58672 ns (at most 0.5),
     u_xbar.u_writeback.x_q[4]$_DFF_PP0_/CLK at 3.27, mean 2.683; 305 of 1596 port registers over

The ECO stage's tree tuning had kept a round on the core clock, and the
write-back registers came 0.59 ns after the mean.

Tree tuning and the ECO target (r22, r23)
-----------------------------------------

With the ECO target at 0.05 ns and the tree tuning kept, r22 ended its four
rounds at -0.003 ns. Without the tuning, r23 ended at +0.050 ns on the same
routed layout, so the ECO no longer tunes the tree. r23's tree was still
unbalanced, though:

=================================== ============== ==============
Registers (slow corner, late)       r18            r23
=================================== ============== ==============
earliest                            2.188 ns       1.789 ns
latest                              2.761 ns       3.555 ns
latest behind one clock gate        2.724 ns       3.555 ns
=================================== ============== ==============

The tree builder had hung the write-back port's clock gate from a leaf, so
its 257 registers sat 14 levels down, and the cross-strip step had moved
bank 5's capture registers to a leaf that also clocks gates, five levels
from the root. Both looked balanced on the placement estimates and fell
apart on the extracted wires, where each level's vias count in full.

Depth, taps and lead (r24, r25)
-------------------------------

r24 moved registers across a strip only to leaves of the same depth, and
moved every clock gate whose registers missed the mean arrival by 0.1 ns to
a better tap, as the split port gates already were. The routed tree then
spread from 2.45 to 3.10 ns. Moving gates again in the ECO stage on the
extracted wires sent its second round to -2.37 ns, so the run was stopped
and that step was dropped.

The registers were late as a whole because the macros' lead came out 1.05 ns
before any delay cell, and the smallest delay cell added 0.32 ns for the
0.15 ns that was missing. With a ``buf_1`` tried first, r25's lead is
1.251 ns, and its routed tree spreads from 2.32 to 2.89 ns. Its ECO ended
at +0.063 ns setup and +0.126 ns hold with no slew or load violation.

======== ================ ============== ======================== =================
Run      Lead cell        Lead           Registers, late arrival  ECO end (flow)
======== ================ ============== ======================== =================
r23      ``dlygate4sd1``  1.366 ns       1.79 to 3.55 ns          +0.050 ns
r24      ``dlygate4sd1``  1.366 ns       2.45 to 3.10 ns          stopped
r25      ``buf_1``        1.251 ns       2.32 to 2.89 ns          +0.063 ns
======== ================ ============== ======================== =================

Arrivals are from ``scripts/clock_spread.tcl`` on each run's final layout
with the flow's slow-corner extraction. r22 to r25 ran no sign-off group.
