# Sinter-MVM

`mvm` is the motion vector line manager of a four-stream 1080p30 H.265
encoder. It keeps the motion of the block row above the current 16x16 block
in eight SRAM banks, builds the merge and AMVP candidate lists that coarse
search, fine search and mode decision ask for, fetches the collocated motion
of the reference frame over AXI4 and writes the compressed motion of the
current frame back. It is one flat hard block in IHP SG13G2, timed at
133 MHz (7.518 ns) at the slow corner, with 12 SRAM macros.

![layout](runs/layout_small.png)

The picture shows the final layout of run r18: the eight line store banks
in four strips, the collocated and compressor macros along the south edge,
the Metal5 and TopMetal1 straps and the supply taps. `runs/` also keeps it
at full size and with its routing (`r18_layout_grid.png`,
`r18_layout_routed.png`).

**Status: signed off.** Run r18, `make signoff` from a clean checkout of
commit eedde0d, gave `SIGNOFF PASS` for `mvm` and every one of the
project's own checks passed (`runs/r18_signoff.rst`). `signoff/pending` is
empty.

**Release 1.0 is commit 1083227.** `signoff run signoff/mvm.toml --release`
passed on its build (run r19, `runs/release_1_0.rst`), and
`doc/release_notes.rst` says what it contains and its known limits.

## Targets and results

Figures are from run r18, `make signoff SIGNOFF_FLAGS=--record` from a
clean checkout of commit eedde0d (the RTL frozen at 9aef754, the layout
rebuilt by the committed flow), and from the project's own checks on the
same layout. `runs/runs.rst` has every run.

| Target (requirements) | Limit | Measured | Source | Met |
|---|---|---|---|---|
| Sustained four-stream B-frame run, cycles per block | at most 128 | 122 | sign-off bench, `+test=workload` | yes |
| Request to first response beat, no contention | at most 5 edges | 5 | sign-off bench, `+test=latency` | yes |
| Setup, slow corner (1.08 V, 125 C), every mode, 5% OCV | 0 ns | +0.038 ns in func and mbist, +0.240 ns in shift | sign-off slack | yes |
| Setup, typical and fast corners | 0 ns | +0.880 ns typical, +1.361 ns fast | sign-off slack | yes |
| Hold, every mode and corner | 0 ns | +0.082 ns (fast corner) | sign-off slack | yes |
| Static IR drop per rail at 1.25 times peak power | 21.6 mV | VDD 8.05 mV, VSS 7.62 mV | own supply check | yes |
| Supply current density at 1.25 times peak power | 50% of the LEF's DC limits | 84% of that half limit (VSS, one Via1 cut) | own supply check | yes |
| Clock trunks at double width and spacing | every trunk level | 259 trunk nets ruled | own clock check | yes |
| Clock insertion delay, slow corner | at most 3.0 ns | 2.77 ns (registers from 1.92 ns) | own clock check | yes |
| Hold buffers | under 8% of cell area | 2.17% | own clock check | yes |
| Clock-pin slew at the typical corner | 150 ps | 90.2 ps worst | sign-off clocks | yes |
| Slew, capacitance and fanout limits | Liberty and SDC | none over | sign-off electrical | yes |
| A buffer at each switching port | every port | every port | sign-off electrical | yes |
| DRC (kit deck, with the extra rules) and LVS | no marker | clean, 0 markers | sign-off drc, lvs | yes |
| Memory BIST on all 12 macros, final netlist | pass | pass, March C-, no fail bit | own BIST simulation | yes |
| Scan shift through every chain, final netlist | 8 chains at most | 8 chains, 13,850 flops | own scan simulation | yes |
| Coverage of lines and branches | 90% | 99.6% and 99.5% | sign-off coverage | yes |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 in control | sign-off mutants | yes |
| Cells | about 32,000 | 69,477 synthesized, 92,626 placed | synthesis, sign-off placement | no |

The cells row is the one target not met. The requirements estimated about
32,000 cells. At `LANES` = 2, the smallest lane count that the block loop
allows (design review R2), the block synthesizes to 69,477 cells, because
of registers that the specification asks for: three response ports with
five 257-bit stages, the list buffer and four streams' configuration banks.
The design is neither padded nor cut to meet the estimate. Sign-off's size
check, which holds the synthesized logic (65,059 cells without buffers and
ties in r18) to 1.5 times the locked count of 64,000, passes. `runs/r01_first_synthesis.rst` and the plan give the breakdown.

The outline is 2280 x 1520 um (3.47 mm2), a 1.5:1 rectangle at 53%
starting utilization with the macros, fixed at RTL freeze in
`flow/settings.tcl` and held by the locked goal `die_area_um2`.

The RTL is frozen at commit 9aef754. The first pass suspected its
collocated write in the builder of simulating wrongly when read for
mutation. The reader check (`make reader-check`) now runs the builder as
the mutant check reads it beside its RTL for 200,000 random cycles. It
passes on the frozen builder and fails on that of commit 0919a28, where the
fault really was, so the RTL was not changed again (`runs/r06_r14_closure.rst`).

Supply maps of r18 at 1.25 times the sustained power, with their scales:
`runs/r18_VDD_drop.png`, `runs/r18_VSS_drop.png`,
`runs/r18_VDD_current.png`, `runs/r18_VSS_current.png`.

## Weaknesses

- Six mutant survivors have no check that the specification supports
  (`tb/README.rst`, which also lists what the testbench leaves unchecked).
- The rtl check proves all but 132 of 45,455 compare points, and those
  rest on 20,000 random cycles.
- The layout flow reads routed timing about 0.04 to 0.08 ns better than
  sign-off on the port paths, and the last setup margin is small
  (+0.038 ns at the slow corner), so a change in the flow should be
  judged with sign-off's slack group before it lands.
- The hand-off timing models must be read with propagated clocks, and their
  insertion delay sits after the mean arrival at the port registers from
  which the budgets count (`runs/readback.rst`).

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | the specification: block loop, sizes and margins, clocks, resets, modes, memories, floorplan, power grid, DFT |
| `doc/interface.rst` | every port and register, request kinds, list derivation, order of meeting requests |
| `doc/units.rst` | the RTL's units and their boundaries |
| `doc/integration.rst` | what the chip must provide, pin sides, hand-off views |
| `doc/design_review.rst` | review findings, fixes and the runs that cover them |
| `doc/release_notes.rst` | what release 1.0 contains and its known limits |
| `runs/runs.rst` | the run table and a record of each run that decided something |
| `tools/README.rst` | the team tools, their versions and which step each runs |

## Building

The tools are those named in `tools/README.rst` plus the sign-off command
`signoff`, which is required: only its verdict `SIGNOFF PASS` signs the block
off. The PDK is IHP SG13G2 in `$PDK_ROOT`. `build/` is scratch space and may be
a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the landing check (run by `.ci/run`): sign-off's lock, design, bench, coverage and mutants groups, the flow through global placement with the floorplan and scan target check, equivalence of the placed netlist with the RTL, and the early sign-off on the placed layout |
| `make grt` | synthesis, floorplan, placement and global route |
| `make handoff` | clock tree, routing, finishing, the ECO round and the hand-off views under `build/handoff` |
| `make readback` | reads the hand-off views back as the chip would, one corner and mode a session |
| `make reader-check` | the builder RTL against its netlist as the mutant check reads it |
| `make layout-pictures` | the routed picture and the macro and grid pictures of the final layout |
| `make signoff` | everything above from a clean checkout, then the whole sign-off and the project's own checks (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |

The test command is `make ci`.
