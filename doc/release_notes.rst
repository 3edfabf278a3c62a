Release notes
=============

Release 1.0
-----------

Release 1.0 of ``mvm`` is the block as it is handed to the chip: the RTL
frozen at commit 9aef754 and the layout that the committed flow builds from
it. The release commit is 1083227, whose whole sign-off (run r18, from a
clean checkout) and release run (r19) both gave ``SIGNOFF PASS``, with the
project's own checks passing on the same layout.

It contains the following.

* The RTL of every unit (``rtl/``) with its reference model and testbench
  (``model/``, ``tb/``), at ``LANES`` = 2.
* Constraints for the functional, memory BIST and scan shift modes
  (``constraints/``).
* The synthesis, floorplan, scan, power grid, placement, clock tree,
  routing, finishing and ECO scripts (``tools/``, ``flow/``), which rebuild
  the layout from a clean checkout with ``make``.
* The hand-off views that ``make handoff`` writes into ``build/handoff``:
  the merged GDS, the abstract, a timing model and the parasitics of each
  of the slow, typical and fast corners, the final netlist with scan, a
  stand-alone SDC of each mode and the pin order. The integration notes
  list them with their contents.
* The project's own checks of what sign-off does not measure (scan shift,
  memory BIST and four-state simulation of the final netlist, supply drop
  and current density, clock trunks, insertion and hold cells, TopMetal2
  spacing, the read-back of the views).

Known limits
------------

* The block holds about 69,500 cells against the 32,000 that the
  requirements estimated. The registers that the specification asks for
  make up the difference, and the plan gives the breakdown.
* Six mutants survive the testbench, and the specification gives no check
  that would catch them (``tb/README.rst``).
* The timing models are read with propagated clocks. With ideal clocks a
  chip timer subtracts the model's earliest or latest clock-tree path, which
  hides up to 1.4 ns of the block's tree, and the model's insertion delay
  sits 0.15 to 0.2 ns after the mean arrival at the port registers from
  which the budgets are counted (the read-back record in ``runs/``).
* The models carry no arcs for the constant AXI fields, the unread
  ``md_req_motion[63:54]`` and the mode pins ``test_mode`` and ``scan_en``.
  The shift mode's SDC is read but its arcs are the functional ones.
* The layout flow times the routed block about 0.04 to 0.08 ns better than
  sign-off on the port paths, so its repairs keep a margin of 0.15 ns.
* The parasitics of each corner scale the capacitance only; resistance is
  nominal at every corner, as in sign-off.

Open items
----------

None. ``signoff/pending`` is empty.
