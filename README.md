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

RESULTS_TABLE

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
