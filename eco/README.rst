Release 1.2: metal-only ECO
===========================

Release 1.2 changes the ring side of the memory BIST so that done shows only
together with the run's final fail bits, as the Memory BIST section of the
interface specification now states. Release 1.1 (commit a94c05c) is taped
out as data, so the change is made in metal on its finished database, through
spare cells that 1.1 placed for such fixes.

The frozen design stays as it is. ``rtl/``, ``tb/``, ``constraints/`` and
every flow script that builds 1.1's database are those of a94c05c, and
``make`` rebuilds exactly 1.1's database from them. This folder holds what
1.2 changes:

================================== ===============================================================
File                               Contents
================================== ===============================================================
``rtl_bist_status.patch``          the RTL change in ``mvm_bist_ring.sv``
``tb_bist_status_runs.patch``      the capture and reset runs of the bench (``tests.rst``)
``tb_bist_enable_rule.patch``      the access rule at ``A_BIST_EN`` in the stuck-bit binding
``eco.mk``                         patched sources, synthesis, the ECO stage, views, checks
``bench.mk``, ``checks.mk``        the stuck-bit benches and the netlist capture check
``frozen_differences.txt``         the registers at which the ECO must differ from 1.1
================================== ===============================================================

``make eco-src`` applies the patches in name order to a copy of ``rtl/``,
``tb/``, ``model/`` and ``design.json`` under ``build/eco/src``, whose design
file the sign-off configuration ``signoff/mvm_eco1.toml`` reads.

The RTL change
--------------

Done used to be the synchronized core done, while BIST_FAIL is loaded one
ring edge later, on the edge at which that done is first seen. Done is now
taken from ``done_seen``, which that same edge sets::

    busy = starting | busy_ring | (done_ring & ~done_seen)
    done = done_seen & ~starting

The new busy term keeps busy at 1 in the edge between, where the core's
busy has already fallen. Without it every run would show ``000`` for one
ring cycle before done, which a tester that polls busy would take for an
aborted run.

The ECO on the layout
---------------------

``flow/eco_metal.tcl`` finds the gates by their connections on 1.1's
finished database:

- the NAND that forms done from the synchronized done and the NOR of the
  start request and acknowledge moves its done input to ``done_seen``;
- the inverter of the nearest spare cluster turns the existing NOR's not busy
  into busy, and the cluster's AOI gate (``sg13g2_a21oi_1``) forms the new not
  busy from it, the synchronized done and the existing inverse of
  ``done_seen``;
- the buffer that the NOR drove takes the new not busy.

The spare pins are cut from the cluster's tie net. Only the nets whose pins
changed lose their wires, and the incremental router wires them again on
Metal2 and Metal3 alone, so only those two metal masks and the Via1 and Via2
masks change. The finish of 1.1 then runs on the result: no antenna
violation is found, no filler is missing, and it writes the DEF, netlist and
GDS. Views, hand-off and own checks are those of 1.1, run on the ECO's
folders. The ECO writes a record (``build/eco/backend/eco_metal.txt``) of the
cluster, the spare cells and every pin that moved.

The nearest cluster to the ring-side gates is ``spare_08``, 350 um away in
the south band. The placer put the test access port and the ring side of the
BIST beside the BIST controller, in the strip between the collocated macros
and bank 4, where 1.1's spare placement put no cluster. The long wires cost nothing that matters on the 50 ns ring
clock (the run record of release 1.2 gives the slacks).
