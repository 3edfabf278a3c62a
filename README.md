# Sinter-MVM

`mvm` is the motion vector line manager of a four-stream 1080p30 H.265
encoder. It keeps the motion of the block row above the current 16x16 block
in eight SRAM banks, builds the merge and AMVP candidate lists that coarse
search, fine search and mode decision ask for, fetches the collocated motion
of the reference frame over AXI4 and writes the compressed motion of the
current frame back. It is one flat hard block in IHP SG13G2, timed at
133 MHz (7.518 ns) at the slow corner, with 12 SRAM macros.

![layout](runs/layout_small.png)

The picture shows the final layout of run r28: the eight line store banks
in four strips, the collocated and compressor macros along the south edge,
the Metal5 and TopMetal1 straps, the supply taps and the 80 spare cell
clusters. `runs/r28_layout_grid.png` has it at full size.

**Status: signed off, release 1.1.** Run r28, `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout of commit 0087a20, gave
`SIGNOFF PASS` for `mvm`, and every one of the project's own checks passed
(`runs/r28_signoff.rst`). **Release 1.1 is commit a94c05c**, on whose
build `signoff run signoff/mvm.toml --release` passed (run r31,
`runs/release_1_1.rst`). `signoff/pending` is empty.
`doc/release_notes.rst` says what 1.1 adds and its known limits.

Release 1.0 is commit 1083227 and stays buildable from it: check it out in
a folder of its own (`git worktree add ../mvm-1.0 1083227`) and run
`make signoff` there.

## Targets and results

Figures are from run r28 (the RTL frozen at 9aef754, the layout rebuilt by
the committed flow) and the project's own checks on the same layout. The
testbench, power and supply figures are from the release runs on the same
build (r29 and r31), whose commit adds tests: its write-back agent raised
the workload's power from 61.3 to 63.8 mW.
`runs/runs.rst` has every run.

| Target (requirements) | Limit | Measured | Source | Met |
|---|---|---|---|---|
| Sustained four-stream B-frame run, cycles per block | at most 128 | 122 | sign-off bench, `+test=workload` | yes |
| Request to first response beat, no contention | at most 5 edges | 5 | sign-off bench, `+test=latency` | yes |
| Setup, slow corner (1.08 V, 125 C), every mode, 5% OCV | 0 ns | +0.052 ns in func and mbist, +1.250 ns in shift | sign-off slack | yes |
| Setup, typical and fast corners | 0 ns | +0.933 ns typical, +1.404 ns fast | sign-off slack | yes |
| Hold, every mode and corner | 0 ns | +0.118 ns (fast corner) | sign-off slack | yes |
| Static IR drop per rail at 1.25 times peak power | 21.6 mV | VDD 7.28 mV, VSS 8.35 mV | own supply check on r29's drop analysis | yes |
| Supply current density at 1.25 times peak power | 50% of the LEF's DC limits | 91% of that half limit (VSS, one Via1 cut) | own supply check on r29's drop analysis | yes |
| Clock trunks at double width and spacing | every trunk level | 278 trunk nets ruled | own clock check | yes |
| Clock insertion delay, slow corner | at most 3.0 ns | 2.91 ns (registers from 2.07 ns) | own clock check | yes |
| Hold buffers | under 8% of cell area | 1.70% | own clock check | yes |
| Clock-pin slew at the typical corner | 150 ps | 99.8 ps worst | sign-off clocks | yes |
| Slew, capacitance and fanout limits | Liberty and SDC | none over | sign-off electrical | yes |
| A buffer at each switching port | every port | every port | sign-off electrical | yes |
| DRC (kit deck, with the extra rules) and LVS | no marker | clean, 0 markers | sign-off drc, lvs | yes |
| Memory BIST on all 12 macros, final netlist | pass | pass, March C-, no fail bit | own BIST simulation | yes |
| Scan shift through every chain, final netlist | 8 chains at most | 8 chains, 14,010 flops | own scan simulation | yes |
| Coverage of lines and branches | 90% | 99.6% and 99.5% | sign-off coverage (r31) | yes |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 in control (29 of 30 with the stuck-bit bench) | sign-off mutants (r31) | yes |
| Cells | about 32,000 | 69,477 synthesized, 93,028 placed | synthesis, sign-off placement | no |

Release 1.1 adds these, from its own description (release notes):

| Target (release 1.1) | Limit | Measured | Source | Met |
|---|---|---|---|---|
| Spare cells for metal-only changes | 1 to 2% of cell area, every band | 1,280 cells in 80 clusters, 23,224 um2, 1.4% of 1,616,554 um2; in all five bands | `flow/spares.tcl`, `runs/r28_spare_cells.txt` | yes |
| Slow-corner setup margin | at least release 1.0's +0.038 ns | +0.052 ns | sign-off slack | yes |
| Flow against sign-off, 20 worst port and 20 worst internal paths | within 10 ps | within 3.1 ps (setup slow, hold fast) | `make timing-compare` on r28 | yes |
| Memory BIST with a stuck bit in each macro | every macro flagged alone | 12 of 12, both polarities | `make bench-faults` | yes |
| Outline | the locked `die_area_um2` goal | 2280 x 1520 um, unchanged | sign-off goals | yes |

The cells row is the one target not met. The requirements estimated about
32,000 cells. At `LANES` = 2, the smallest lane count that the block loop
allows (design review R2), the block synthesizes to 69,477 cells, because
of registers that the specification asks for: three response ports with
five 257-bit stages, the list buffer and four streams' configuration banks.
The design is neither padded nor cut to meet the estimate. Sign-off's size
check, which holds the synthesized logic (65,059 cells without buffers and
ties) to 1.5 times the locked count of 64,000, passes.
`runs/r01_first_synthesis.rst` and the plan give the breakdown.

The outline is 2280 x 1520 um (3.47 mm2), a 1.5:1 rectangle at 53%
starting utilization with the macros, fixed at RTL freeze in
`flow/settings.tcl` and held by the locked goal `die_area_um2`.

The RTL is frozen at commit 9aef754. The reader check (`make
reader-check`) runs the builder as the mutant check reads it beside its RTL
for 200,000 random cycles. It passes on the frozen builder and fails on that
of commit 0919a28 (`runs/r06_r14_closure.rst`).

Supply maps at 1.25 times the sustained power of the release run r29
(63.8 mW), with their scales: `runs/r29_VDD_drop.png`,
`runs/r29_VSS_drop.png`, `runs/r29_VDD_current.png`,
`runs/r29_VSS_current.png`.

## Closed in release 1.1

- Spare cells: placed by a flow stage, tied for short metal changes, on the
  clock tree and the scan chains, listed in the hand-off views
  (`mvm_spares.txt`) and drawn in the layout picture.
- The memory BIST's fail path: a stuck bit in each macro in turn is flagged
  in BIST_FAIL and the TAP's capture (`make bench-faults`, also in CI and as
  an extra sign-off bench and fault entry). The netlist's own BIST check was
  seen failing on a faulted macro (`runs/r20_bist_fail_path.rst`).
- Flow timing that agrees with sign-off: the extraction and the port
  budgets were the causes (`runs/r20_timing_agreement.rst`), and the ECO
  target is now 0.05 ns.
- The clock spread is accounted for in the plan, and the tree stage takes
  out the imbalance that it can see.
- The integration notes say what the GDS holds of fill and what the chip's
  fill must add.

## Weaknesses and open items

- Mutants 7, 98 and 99 survive the sign-off benches (`tb/README.rst`, which
  also lists what the testbench leaves unchecked). Mutant 22 is caught only
  by the stuck-bit bench, which sign-off does not count at a release.
- The first TAP capture that shows BIST done can read fail any 0 on a
  failing macro for one ring clock cycle, so a tester must take one more
  capture (`tb/README.rst`). The RTL is frozen and keeps this.
- The rtl check proves all but 132 of 45,449 compare points (r28), and
  those rest on 20,000 random cycles.
- Sign-off's DRC did not check density, and the GDS holds no metal or
  active fill: Metal1 to Metal5 and TopMetal2 are under the kit's minimum
  density over the block (`doc/integration.rst`).
- The flow reads output ports easier than sign-off for setup at the fast
  corner and hold at the slow corner, which its comparison does not cover
  and where sign-off has over 0.3 ns to spare.
- The hand-off timing models must be read with propagated clocks, and their
  latest clock path sits 0.14 ns (slow) and 0.12 ns (fast) after the mean
  arrival at the port registers from which the budgets count. A chip that
  balances the block to that path sees `md_resp_ready` 33 ps short of its
  budget and two outputs 13 and 17 ps short of hold (`runs/readback.rst`);
  balanced to the mean, as the integration notes ask, every port meets its
  budget in sign-off.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | the specification: block loop, sizes and margins, clocks, resets, modes, memories, floorplan, power grid, DFT |
| `doc/interface.rst` | every port and register, request kinds, list derivation, order of meeting requests |
| `doc/units.rst` | the RTL's units and their boundaries |
| `doc/integration.rst` | what the chip must provide, pin sides, hand-off views |
| `doc/design_review.rst` | review findings, fixes and the runs that cover them |
| `doc/release_notes.rst` | what releases 1.0 and 1.1 contain and their known limits |
| `runs/runs.rst` | the run table and a record of each run that decided something |
| `tools/README.rst` | the team tools, their versions and which step each runs |

## Building

The tools are those named in `tools/README.rst` plus the sign-off command
`signoff`, which is required: only its verdict `SIGNOFF PASS` signs the block
off. The PDK is IHP SG13G2 in `$PDK_ROOT`. `build/` is scratch space and may be
a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the landing check (run by `.ci/run`): sign-off's lock, design, bench, coverage and mutants groups, the flow through global placement with the floorplan and scan target check, equivalence of the placed netlist with the RTL, the early sign-off on the placed layout, and the stuck-bit BIST bench |
| `make grt` | synthesis, floorplan, placement and global route |
| `make handoff` | clock tree, routing, finishing, the ECO round and the hand-off views under `build/handoff` |
| `make readback` | reads the hand-off views back as the chip would, one corner and mode a session |
| `make reader-check` | the builder RTL against its netlist as the mutant check reads it |
| `make bench-faults` | the testbench with a stuck bit in each macro in turn, for the memory BIST's fail path |
| `make timing-compare` | the flow's routed timing beside sign-off's on the worst paths (after a sign-off run) |
| `make clock-spread`, `make layer-density` | clock arrivals by branch of the tree, and the layer densities of the GDS |
| `make layout-pictures` | the routed picture and the macro and grid pictures of the final layout |
| `make signoff` | everything above from a clean checkout, then the whole sign-off and the project's own checks (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |

The test command is `make ci`.
