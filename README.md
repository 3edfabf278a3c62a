# Sinter-MVM

`mvm` is the motion vector line manager of a four-stream 1080p30 H.265
encoder. It keeps the motion of the block row above the current 16x16 block
in eight SRAM banks, builds the merge and AMVP candidate lists that coarse
search, fine search and mode decision ask for, fetches the collocated motion
of the reference frame over AXI4 and writes the compressed motion of the
current frame back. It is one flat hard block in IHP SG13G2, timed at
133 MHz (7.518 ns) at the slow corner, with 12 SRAM macros.

![layout](runs/layout_small.png)

The picture shows release 2.0's final layout from run r53: the eight line
store banks in four strips, the collocated and compressor macros along the
south edge, the Metal5 and TopMetal1 straps, the supply taps and the 83
spare cell clusters. `runs/r53_layout_grid.png` has it at full size.

**Status: release 2.0, signed off and released.** Release 2.0 is a new database built
from changed RTL on the kit's current cell library, revision 0.1.4, which
every stage now reads. It keeps release 1.3's outline, pins and pin order,
port budgets, macros, clocks and modes (`doc/release_notes.rst`). The RTL
was frozen at commit e319aa8, and changed once after, with a stated reason
(commit b192364). Run r53, `make signoff SIGNOFF_FLAGS=--record` from a
clean checkout of commit c6fcfef, finished by itself in 1 h 52 min with
`SIGNOFF PASS` (30 groups), and every own check and view check passed.
The release run on that build, `signoff run signoff/mvm.toml --release`
(run r54), gave `SIGNOFF PASS` with the release bars and an empty pending
list. What is closed and what is open is listed below. Releases
1.0 to 1.3 are rebuilt from their own commits (Earlier releases, below).

## Targets and results

Figures are run r53's unless the row says otherwise. `runs/runs.rst` has
every run.

| Target (requirements) | Limit | Measured | Source | Met |
|---|---|---|---|---|
| Sustained four-stream B-frame run, cycles per block | at most 128 | 122 | sign-off bench, `+test=workload` | yes |
| Request to first response beat, no contention | at most 5 edges | 5 | sign-off bench, `+test=latency` | yes |
| Setup, slow corner (1.08 V, 125 C), every mode, 5% OCV | 0 ns | +0.0590 ns in func and mbist, +1.267 ns in shift | sign-off slack | yes |
| Setup, typical and fast corners | 0 ns | +0.932 ns typical, +1.401 ns fast | sign-off slack | yes |
| Hold, every mode and corner | 0 ns | +0.125 ns (fast corner) | sign-off slack | yes |
| Static IR drop per rail at 1.25 times peak power | 21.6 mV | VDD 9.00 mV, VSS 8.98 mV | own supply check on r53's drop analysis (73.5 mW) | yes |
| Supply current density at 1.25 times peak power | 50% of the LEF's DC limits | 80% of that half limit (VSS, a TopVia1 cut) | own supply check on r53's drop analysis | yes |
| Clock trunks at double width and spacing | every trunk level | 245 trunk nets ruled | own clock check | yes |
| Clock insertion delay, slow corner | at most 3.0 ns | 2.910 ns (registers from 2.052 ns); 3.086 ns in r51 | own clock check | yes |
| Hold buffers | under 8% of cell area | 1.82% | own clock check | yes |
| Clock-pin slew, every corner | the SDC's limits | 55.3 ps worst | sign-off clocks | yes |
| Slew, capacitance and fanout limits, a buffer at each switching port | Liberty and SDC, every port | none over, every port buffered | sign-off electrical | yes |
| DRC (kit deck, with the extra rules) and LVS | no marker | clean, 0 markers | sign-off drc, lvs | yes |
| Memory BIST on all 12 macros, final netlist | pass | pass, March C-, no fail bit; with bank 3 stuck, done only with its result, 413 captures | own BIST and capture simulations | yes |
| Scan shift through every chain, final netlist | 8 chains at most | 8 chains, 14,188 flops | own scan simulation | yes |
| Coverage of lines and branches | 90% | 99.7% and 99.6%, by the design's own bench | sign-off coverage | yes |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30 (one by a hang), 20 of 20 in control (3 more equivalent), by the design's own bench | sign-off mutants | yes |
| Cells | about 32,000 | 69,757 synthesized, 94,623 placed | synthesis, sign-off placement | no |

Release 2.0's own targets, from its description (release notes):

