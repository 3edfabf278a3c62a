r32: the mean clock arrival of the port budgets
===============================================

Release 1.1 gave two figures for the mean arrival of ``core_clk`` on the
layout of run r28. The own clock check gave 2.515 ns at the slow corner and
1.091 ns at the fast one, and sign-off gave 2.382 ns and 1.024 ns. The
integration notes used sign-off's figure for the chip but could not say why
the two differ. We traced both on the build of r28 and reproduced each one
exactly.

What each side averaged
-----------------------

The own check took each register's late arrival, with the 5% late derate,
and averaged it over 1,583 port registers. It finds them by fan-out from the
data inputs and fan-in to the data outputs, and leaves out the resets,
``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out``. Sign-off takes
each register's arrival midway between early and late and averages it over
every register of the clock (13,463 for ``core_clk``, with macros and clock
gates left out). Its own list of 1,596 port registers is only held against
that mean for the port skew check and does not set it. The reference
register that the constraints pick for the budgets is the one nearest this
mean (``u_xbar.g_response[0].u_response.g_stage[1].beat[75]``, 2.382 ns).

The 13 registers that sign-off counts as port registers and the check does
not are flops at the ends of the core scan chains. The three we looked at
are first flops, reached from ``scan_in[2]``, ``[5]`` and ``[6]`` through
their scan data pins. They move the mean of the port registers by 0.3 ps.

Several things turned out to be the same on both sides. Both time the slow
corner in the functional mode. Both read one extraction, since the flow's
``mvm_slow.spef`` and sign-off's slow SPEF of r28 are the same file after
the header. Every ``core_clk`` register is on the rising edge. Both count
from the ideal edge at the input of the ``sg13g2_buf_4`` that the
constraints place in front of every input, ``core_clk`` included, and that
edge reaches the clock pin 0.095 ns later at the slow corner (0.040 ns
fast).

One real difference is the library. The check reads the kit's own copy of
the cell Liberty, while the flow, the views and sign-off read the flow
platform's copy. The kit's copy gives pin capacitance as a range, so early
and late arrivals spread wider. The midway arrival moves by only 1.3 ps, but
the late arrival moves by 29 ps.

The steps between the two figures, for ``core_clk``:

================================== ========== ========= =========== ===========
Mean                               Arrival    Registers Slow        Fast
================================== ========== ========= =========== ===========
own check, release 1.1             late       1,583     2.515 ns    1.091 ns
same, flow platform's Liberty      late       1,583     2.487 ns    1.073 ns
same, midway                       midway     1,583     2.368 ns    1.022 ns
sign-off's port registers          midway     1,596     2.369 ns    1.023 ns
every register (sign-off)          midway     13,463    2.382 ns    1.024 ns
own check, run r32                 midway     13,463    2.380 ns    1.023 ns
================================== ========== ========= =========== ===========

At the slow corner, 0.118 ns of the 0.133 ns comes from the late derate and
0.029 ns from the library. The choice of registers takes 0.013 ns back,
because the port registers sit earlier than the average register. At the
fast corner the three parts are 0.051, 0.018 and -0.002 ns of 0.067 ns. For
``ring_clk`` the check's mean moves from 1.310 ns to 1.359 ns at the slow
corner, against sign-off's 1.360 ns, and from 0.585 ns to 0.633 ns at the
fast one, against 0.633 ns.

Which figure the chip needs
---------------------------

The midway arrival is the arrival without derates. With every derate set to
1.0 the mean over all registers is 2.382 ns slow and 1.024 ns fast, the same
as sign-off's. The budgets apply the derate to the reference register as
the path is timed. An input's setup path starts at the reference register's
late arrival (2.5008 ns, then 3.4 ns of input delay to 5.9008 ns), and its
hold path starts at the early arrival (2.2627 ns). That is 2.382 ns with 5%
taken off or added, which is also how the chip's timing treats its own
tree. So the chip must balance its registers to 2.382 ns, sign-off's figure.

Release 1.1's own figure was 0.133 ns late at the slow corner and 0.067 ns
late at the fast one. A chip tree balanced to it would launch the block's
inputs late by that much and capture its outputs late too. That costs input
setup at the slow corner and output hold at the fast one, where the mode
decision and AXI ports have the least margin. The integration notes also
measured their example from the block's clock pin. Counted from that pin,
the mean is 2.287 ns slow and 0.985 ns fast.

Fix and what was run
--------------------

``scripts/check_clock.tcl`` now gives each clock's mean arrival over every
register, each one taken midway between early and late. It gives the port
registers as a range of midway arrivals. Its limits did not change. It ran
on r28's build from the repository root, with the variables that
``make check-clock`` passes but with the output in a folder of our own::

   CHECK_DEF=<r28>/build/backend/final.def CHECK_SDC=constraints/func.sdc \
   CHECK_SPEF_DIR=<r28>/build/backend/views CHECK_OUT=<own folder>/check_clock \
   openroad -no_splash -exit scripts/check_clock.tcl

It printed::

   insertion delay slow core_clk: 2.071 to 2.912 ns over 13463 registers
   mean arrival slow core_clk: 2.380 ns over 13463 registers, midway between early and late
   port registers slow core_clk: 1583, midway 2.263 to 2.484 ns
   mean arrival slow ring_clk: 1.359 ns over 547 registers, midway between early and late
   mean arrival fast core_clk: 1.023 ns over 13463 registers, midway between early and late
   mean arrival fast ring_clk: 0.633 ns over 547 registers, midway between early and late
   clock and cells PASS: hold cells, insertion delay and trunk rules within their targets

Sign-off's figures are from r31's ``report.json`` on the same build
(``clock_arrival_core_clk_func_slow_1p08V_125C_ns`` = 2.381754, and the port
skew items). The middle rows of the table came from a separate OpenROAD
session on the same DEF, SPEF and ``constraints/func.sdc``. For each
register clock pin it read the early and late rising arrival, first with
the kit's Liberty and then with the platform's, and then again with the
derates set to 1.0. With the platform's Liberty its mean was 2.381754 ns,
exactly sign-off's. It also gave the two input path reports quoted above
(``cs_req_valid``). That session's script is not part of the repository.

Still open
----------

* The check still reads the kit's Liberty, so its mean is 1.3 ps earlier
  than sign-off's. Its insertion delay, which is the late arrival held to
  3.0 ns, would be 0.03 ns lower on the platform's copy. We left the
  library alone so that the insertion figure stays the same.
* The plan, the release notes and the read-back record still say that the
  budgets count from the mean at the port registers.
* The check does not measure the typical corner. Its bad case
  (``tests/cases/clock_no_rule``) still fails on hold cells and trunk
  rules. The mean itself has no limit, so no bad case applies to it.
  ``make own-checks-bad`` as a whole was not run.
* Nothing was timed at the chip level. The cost of a tree balanced to
  2.515 ns is argued from the constraints, not measured.
