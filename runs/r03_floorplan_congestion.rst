r03: floorplan and placement from the congestion map
=====================================================

The outline was sized from the r02 synthesis as a 1.5:1 rectangle at 53%
starting utilization with the macros, which gave a die of 2280 x 1520 um.

In the first placement the SRAM capture registers were pulled into the
middle band, and the macro-to-capture paths missed by 0.85 ns. The flow now
finds every register within five cells of a macro output and holds it to a
strip along that macro's pin edge (641 registers, ``flow/capture.tcl``).
The worst path after that, from the mode-decision request queue count to
``list_motion``, was -0.41 ns after ``repair_design``. A setup repair pass
at placement took it to 0.00 ns in func and mbist (shift +0.94 ns).

The first global route had about 6,250 tracks over the derated capacity,
mostly at the channel mouths between the bank strips. From the congestion
map the north band was thinned to 80 um, the bank channels and side margins
widened to 120 um, the client pins kept to the middle band, the Metal5
straps over rows and macros spread out (38 um pitch over macros) and the
placement density lowered to 0.58. The excess fell to 270 tracks on 253
edges, with no edge short of real tracks. Metal3 carries 52% of the wire,
Metal5 52%, Metal4 42%.

About 430 nets pass beside the lower row of the upper bank group, and about
320 beside the upper row of the lower group, against the plan's estimate of
550 for each central gap (design review R9).

Placement figures (commit 787af59): 82,988 instances, 2,077,497 um2 and 61%
of the core. The placed netlist was proven equivalent to the RTL, and the
early sign-off on the placed DEF passed lock, sdc, constrained and
exceptions.