| Target (release 2.0) | Limit | Measured | Source | Met |
|---|---|---|---|---|
| The kit's cell Liberty 0.1.4 at every stage and corner | every stage | every stage, slow, typical and fast | `make check-liberty` (fails on the platform's copy, `check-liberty-bad`) | yes, 19 stages |
| Slow-corner setup margin | at least +0.050 ns | +0.0590 ns (-0.0884 ns in r48, before the response ports' change) | sign-off slack | yes |
| BIST capture with a random extra cycle in each synchronizer | pass on 2.0, fail on 1.2 with `000` | passes on 2.0 at three seeds; fails 1.2's RTL with `000` at every seed | `make bench-capture`, `make bench-capture-1.2` | yes |
| A core reset in mid-run and before the ring's load | a run ended without done, then a new start | both read `000` and never a pass, and the new start completes | `make bench-capture`, sign-off bench `+test=mbist` | yes |
| BIST run time | done at ring edge 388 to 390 | 388 (389 to 390 with late synchronizers) | sign-off bench, `make bench-capture` | yes |
| Stuck-bit runs in the design's own bench | at a release | part of `+test=mbist`, on the testbench's SRAM models | sign-off bench, `make sram-model` | yes |
| Equivalence with release 1.2's RTL | only the intended registers differ | the listed 9,256 points of the BIST crossing, the fail bits and the port timing fix | `make equiv-1.2` (run r41) | yes |
| Ring-clock spares beside the TAP, the ring node and the ring side of the BIST | within 100 um, 1 to 2% of cell area in every band | three ring-clock clusters, 3.6, 80.4 and 13.6 um from the TAP, the ring node and the ring side of the BIST; every band 1.56 to 1.76% | `make check-spares`, `check-spare-clocks` | yes |
| `scan_en` at every scan enable pin, slow corner | at most 5 ns | 3.634 ns at the slow corner (2.482 typical, 1.801 fast) | views' scan-enable session, `make check-scan-enable` | yes |
| Shift paths at `scan_in[7]`, `scan_out[7]` and the TAP's falling-edge register | met | setup +18.334 ns at `scan_in[7]` (hold +0.885 ns), +16.470 ns at `scan_out[7]`, +17.779 ns into the TAP's falling-edge register, at the slow corner | sign-off shift slack | yes |
| Flat timing from the views against sign-off | within 5 ps or cause stated | within 0.1 ps at the slow corner and in shift setup; elsewhere up to 71.0 ps, inside the run's own half spread of the reference (stated cause) | `make flat-sta` | yes |
| Chip-level slack against the block's own, every pin | at most 5 ps better; more than 30 ps worse with a cause | no pin better than the block (the closest 0.3 ps worse); outputs 0.3 to 187.6 ps worse, cause listed; every port that meets its budget meets it at the chip | `make chip-check`, `chip-check-signoff` | yes |
| Read-back of the views in func, mbist and shift | every port timed | 1,632 ports timed and 54 listed in each of 9 sessions | `make readback` | yes |
| SPEF and GDS checks | every check | SPEF exact on 3,141,803 capacitances a corner; GDS names, kit cells, pins, obstructions and XOR pass | `make check-spef`, `check-gds`, `gds-xor` | yes |
| Outline | the locked `die_area_um2` goal | 2280 x 1520 um, unchanged | sign-off goals | yes |
| CI | near 20 minutes | 17 min 0 s for commit 08dd1dc, beside the release run r54 | `.ci/run` rehearsal | yes |

The cells row is the one requirements target not met by design. The
requirements estimated about 32,000 cells. At `LANES` = 2, the smallest lane
count that the block loop allows (design review R2), the block synthesizes
to 69,757 cells, because of registers that the specification asks for:
three response ports with five 257-bit stages, the list buffer and four
streams' configuration banks. The design is neither padded nor cut to meet
the estimate. `runs/r01_first_synthesis.rst` and the plan give the
breakdown, and the plan says where release 2.0's extra cells went in the
unchanged outline (2280 x 1520 um, the locked goal `die_area_um2`).

Supply maps at 1.25 times run r53's power, with their scales:
`runs/r53_VDD_drop.png`, `runs/r53_VSS_drop.png`, `runs/r53_VDD_current.png`,
`runs/r53_VSS_current.png`.

## Closed in release 2.0

- Every stage reads the kit's cell Liberty 0.1.4 at every corner, the tools
  notes list the file each stage reads, and `make check-liberty` fails on the
  platform's copy (`check-liberty-bad`).
- The BIST status crosses as one synchronized level a run, and busy, done
  and BIST_FAIL change on one ring edge. With a random extra cycle in every
  synchronizer the capture run passes on 2.0's RTL and fails release 1.2's on
  `000`. A core reset in mid-run or before the ring's load reads as a run
  ended without done, and a new start completes (design review R12).
- The stuck-bit runs are part of the design's own bench, on the testbench's
  SRAM models (`make sram-model` holds them to the kit's), and the bench
  checks that AW leads W. Release 1.3's mutants 22 (an inverted BIST write
  enable) and 98 (W before AW) are now caught at a release, and 7 went with
  the RTL it was drawn in. The macro models count BIST accesses in the cycle
  before or after `A_BIST_EN` changes, which the specification rules out, so
  run r48's mutant 99 (the BIST's wait before `A_BIST_EN` falls, cut short)
  is caught too (run r53), and a fault entry keeps that change failing.
