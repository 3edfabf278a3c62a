Run r62: data slew limit on release 2.1's layout
================================================

This run measures what the data slew limit of 0.6 ns (plan, Data slew
limit) asks of release 2.1's routed database. It is ``signoff run
signoff/mvm.toml --only electrical -j 4`` with the constraints of the
limit's commit, in a checkout whose ``build/backend``, ``build/synth``,
``build/handoff`` and ``build/flow`` are links to run r59's build. Sign-off
extracts the layout afresh, without the fill, and took 334 s.

Release 2.1 was repaired only to the cell Liberty's limit, so the check
fails at every corner and mode. The data nets over the limit, counted from
the pins of each report (``max_slew.rpt``) by the net that each pin is on in
r59's final DEF:

====== =========== =========== ========== ===================== ==============
Mode   Corner      Pins over   Nets over  Nets over 1.0 ns      Worst slew
====== =========== =========== ========== ===================== ==============
func   slow        17,051      3,900      1,162                 2.137 ns
func   typical     4,723       1,164      28                    1.389 ns
func   fast        140         53         1                     1.062 ns
mbist  slow        17,051      3,900      1,162                 2.137 ns
mbist  typical     4,723       1,164      28                    1.389 ns
mbist  fast        140         53         1                     1.062 ns
shift  slow        16,926      3,878      1,155                 2.137 ns
shift  typical     4,681       1,158      28                    1.389 ns
shift  fast        140         53         1                     1.062 ns
====== =========== =========== ========== ===================== ==============

::

    FAIL  electrical   19 of 28 items passed, 334 s
            fail slew/func/slow_1p08V_125C: 17051 pins over; worst _098378_/A1 2.137 ns (at most 0.6), _098458_/A1 2.137 ns (at most 0.6)
            fail slew/func/typ_1p20V_25C: 4723 pins over; worst rebuffer18750/A 1.389 ns (at most 0.6), _102626_/B1 1.273 ns (at most 0.6)
            fail slew/func/fast_1p32V_m40C: 140 pins over; worst rebuffer18750/A 1.062 ns (at most 0.6), _102626_/B1 0.9612 ns (at most 0.6)

The worst net at the slow corner is ``_026422_``, which a single
``sg13g2_nor2_1`` (``_082073_``) drives to three ``sg13g2_a22oi_1`` and an
``sg13g2_a21oi_1`` 140 to 220 um east and about 150 um north of it. At the typical
and fast corners the worst is ``net18749``, from an ``sg13g2_inv_2`` that a
timing repair placed (``rebuffer18749``, at 580, 393 um) to the next one
(``rebuffer18750``, at 573, 1334 um), about 940 um of wire with no buffer on
it, 1.944 ns at the slow corner. The functional and BIST modes share their
clocks and case analysis, so they give the same figures. Shift has 22 fewer
nets at the slow corner, presumably those that reach only the flops'
functional inputs, which the scan muxes cut in shift.

The limit's own figures were read with it. Every pin in the reports has the
limit of 0.6 ns, and sign-off's effective constraints of each mode carry it
as ``set_max_transition -data_path 0.600000`` on ``core_clk`` and on
``ring_clk``. The ring's data nets are counted with the core's. No clock
pin is in the reports, but the clock gates' enable inputs are data pins, and
100 of them are over at the slow corner, up to 1.514 ns at
``u_xbar.g_response[2].u_response.g_queue[1].u_gate.u_cell_copy85/GATE``.

Sign-off's own slew bar, ``max_slew_ns`` under ``[timing]``, was tried at
0.6 in a copy of the configuration with ``--only electrical,sdc``.
``signoff validate`` accepts the key, but the sdc check then asks for the
limit on the design, which the hand-off SDC refuses, so the key stays out of
the configuration and the electrical check holds the clocks' limit as above.
The other 30 items of the sdc check passed with the limit in place.

::

    FAIL  sdc          30 of 33 items passed, 1331 s
            fail limits/func: set_max_transition: not set on the design (at most 0.6)

Each mode's hand-off SDC, written with the limit from r59's reference
tables, was read back on r59's views at the three corners
(``scripts/readback.tcl``) without a warning and gave the same figures as
r59's own read-back (1,632 ports timed, 54 not timed).

Not checked here: the fill-aware slews, which sign-off's extraction cannot
give, and the nets of no clock (the reset trees, ``test_mode`` to the clock
gates and the scan enable tree), which the clock's limit does not reach.
The layout flow was not run, so the cost of the repair in buffers, area and
power on the 2.2 layout is still open.
