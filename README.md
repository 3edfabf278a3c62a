# Sinter-MVM

`mvm` is the motion vector line manager of a four-stream 1080p30 H.265
encoder. It keeps the motion of the block row above the current 16x16 block
in eight SRAM banks, builds the merge and AMVP candidate lists that coarse
search, fine search and mode decision ask for, fetches the collocated motion
of the reference frame over AXI4 and writes the compressed motion of the
current frame back. It is one flat hard block in IHP SG13G2, timed at
133 MHz (7.518 ns) at the slow corner, with 12 SRAM macros.

![layout](runs/layout_small.png)

The picture shows release 2.1's final layout from run r59: the eight line
store banks in four strips, the collocated and compressor macros along the
south edge, the Metal5 and TopMetal1 straps, the supply taps and the 83
spare cell clusters. `runs/r59_layout_grid.png` has it at full size, and
`runs/r59_metal2_density.png` shows Metal2's density with its fill.

**Status: release 2.1, not signed off; one margin is 1.3 ps short.**
Release 2.1 is release 2.0's RTL, netlist, floorplan, placement and routing
with metal fill inside the outline (`doc/release_notes.rst`, Metal fill in
the plan). Outline, pins and pin order, abstract, port budgets, clocks and
modes are 2.0's. Run r59, `make signoff SIGNOFF_FLAGS=--record` from a clean
checkout of commit c67e4b1, finished by itself: sign-off gave `SIGNOFF PASS` (30 groups),
the density configuration left only TopMetal2's minimum (TM2.c) open, and
every own check and view check passed but one. The project's fill-aware
timing reads slow-corner setup at +0.0487 ns on one path, against the
releases' +0.050 ns margin (`make check-fill-timing`), so that check fails
and the item stands in `signoff/pending` (`fill_aware_setup`). Wider
keep-away corridors met the margin but took Metal3 under the kit's 35%
(run r58). The release run on r59's build, `signoff run signoff/mvm.toml
--release` (run r60), gave `SIGNOFF PASS` with the release bars (31
groups, the record within 2% of r59's). What is closed and what is open is listed below.
Releases 1.0 to 2.0 are rebuilt from their own commits (Earlier releases,
below).

Sign-off's extractor does not read the fill in the DEF, so sign-off's own
timing figures are fill-blind: on one routing, the filled and the unfilled
database gave the same parasitics line for line and the same slack at every
endpoint (`make fill-parasitics`, on the layout of r58's trial F). The
timing targets below are therefore given twice, as sign-off reads them and
as the project's fill-aware timing reads them, with the fill as VSS wires
for late and the plain extraction for early analysis. The row
`fill_blind_timing` in `signoff/pending` says so.

## Targets and results

Figures are run r59's unless the row says otherwise. `runs/runs.rst` has
every run. Where a row gives two timing figures, the first is sign-off's
(fill-blind) and the second the project's fill-aware timing (`make
check-fill-timing`, `make check-clock`).

| Target (requirements) | Limit | Measured | Source | Met |
|---|---|---|---|---|
| Sustained four-stream B-frame run, cycles per block | at most 128 | 122 | sign-off bench, `+test=workload` | yes |
| Request to first response beat, no contention | at most 5 edges | 5 | sign-off bench, `+test=latency` | yes |
| Setup, slow corner (1.08 V, 125 C), every mode, 5% OCV | 0 ns | +0.0590 ns sign-off, +0.0487 ns fill-aware in func and mbist; +1.267 and +0.992 ns in shift | sign-off slack, own fill-aware timing | yes |
| Setup, typical and fast corners | 0 ns | +0.932 and +1.401 ns sign-off; +0.919 and +1.379 ns fill-aware | sign-off slack, own fill-aware timing | yes |
| Hold, every mode and corner | 0 ns | +0.125 ns sign-off, +0.119 ns fill-aware (fast corner) | sign-off slack, own fill-aware timing | yes |
| Static IR drop per rail at 1.25 times peak power | 21.6 mV | VDD 8.98 mV, VSS 8.96 mV | own supply check on r59's drop analysis (73.5 mW) | yes |
| Supply current density at 1.25 times peak power | 50% of the LEF's DC limits | 80% of that half limit (VSS, a TopVia1 cut) | own supply check on r59's drop analysis | yes |
| Clock trunks at double width and spacing | every trunk level | 245 trunk nets ruled | own clock check | yes |
| Clock insertion delay, slow corner | at most 3.0 ns | 2.927 ns fill-aware (registers from 2.052 ns); 2.910 ns fill-blind in r53 | own clock check, fill-aware | yes |
| Hold buffers | under 8% of cell area | 1.82% | own clock check | yes |
| Clock-pin slew, every corner | the SDC's limits | 55.3 ps worst in sign-off; fill-aware, no clock net over its limit, worst 0.167 ns at an SRAM clock pin (slow) against 0.595 ns | sign-off clocks, own clock check | yes |
| Slew, capacitance and fanout limits, a buffer at each switching port | Liberty and SDC, every port | none over, every port buffered | sign-off electrical | yes |
| DRC (kit deck) and LVS, with the fill | no marker | clean, 0 markers | sign-off drc, lvs | yes |
| Memory BIST on all 12 macros, final netlist | pass | pass, March C-, no fail bit; with bank 3 stuck, done only with its result, 413 captures | own BIST and capture simulations | yes |
| Scan shift through every chain, final netlist | 8 chains at most | 8 chains, 14,188 flops | own scan simulation | yes |
| Coverage of lines and branches | 90% | 99.7% and 99.6%, by the design's own bench | sign-off coverage | yes |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 in control, by the design's own bench | sign-off mutants | yes |
| Cells | about 32,000 | 69,757 synthesized, 94,623 placed | synthesis, sign-off placement | no |

Release 2.1's own targets, from its description (release notes):

| Target (release 2.1) | Limit | Measured | Source | Met |
|---|---|---|---|---|
| Kit density deck on the block's GDS | only TM2.c open | TM2.c alone open (862 rules and density, main and extra decks) | `make signoff-density` (`signoff/mvm_density.toml`) | yes |
| Metal1 to Metal5 over the block | at least 36% | 44.20, 38.11, 35.62, 41.86, 40.77% | `make check-density` | no, Metal3 |
| Metal1 to Metal5 in every 800 um window | at least 26% | 29.94% at the sparsest (Metal5) | `make check-density` | yes |
| Every layer under its maxima | by 1 point | 45.40% at the densest window (Metal5, 75% limit), 44.20% global (Metal1, 60%) | `make check-density` | yes |
| No TopMetal2 shape, fill on the fill datatype, none in a macro | none | none; fill only on datatype 22 of Metal1 to TopMetal1 | `make check-gds`, `check-density` | yes |
| Slow-corner setup under fill-aware timing | at least +0.050 ns | +0.0487 ns on one path (next +0.0571 ns) | `make check-fill-timing` | no, 1.3 ps short |
| Hold under fill-aware timing, every mode and corner | at least 0 | +0.119 ns | `make check-fill-timing` | yes |
| Insertion delay and clock slew under fill-aware timing | 3.0 ns, the SDC's limits | 2.927 ns; no clock net over its slew limit at any corner or mode | `make check-clock` | yes |
| Sign-off's extraction against the fill | shown | filled and unfilled give the same SPEF and slacks; the fill as ground adds 7.06% to signal and 10.75% to clock net capacitance at the slow corner | `make fill-parasitics` (r58's trial F layout) | yes |
| The fill stage refuses a filled database; a metal-only change refills its layers alone | shown once | refused; Metal2 and Metal3 refilled, the other layers' fill unchanged | `make fill-refusal` (in `own-checks-bad`, on r59's build) | yes |
| STATUS latency in ring edges | stated and checked exactly | 3 to 13 ring edges after the event (by the 5th alone); the bench fails one edge short | interface specification, `make bench-status-bad` | yes |
| Power of 2.0 against 1.1 explained | by sign-off's figures | clock tree of `buf_8` and `buf_16` adds 6.92 of the 9.14 mW that the layout adds; the Liberty revision about 0.5 mW (runs r55 to r57) | release notes | yes |
| Flat timing from the views against the fill-aware timing | within 5 ps or cause stated | within 5 ps or the stated cause in every mode and corner; the views read outputs from the reference's mean, up to 71.5 ps under the block at typ and fast | `make flat-sta` | yes |
| Chip-level slack against the block's own, every pin | as release 2.0 | passed in every mode and corner, ideal and propagated clocks, against the block's fill-aware slack | `make chip-check`, `chip-check-signoff` | yes |
| Read-back of the views in func, mbist and shift | every port timed | 1,632 ports timed and 54 listed in each of 9 sessions | `make readback` | yes |
| CI | near 20 minutes | 17 min 34 s for commit c67e4b1, beside run r59 | `.ci/run` rehearsal | yes |

The cells row is the one requirements target not met by design. The
requirements estimated about 32,000 cells. At `LANES` = 2, the smallest lane
count that the block loop allows (design review R2), the block synthesizes
to 69,757 cells, because of registers that the specification asks for:
three response ports with five 257-bit stages, the list buffer and four
streams' configuration banks. The design is neither padded nor cut to meet
the estimate. `runs/r01_first_synthesis.rst` and the plan give the
breakdown, and the plan says where release 2.0's extra cells went in the
unchanged outline (2280 x 1520 um, the locked goal `die_area_um2`).

Supply maps at 1.25 times run r59's power, with their scales:
`runs/r59_VDD_drop.png`, `runs/r59_VSS_drop.png`, `runs/r59_VDD_current.png`,
`runs/r59_VSS_current.png`.

## Closed in release 2.1

- The block is filled on Metal1 to Metal5 and TopMetal1 by a flow stage of
  its own after the ECO round, with the project's own rules, and every layer
  but TopMetal2 meets the kit's density minima over the block and in every
  window (`make check-density`, run r59). The fill command places Metal1 and
  TopMetal1; Metal2 to Metal5 are packed in bands, since the fill command
  reached only 34.84% on Metal2 and 32.73% on Metal3.
- Fill keeps away from the clock trunks and from the worst paths' nets,
  which the stage chooses by slack under fill-aware timing (design review
  R25, R26; `runs/r58_fill_trials.rst`).
- Fill-aware timing, clock check, flat timing and the chip-level check read
  the fill-aware SPEF for late and the fill-blind one for early analysis,
  and the chip gets both SPEF sets. Sign-off's extraction was shown not to
  read the fill (`make fill-parasitics`).
- The density configuration of sign-off leaves only TM2.c open, and the GDS
  holds no TopMetal2 shape.
- The fill stage refuses a filled database, and a metal-only change clears
  and refills only the layers that it routes (R28, `make fill-refusal`).
- 2.0's power against 1.1's is explained by sign-off's figures (release
  notes), and the plan's power grid section reads the current run.
- The interface specification bounds the STATUS latency in ring edges, and
  the bench checks that bound exactly, with and without late
  synchronizers.
- The review table's R24 row and the tools notes' Liberty row are current.

## Weaknesses and open items

- Slow-corner setup under fill-aware timing is +0.0487 ns on one path, 1.3
  ps under the releases' +0.050 ns margin (`fill_aware_setup` in
  `signoff/pending`). Wider corridors met it only by taking Metal3 under
  the kit's 35% (run r58).
- Metal3 reaches 35.62% over the block, under the 36% target though over
  the kit's 35%: its free channels are narrow, and the corridors that the
  timing needs come off them (Metal fill in the plan).
- Sign-off's own timing is fill-blind (`fill_blind_timing` in
  `signoff/pending`); the fill-aware figures rest on the project's check,
  which counts the fill as ground, a bound above floating fill.
- The kit's two rule decks disagree on the fill's least width and spacing
  (the KLayout deck's values 2.0 and 0.6 um, the Magic deck's 1.0 and
  0.42 um, which the fill follows). The KLayout deck checks neither rule.
- Activ is 0.81 points over its 35% minimum, with no fill of its own.
- The insertion delay keeps 73 ps of margin under fill-aware timing (2.927 ns),
  and its latest leaves moved by about 0.1 ns from one ECO to the next in
  run r52.
- The macro clock lead at the fast corner is about 0.38 ns, under the plan's
  0.48 ns; hold into the macros is met by hold cells instead.
- The supply check judges a Via1 at one cut where the drop analysis puts the
  array's Metal1 end outside its pad, so it reads those vias
  pessimistically.
- The STATUS bounds assume that four core cycles fit in a ring period, and
  the R error event is still never timed against STATUS reads
  (`tb/README.rst`).
- CI builds no routed database. The layout, the whole sign-off and every
  own check and view check on it are left to `make signoff`.
- Sign-off counts an output's budget from its reference register's late
  arrival for setup and early arrival for hold, which reads outputs easier
  than a chip register at the reference; the models keep the chip's side
  (`scripts/flat_sta_causes.tsv`).
- The kit's two SRAM GDS files share 13 subcell names with other contents,
  so a chip that merges the 64x64 file itself meets the names twice.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | the specification: block loop, sizes and margins, clocks, resets, modes, memories, floorplan, power grid, DFT |
| `doc/interface.rst` | every port and register, request kinds, list derivation, order of meeting requests |
| `doc/units.rst` | the RTL's units and their boundaries |
| `doc/integration.rst` | what the chip must provide, pin sides, hand-off views |
| `doc/design_review.rst` | review findings, fixes and the runs that cover them |
| `doc/release_notes.rst` | what releases 1.0 to 2.1 contain and their known limits |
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
| 2.0 | c6fcfef | the layout of 2.0 on the kit's cell Liberty 0.1.4, its sign-off, own checks and view checks |
| 2.1 | cc586bc | the layout of 2.0 with metal fill, its sign-off, the density sign-off, own checks and view checks |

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
| `make handoff` | clock tree, routing, finishing, the ECO round, the fill stage and the hand-off views under `build/handoff` |
| `make readback` | reads the hand-off views back as the chip would, one corner and mode a session |
| `make reader-check` | the builder RTL against its netlist as the mutant check reads it |
| `make bench-capture`, `make bench-capture-1.2` | the BIST capture and reset runs with a random extra cycle in each synchronizer, on 2.0's RTL and on release 1.2's (which must fail with `000`) |
| `make bench-jitter` | every run of the design's bench once without and at three seeds with a random extra cycle in each synchronizer (`bench-jitter-bad` must see the config, resets and axi runs fail with two or three, and `bench-status-bad` must see config and axi fail when every STATUS latency bound is one ring edge short) |
| `make equiv-1.2` | release 2.1's RTL against release 1.2's, register by register, against the committed list of differing points |
| `make equiv-2.1`, `make equiv-2.1-trial` | the RTL against release 2.1's, register by register with each clock gate read as the load enable of its registers: every paired register and output equal, and the objects of one release alone as the committed list says (`equiv-2.1-list` writes it); the trial runs it on 2.1's RTL with two collocated fetch groups gated (`equiv-2.1-bad` must see it fail at exactly the gated registers when the row gate lacks its frame-start clear, and when the address gate stays shut on the fourth burst of a row) |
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
| `make check-fill-timing`, `make fill-parasitics`, `make fill-refusal`, `make fill-reach` | fill-aware timing in every mode and corner, sign-off on the filled and unfilled layout, the fill stage's refusal and a refill of two layers, the area that fill can reach |
| `make macro-access`, `make power-trace`, `make power-budget` | each macro's read and write edges on the workload with its Liberty energy, one flop and one macro in the timer as sign-off's power check counts them, and the power budget tables of a sign-off power folder (with `POWER_BEFORE`, a before-and-after table) |
| `make check-fill-rules` | the fill's least width and space on the final GDS, by the kit's layout rules document (`check-fill-rules-bad` must see it fail) |
| `make check-density`, `make density-map`, `make signoff-density` | the layer densities against the kit's minima and maxima, a Metal2 density map, and sign-off's density configuration |
| `make signoff` | everything above from a clean checkout, then the sign-off, the density sign-off, the project's own checks and the view checks (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |

The test command is `make ci`.
