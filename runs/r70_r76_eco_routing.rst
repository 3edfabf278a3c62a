Runs r70 to r76: router faults after the ECO, and the gated trunks
===================================================================

These runs rebuilt release 2.2 for three changes: the mode-decision port's
frame start look-ahead in the RTL, the trunk rule through the clock gates,
and an ECO whose routes close. Each ran in a build folder of its own from
the working tree of the commit in the run table.

Trunks through the gates
------------------------

The trunk rule and the own clock check walked the tree through buffers,
inverters and lead delay cells and stopped at a clock gate, so no net of a
gated branch was ruled or measured. With the gates taken as tree cells the
clock tree stage rules 915 nets with 218 mm of half-perimeter (r72 and
r73), against 89 nets and 43 mm (r70). The route stage's global route ended
22,236 tracks over the derated capacity, with 1,196 gcell edges short of
real tracks, against 4,457 tracks and 53 edges in r70. The first detailed
route still closed clean.

Why the ECO's routes did not close
----------------------------------

Run r70 rebuilt commit 160b96a, the layout of run r69, and its first ECO
round again left 183 router faults after the incremental detailed route of
7,945 nets. On the ruled trunks (r71) the same round touched 5,604 nets, and
its incremental route was still at 124 faults after a quarter of an hour. We
then timed three ways of routing every net again on r71's clean routed
database:

============================================ ===================== ==========
Route of every signal net                    Faults after 1st pass End
============================================ ===================== ==========
on the guides stored with the database       17,680                slow, stopped
new global route around the old wires        163,453               stopped
wires removed, then a new global route       7,188                 0
============================================ ===================== ==========

Only the last behaves like the route stage. Guides made around wires that
are then taken out send the detailed router into a die it cannot close, and
an incremental route keeps the wires that fence its faults in. Run r71's
ECO, which routed every net again on renewed guides in every round, started
each route at 68,000 to 80,000 faults and did not close.

Fresh routes in the ECO
-----------------------

Runs r72 and r73 route every net again from a new global route in each ECO
round that touches many nets. In r72 every round did so, and each route
closed without a fault, but a new route takes other detours than the one the
round repaired, so setup at the start of rounds 2 to 6 read -0.861, -0.636,
-0.015 and -0.241 ns. Run r73 (commit 767bfc8) repairs slew, load and setup
on the new global routes before the detailed route, as the route stage
does, and routes rounds of 2,000 nets or fewer in place:

===== ====================== ========= ============= ============================
Round Setup, hold at start   Slew/load Nets touched  Route
===== ====================== ========= ============= ============================
1     -0.133, -0.172 ns      373       6,691         fresh, 0 faults
2     -0.008, -0.062 ns      87        4,641         fresh, 0 faults
3     -0.105, +0.017 ns      58        3,869         fresh, 0 faults
4     -0.055, +0.105 ns      43        215           in place, 0 faults
5     -0.051, +0.078 ns      45        97            in place, 0 faults
6     -0.036, +0.078 ns      48        104           in place, 52 faults, then fresh
===== ====================== ========= ============= ============================

The reserve's sizing pass then touched 4,345 nets, so it routed afresh too,
and the ECO ended at setup -0.136 ns, hold -0.011 ns and 34 slew and load
violations, without a router fault. Run r74 ran the same ECO a second time on
r73's finished database and was stopped in its third round at -0.141 ns,
after rounds that again swung by about 0.1 ns.

Run r75 tried a closing stage: the ECO script again on r73's finished
database, with up to ten rounds and the reserve's sizing inside each round.
Its rounds started at +0.190, +0.162 and +0.065 ns, and the in-place route
of round 4 (175 nets, no fault) took setup to -0.125 ns, so it was stopped.
The ECO's own setup counts 0.17 ns more on the outputs than sign-off, which
is why r73 passes sign-off's setup at the ECO's -0.136 ns.

Sign-off on run r73
-------------------

Sign-off ran its layout groups on r73 in two runs beside each other, without
the bench, coverage and mutants, which the CI rehearsal ran on the same RTL.

::

    FAIL  electrical   19 of 28 items passed, 1047 s
            fail slew/func/slow_1p08V_125C: 34 pins over; worst u_xbar.g_bank[2].u_bank.u_sram.u_gate.u_cell/CLK 0.9581 ns (at most 0.6), load_slew57144/A 0.7695 ns (at most 0.6)
    FAIL  slack        57 of 60 items passed, 1050 s
            fail hold/func/fast_1p32V_m40C: -0.011853 ns (at least 0), u_control.u_bist.bist_addr[2]$_DFFE_PP0P_/Q to u_col_fetch.u_l1.u_macro/A_BIST_ADDR[2]; 2 of 28271 endpoints miss, by 0.01959 ns in all
    FAIL  routing      6 of 7 items passed, 1450 s
            fail pending/*: nothing fails under the pending row mvm:routing: remove the row
    FAIL  lvs          11 of 12 items passed, 1598 s
            fail pending/*: nothing fails under the pending row mvm:lvs: remove the row

Routing and LVS failed only on the pending rows of r69's faults, which are
now removed. The second run had passed design, size, structure, placement,
grid, antenna, crossings, the equivalence of the final netlist, parasitics,
corners, power (4 of 4 items) and macros when this record was written. Its
DRC, drop, clocks, gate-level simulation and the other groups had not
finished, and their results are not recorded here.

The own clock check on r73 found all 915 trunk nets ruled (133 carry a
clock gate, 659 lie below one) and 5.18% of cell area in hold cells, but
the core clock's latest register at 3.341 ns at the slow corner, over the
3.0 ns limit, and one clock net over its slew limit, the macro clock's side
leaf that drives the gates of bank 2 and both collocated macros across a
bank strip. The density check found Metal3 at 34.21% and Metal4 at 33.38%
over the block, under the kit's 35% minimum, where r69 had 36.54% and
40.22%, and the fill rules check passed on six layers. The fill-aware
timing read slow-corner setup +0.0555 ns and hold -0.0300 ns at the fast
corner, at the same two BIST address pins. The other own checks and the
view checks did not run on r73.

Last passes
-----------

Run r76 tried a last pass on r73's finished database that leaves setup
alone: the clock nets over the limit get a buffer halfway to their far
loads, and hold is repaired at a 0.02 ns margin. With the slew repair of
the rounds, one round routed 379 nets in place without a fault, took the
macro gate's clock pin off the list and ended at hold +0.088 ns, but with 27
pins over the slew limit, the new buffers' inputs among them; a second pass
ended its first round at 35. With the drivers of the nets over the limit
taking the next stronger cell instead, 1,028 nets were routed in place
without a fault, and the next round started at setup -0.390 ns with 69
pins over. Neither is in the flow.

What is open
------------

r73 is the layout of commit 767bfc8. Its misses stand in the pending list:
hold at the fast corner, the slew items of the electrical group, the
insertion delay and the macro gate's clock net. The ECO needs rounds whose
routes keep the repaired nets' detours, for example fresh routes that hold
the critical nets' guides, before release 2.2 can be signed off.
