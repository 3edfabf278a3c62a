r37: hand-off views of release 1.3 on release 1.2's layout
==========================================================

Run r37 built the views of release 1.3 from release 1.2's finished database
of run r34 (the ECO's ``final.odb``, ``final.def`` and ``mvm.gds``, linked
into a folder of its own) with the committed scripts of commit 214ece2, and
ran every view check against r34's sign-off of ``mvm_eco1``. The layout is
1.2's and was not touched. Release 1.3's own build, run r38, repeats all of
it from a clean checkout.

What the views were
-------------------

Release 1.2's views came with notes that a chip had to follow. Its timing
models gave the earliest clock sink (an SRAM clock pin, 0.81 ns at the slow
corner) as ``min_clock_tree_path`` and the latest register (2.60 ns) as
``max_clock_tree_path``. A tree balanced to the maximum put the chip's
registers 0.14 ns late, and an ideal-clock timer moved the block by up to
1.4 ns. The SDC gave port delays from the clock edge, the SPEF scaled the
slow and fast corners in a fractional ``*C_UNIT``, the GDS carried 25 via
cells with generic names, and no model had scan shift arcs.

Reference arrival
-----------------

The views' reference session reads the layout as sign-off does and finds the
register nearest each clock's mean arrival, as the budgets count from it.
It picked sign-off's register at every corner, and its arrival agrees with
sign-off's ``reference`` line of r34 within 0.002 ps:

========== ====== ================ ========= ========= ============ ============
Clock      Corner Reference pin    From edge Mean      Port arrival From the pin
========== ====== ================ ========= ========= ============ ============
core_clk   slow   ``beat[75]``     2.381739  2.381755  0.094416     2.2873
core_clk   typ    ``capture[40]``  1.525628  1.525625  0.059651     1.4660
core_clk   fast   ``factor_table`` 1.024220  1.024233  0.039214     0.9850
ring_clk   slow   ``cdist0[84]``   1.434210  1.359604  0.070969     1.3632
ring_clk   typ    ``cdist1[59]``   0.967078  0.900665  0.045777     0.9213
ring_clk   fast   ``cdist1[59]``   0.686686  0.633385  0.030796     0.6559
========== ====== ================ ========= ========= ============ ============

Times in ns. The port arrival is the driving buffer's delay to the first
cells behind the clock port, and the models carry the last column.

Chip-level check
----------------

``make chip-check`` puts each model in a chip top with a register at each of
the 1,682 budgeted pins: an input's register launches through the
constraints' driving buffer after the outside's share of the budget, and an
output's register captures with the budget as its setup. A buffer whose
delay is the model's own ``max_clock_tree_path`` clocks the registers, as a
tree builder balances them. The chip is timed with the stand-alone SDC's
clocks, margins, derates and exceptions, once with propagated and once with
ideal clocks, and each pin's slack is compared with the block's own slack at
that pin (``make port-timing``: the committed constraints on the same netlist
with sign-off's parasitics and cell Liberty, which reproduce sign-off's worst
figures and every output's slack exactly).

The writer's models failed, as they must (``make chip-check-writer``).
With propagated clocks ``md_resp_ready`` misses setup at the slow corner
(-0.200 ns at the chip, +0.076 ns in the block), and ``axr_araddr[19]`` and
``axw_wdata[31]`` miss hold at the fast corner (-0.023 and -0.028 ns), with
their neighbours. With ideal clocks the same models read ``md_resp_ready``
1.52 ns better than the block. In all, 5,519 pin checks failed at the slow
corner and 5,614 at the fast one.

The model step post-processes the writer's models (``scripts/model_post.py``):
every clock tree path becomes the reference from the pin, and every arc that
the chip read better than the block moves by that amount, 1,254 to 1,256
timing groups a model, mostly inputs' setup and hold. The hand-off models
then passed in every mode, corner and clocking, against the block's own
slack on the hand-off parasitics (``chip-check``) and on sign-off's
(``chip-check-signoff``):

=============== =================== ====================== =====================
Pins            Clocks              Chip less block, slow  Chip less block, fast
=============== =================== ====================== =====================
inputs, setup   ideal               -5.3 to -0.4 ps        -0.6 to -0.4 ps
inputs, hold    ideal               -0.6 to -0.4 ps        -0.5 to -0.4 ps
inputs, setup   propagated          -13.0 to -10.1 ps      -4.6 to -3.7 ps
inputs, hold    propagated          -10.4 to -8.0 ps       -4.5 to -3.6 ps
outputs, setup  both                -148 to -83 ps         -67 to -41 ps
outputs, hold   both                -115 to -40 ps         -46 to -19 ps
=============== =================== ====================== =====================

No pin reads better at the chip than in the block. Propagated clocks read up
to 10 ps worse than ideal ones, because the driving cell at the chip's
clock port is derated early and late with no common-path credit. About
4,000 pin checks of each case, all of them outputs, read more than 30 ps
worse, and ``scripts/chip_causes.tsv`` gives their cause, which the path
reports show: sign-off counts an output's budget from its reference
register's derated arrival (2.263 ns early against 2.382 ns at the slow
corner, for hold), while the chip's register sits at the reference itself,
and the chip derates the model's clock-to-output as one arc. The worst pins
of each interface, from ``scripts/chip_table.py``, are in
``runs/r37_chip_table.rst``.