- `md_resp_ready` and the other ready inputs reach no clock gate enable and
  no data select, and the bank address path works out its grants side by
  side (R14). Slow-corner setup is +0.0590 ns, `md_resp_ready` +0.080 ns.
- The ECO repairs outputs as the chip times them, from the reference's mean,
  so every output that meets its budget in sign-off meets it at the chip; and
  the macro lead ahead of the register tree overshoots its target by 0.05 ns
  at most, which brought the insertion delay from 3.086 ns (run r51) to
  2.910 ns (runs r52, r53).
- Every run of the design's bench passes with a random extra cycle in each
  synchronizer (`make bench-jitter`), and fails with two or three.
- Ring-clock spare clusters stand within 100 um of the TAP, the ring node and
  the ring side of the BIST, with their flops in the ring chain (R13).
- `scan_en` has a buffer tree of its own and reaches every scan enable pin
  within 3.634 ns at the slow corner.
- The specification review of release 2.0 and its findings R16 to R24, the
  crossing audit, and two bench cases for R17 and R22
  (`doc/design_review.rst`).
- 2.0's RTL differs from 1.2's at exactly the listed registers (`make
  equiv-1.2`, run r41).
- The pins keep release 1.3's positions and order, and the hand-off views
  and their checks carry over, with the read-back in all three modes.
- HEAD builds and signs off 2.0 only, and CI runs 2.0's groups
  (17 min 0 s for commit 08dd1dc, beside the release run r54).

## Weaknesses and open items

- The insertion delay has 90 ps of margin at the slow corner, and its latest
  leaves moved by about 0.1 ns from one ECO to the next in run r52 (3.025 ns
  with a smaller lead).
- Slow-corner setup has 9 ps over the releases' +0.050 ns margin, on paths
  between the request queues, and `md_resp_ready` has 80 ps.
- The macro clock lead at the fast corner is about 0.38 ns, under the plan's
  0.48 ns; hold into the macros is met by hold cells instead.
- The supply check judges a Via1 at one cut where the drop analysis puts the
  array's Metal1 end outside its pad, about a third of the Via1 segments, so
  it reads those vias pessimistically.
- The specification bounds the STATUS latency in ring edges, with one extra
  edge in every synchronizer, and the bench holds every run to those bounds
  with and without late synchronizers. The bounds assume that four core
  cycles fit in a ring period, and the R error event is still never timed
  against STATUS reads (`tb/README.rst`).
- CI builds no routed database. The layout, the whole sign-off and every
  own check and view check on it are left to `make signoff`.
- Sign-off's DRC did not check density, and the GDS holds no metal or
  active fill (`doc/integration.rst`).
- Sign-off counts an output's budget from its reference register's late
  arrival for setup and early arrival for hold, which reads outputs easier
  than a chip register at the reference; the models keep the chip's side,
  and the flat timing of the views differs from sign-off by that amount at
  every port (`scripts/flat_sta_causes.tsv`).
- The kit's two SRAM GDS files share 13 subcell names with other contents
  (the same shapes when flattened), so a chip that merges the 64x64 file
  itself meets the names twice.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | the specification: block loop, sizes and margins, clocks, resets, modes, memories, floorplan, power grid, DFT |
| `doc/interface.rst` | every port and register, request kinds, list derivation, order of meeting requests |
| `doc/units.rst` | the RTL's units and their boundaries |
| `doc/integration.rst` | what the chip must provide, pin sides, hand-off views |
| `doc/design_review.rst` | review findings, fixes and the runs that cover them |
| `doc/release_notes.rst` | what releases 1.0 to 2.0 contain and their known limits |
| `runs/runs.rst` | the run table and a record of each run that decided something |
| `tools/README.rst` | the team tools, their versions and which step each runs |

