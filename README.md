# Sinter-MVM

`mvm` is the motion vector line manager of a four-stream 1080p30 H.265
encoder. It keeps the motion of the block row above the current 16x16 block
in eight SRAM banks, builds the merge and AMVP candidate lists that coarse
search, fine search and mode decision ask for, fetches the collocated motion
of the reference frame over AXI4 and writes the compressed motion of the
current frame back. It is one flat hard block in IHP SG13G2, timed at
133 MHz (7.518 ns) at the slow corner, with 12 SRAM macros.

![layout](runs/layout.png)

**Status: not signed off.** The last whole sign-off run is open on the items
in `signoff/pending`; see the table below and `runs/`.

## Targets and results

Figures are from the second whole sign-off, run r05 (RTL of commit 0919a28,
layout from the committed flow), unless a row names another run. The
project's own checks ran on the same layout. `runs/runs.rst` has every run.

| Target (requirements) | Limit | Measured | Run | Met |
|---|---|---|---|---|
| Sustained four-stream B-frame run, cycles per block | at most 128 | 122 | bench `+test=workload` | yes |
| Request to first response beat, no contention | at most 5 edges | 5 | bench `+test=latency` | yes |
| Setup, slow corner (1.08 V, 125 C), func and mbist, 5% OCV | 0 ns | -0.047 ns on 2 endpoints | r05 | no |
| Setup, fast and typical corners, shift mode | 0 ns | +0.525 ns worst | r05 | yes |
| Hold, every mode and corner | 0 ns | +0.068 ns | r05 | yes |
| Static IR drop per rail at 1.25 times peak power | 21.6 mV | VSS 7.53 mV, VDD 7.21 mV | r05, own supply check | yes |
| Supply current density at 1.25 times peak power | 50% of the LEF's DC limits | 73% of that half limit (VSS, Via1) | r05, own supply check | yes |
| Clock trunks at double width and spacing | every trunk level | 228 trunk nets | r05, own clock check | yes |
| Clock insertion delay, slow corner | at most 3.0 ns | 2.88 ns | r05, own clock check | yes |
| Hold buffers | under 8% of cell area | 3.14% | r05, own clock check | yes |
| Clock-pin slew at the typical corner | 150 ps | 152.3 ps on 3 of 13,850 pins | r05 | no |
| Slew and capacitance limits | Liberty and SDC | 1 pin over by 15 ps at the slow corner | r05 | no |
| A buffer at each switching port | every port | 150 ports without one | r05 | no |
| DRC (kit deck, with the extra rules) and LVS | no marker | clean | r05 | yes |
| Memory BIST on all 12 macros, final netlist | pass | pass | r05, own BIST simulation | yes |
| Scan shift through every chain, final netlist | 8 chains at most | 8 chains, 13,850 flops | r05, own scan simulation | yes |
| Coverage of lines and branches | 90% | 99.6% and 99.5% | coverage build of commit 9aef754 | yes |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | mutant run of the frozen RTL with the final testbench | yes |
| Cells | about 32,000 | 69,446 synthesized, 93,681 placed | r05 | no |

The misses stand in `signoff/pending` with their figures and causes. The
block is larger than planned because of registers the specification asks
for (three response ports with five 257-bit stages, the list buffer, four
streams' configuration banks); `runs/r01_first_synthesis.rst` has the
breakdown and the lane choice (`LANES` = 2).

The outline is 2280 x 1520 um (3.47 mm2), a 1.5:1 rectangle at 52.8%
starting utilization with the macros, sized from the 69,458-cell synthesis.
The RTL was frozen at commit 9aef754, and the outline is fixed in
`flow/settings.tcl`. Later RTL changes need a reason from a report, a review
or a failing test. The routed layout of r05 predates the last freeze commit,
which only rewrites the collocated write of the builder so that every
simulator reads it the same way. Sign-off's rtl and equiv checks, run again
on the r05 layout against the frozen RTL, passed, with 134 of 45,455 compare
points resting on 20,000 random cycles rather than a proof. The layout is
still to be rebuilt from the frozen RTL.

A weakness found in the last freeze commit: the builder's two collocated
halves are written under separate conditions into one register, which the
mutation reader folds back into a single variable-offset write. That flow
now simulates correctly, but a plain read of the builder alone, simulated
the same way, disagreed with the RTL in 7,591 of 200,000 random cycles.
Keeping the halves as two registers gave no mismatch. The change waits for
the layout rebuild. What the testbench leaves unchecked is listed in
`tb/README.rst`, and the six mutant survivors there have no check that the
specification supports.

Supply maps of r05 at 1.25 times the sustained power:
`runs/r05_VDD_drop.png`, `runs/r05_VSS_drop.png`,
`runs/r05_VDD_current.png`, `runs/r05_VSS_current.png`.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | the specification: block loop, sizes and margins, clocks, resets, modes, memories, floorplan, power grid, DFT |
| `doc/interface.rst` | every port and register, request kinds, list derivation, order of meeting requests |
| `doc/units.rst` | the RTL's units and their boundaries |
| `doc/integration.rst` | what the chip must provide, pin sides, hand-off views |
| `doc/design_review.rst` | review findings, fixes and the runs that cover them |
| `runs/runs.rst` | the run table and a record of each run that decided something |
| `tools/README.rst` | the team tools, their versions and which step each runs |

## Building

The tools are those named in `tools/README.rst` plus the sign-off command
`signoff`, which is required: only its verdict `SIGNOFF PASS` signs the block
off. The PDK is IHP SG13G2 in `$PDK_ROOT`. `build/` is scratch space and may be
a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the landing check (run by `.ci/run`): sign-off's lock, design and bench groups, the flow through global placement with the floorplan and scan target check, equivalence of the placed netlist with the RTL, and the early sign-off on the placed layout |
| `make grt` | synthesis, floorplan, placement and global route |
| `make handoff` | clock tree, routing, finishing, the ECO round and the hand-off views under `build/backend/handoff` |
| `make signoff` | everything above from a clean checkout, then the whole sign-off and the project's own checks |

The test command is `make ci`.