Flat timing from the views
--------------------------

``make flat-sta`` links ``mvm.v`` with the kit's cell and SRAM Liberty,
reads each corner's SPEF and each mode's stand-alone SDC, and compares the
worst slack with sign-off's. With the kit's cell Liberty, revision 0.1.4, the
slow corner reads 287 ps worse in setup (``u_xbar.g_bank[3].u_bank.addr_q[2]``
at -0.235 ns) and every corner 17 to 43 ps worse in hold. ``make
flat-sta-platform`` repeats the run with the flow platform's copy, revision
0.1.3, which sign-off reads:

====== ====== ========= ========= ======== ========= ========= ========
Mode   Corner Setup     Sign-off  ps       Hold      Sign-off  ps
====== ====== ========= ========= ======== ========= ========= ========
func   slow   0.051928  0.051929  -0.0     0.283581  0.283580  0.0
func   typ    1.009448  0.933166  +76.3    0.202576  0.202576  0.0
func   fast   1.455023  1.403813  +51.2    0.117641  0.117641  0.0
shift  slow   1.250333  1.250333  0.0      0.283614  0.283614  0.0
shift  typ    3.679151  3.679151  0.0      0.202542  0.202542  0.0
shift  fast   5.044050  5.044050  0.0      0.117646  0.117646  0.0
====== ====== ========= ========= ======== ========= ========= ========

mbist equals func. The two differences are the one at ``md_resp_ready``,
the worst setup at those corners, and are 5% of the reference: the
stand-alone SDC counts inputs from the reference arrival, and sign-off from
its reference register's late arrival. Both runs pass only with these causes
stated (``scripts/flat_sta_causes.tsv`` and ``flat_sta_causes_platform.tsv``).

SPEF, GDS and the rest
----------------------

- ``check-spef``: 93,330 nets and 2,977,435 capacitances a corner, each the
  nominal extraction times 1.12, 1.0 and 0.88 with no error in the printed
  digits, under ``*C_UNIT 1 PF``. ``check-spef-timer`` reads twelve nets'
  capacitance back through the timer at the slow corner.
- ``check-gds``: 245 cells, the top, 25 with the prefix ``mvm_`` and 219 kit
  cells; every kit cell equals the kit's own, 13 only when flattened; the
  1,708 pin rectangles of 1,690 pins and their labels match the abstract; the
  obstructions cover all metal on Metal1 to TopMetal1. Before the hand-off
  took each SRAM's top cell from the kit, the kit check failed on the 64x64
  macro, whose copy in the flow platform lacks the kit's prBoundary
  rectangle.
- ``gds-xor`` against release 1.2's GDS: no layer changed.
- ``model-ports``: every pin with no arc, in every model, has its listed
  reason.
- The shift models have 32 scan arcs a corner; the mbist models equal the
  functional ones. ``scan_en`` reaches its farthest scan flop at 16.47,
  9.73 and 5.92 ns.
- ``readback`` passes at every corner and mode with the new constraints.

Release 1.2's own views
-----------------------

On r34's build itself, with commit d7e6e5a, ``make readback`` read back
release 1.2's hand-off (the read-back of 1.2 had been run on r33's identical
views), and ``make timing-compare`` compared the flow's timing of the ECO
database with sign-off's:

.. code-block:: text

   slow func: md_resp_ready -0.033 (setup); fast func: axr_araddr[19] -0.013, axw_wdata[31] -0.017 (hold)
   setup, port paths: 20 endpoints, worst difference 3.1 ps, mean -2.5 ps (flow less sign-off)
   setup, internal paths: 20 endpoints, worst difference 1.8 ps, mean -1.1 ps (flow less sign-off)
   hold, port paths: 20 endpoints, worst difference 2.3 ps, mean -2.2 ps (flow less sign-off)
   hold, internal paths: 21 endpoints, worst difference 0.2 ps, mean 0.0 ps (flow less sign-off)
   timing comparison: PASS, every compared endpoint within 10.0 ps of sign-off

Not run here: sign-off on the prefixed GDS, which run r38 does.