## Earlier releases

Each release is rebuilt from its own commit in a worktree of its own, where
`make signoff` builds and checks it from a clean checkout.

| Release | Commit | What `make signoff` builds and checks there |
|---|---|---|
| 1.0 | 1083227 | the layout of 1.0, its sign-off and own checks |
| 1.1 | a94c05c | the layout of 1.1, its sign-off and own checks |
| 1.2 | d7e6e5a | the layout of 1.1, then the metal-only ECO of 1.2 on it, and both sign-offs with their own checks |
| 1.3 | fd839a3 | as 1.2, with the hand-off views of 1.3 and their checks on the ECO's database |

For example, release 1.3 is rebuilt with

    git worktree add ../mvm-1.3 fd839a3
    cd ../mvm-1.3
    make signoff

Note that `make -n signoff` runs the sign-off at these commits, because the
sign-off command stands in a recipe line that calls make. Only one whole
sign-off should run on the machine at a time: in run r38 two side by side
needed more than its 48 GB.

## Building

The tools are those named in `tools/README.rst` plus the sign-off command
`signoff`, which is required: only its verdict `SIGNOFF PASS` signs the block
off. The PDK is IHP SG13G2 in `$PDK_ROOT`. `build/` is scratch space and may be
a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the landing check (run by `.ci/run`): sign-off's lock, design, bench, coverage and mutants groups, the flow through global placement with the floorplan, scan and Liberty checks, equivalence of the placed netlist with the RTL, the early sign-off on the placed layout, the register comparison with release 1.2, the testbench's SRAM models against the kit's, the BIST capture benches with late synchronizers on 2.0's RTL and on 1.2's, where it must fail, every run of the bench with late synchronizers, the STATUS latency bounds one edge short, where it must fail, and the bad cases of the own and view checks |
| `make grt` | synthesis, floorplan, placement and global route |
| `make handoff` | clock tree, routing, finishing, the ECO round and the hand-off views under `build/handoff` |
| `make readback` | reads the hand-off views back as the chip would, one corner and mode a session |
| `make reader-check` | the builder RTL against its netlist as the mutant check reads it |
| `make bench-capture`, `make bench-capture-1.2` | the BIST capture and reset runs with a random extra cycle in each synchronizer, on 2.0's RTL and on release 1.2's (which must fail with `000`) |
| `make bench-jitter` | every run of the design's bench once without and at three seeds with a random extra cycle in each synchronizer (`bench-jitter-bad` must see the config, resets and axi runs fail with two or three, and `bench-status-bad` must see config and axi fail when every STATUS latency bound is one ring edge short) |
| `make equiv-1.2` | 2.0's RTL against release 1.2's, register by register, against the committed list of differing points |
| `make check-liberty` | every stage's log names the kit's cell Liberty 0.1.4 (`check-liberty-bad` must see it fail) |
| `make check-scan-enable`, `make check-spares`, `make check-spare-clocks` | `scan_en` within 5 ns, ring-clock spares beside the ring units, spare clocks on ungated leaves |
| `make sram-model` | the testbench's SRAM macro models, which carry the memory BIST's stuck bits, against the kit's models on random traffic (`sram-model-bad` must see it fail) |
| `make timing-compare` | the flow's routed timing beside sign-off's on the worst paths (after a sign-off run) |
| `make clock-spread`, `make layer-density` | clock arrivals by branch of the tree, and the layer densities of the GDS |
| `make layout-pictures` | the routed picture and the macro and grid pictures of the final layout |
| `make chip-check`, `make chip-check-signoff` | the hand-off models in a chip top with a register at every port budget, ideal and propagated clocks, against the block's own slack at every pin (after a sign-off run for the second) |
| `make flat-sta`, `make port-timing` | flat timing of the views against sign-off, and the block's own slack at every port |
| `make check-gds`, `make gds-xor`, `make check-spef` | the hand-off GDS against the kit and the abstract, its layers against the back-end GDS, and the SPEF's units and scaling |
| `make view-checks` | the checks of the hand-off views in `build/handoff` against the final layout and sign-off's reports (after a sign-off run) |
| `make signoff` | everything above from a clean checkout, then the sign-off, the project's own checks and the view checks (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |

The test command is `make ci`.
