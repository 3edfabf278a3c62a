# Sinter-MVM

`mvm` is the motion vector line manager of a four-stream 1080p30 H.265
encoder. It keeps the motion of the block row above the current 16x16 block
in eight SRAM banks, builds the merge and AMVP candidate lists that coarse
search, fine search and mode decision ask for, fetches the collocated motion
of the reference frame over AXI4 and writes the compressed motion of the
current frame back. It is one flat hard block in IHP SG13G2, timed at
133 MHz (7.518 ns) at the slow corner, with 12 SRAM macros.

![layout](runs/layout_small.png)

The picture shows release 2.2's layout from run r86: the eight line store
banks in four strips, the collocated and compressor macros along the south
edge, the Metal5 and TopMetal1 straps, the supply taps and the spare cell
clusters. `runs/r86_layout_grid.png` has it at full size.

**Status: release 2.2 is not signed off.** On its layout (run r86) sign-off
ends `SIGNOFF FAIL`: 29 of its 30 groups pass, and its rtl check reads 144
registers of the collocated fetch as differing from the RTL, by its own
pairing of an RTL array's registers, where the project's next state check
finds all 458 registers of that unit equal to the RTL and `make
equiv-final` proves the final netlist equal to the RTL from reset
(`mvm:rtl:registers` in `signoff/pending`, a tool row). One own check
fails too: the clock insertion delay is 3.196 ns at the slow corner under
fill-aware timing, 0.196 ns over its 3.0 ns limit (`insertion_delay`). The
block is signed off only when one `make signoff` run gives `SIGNOFF PASS`
and every own check passes, with no miss listed.

Release 2.2 puts 5,556 core flops behind 71 clock gates in the RTL, with
the same pins, outline, macros, clocks, modes and port budgets as release
2.1 (`doc/release_notes.rst`; Register clock gating in the plan). Its
function is 2.1's except that a frame start of mode decision takes effect
from behind requests for its frame (interface specification, FRAME_START).
The clock trunk rule follows the tree through the clock gates. Each ECO
round that touches many nets routes every net again from a new global
route, and a last ECO stage mends the slew and hold violations that are
left, and sizes up the drivers of every output with less than 0.30 ns of
setup, in place (plan, Last ECO stage). Run r86 is `make signoff` at commit
52b636d on the build of run r73, from the ECO's last stage on, to its last
step (`runs/r86_signoff.rst`). Sign-off passed all its groups but rtl, with
setup at +0.1529 ns and hold at +0.0394 ns, no pin over the data slew
limit, no DRC marker, LVS clean and no router fault. The density sign-off
leaves only TM2.c open, and the Liberty check passes. Every own check
passes but the clock check, which finds every trunk net ruled and every
clock pin within its slew limit, and the latest register at 3.196 ns.
Every view check passes: the hand-off models meet every port budget in a
chip that puts a register at each budget, in every mode, corner and
clocking, the closest being `md_resp_data[225]` at +0.072 ns. The release
run has not been taken. Releases 1.0 to 2.1 are rebuilt from their own
commits (Earlier releases, below).

Sign-off's extractor does not read the fill in the DEF, so sign-off's own
timing figures are fill-blind (`fill_blind_timing` in `signoff/pending`).
Where a row below gives two timing figures, the first is sign-off's and the
second the project's fill-aware timing, with the fill as VSS wires for late
and the plain extraction for early analysis.

## Targets and results

Each figure is that of the run that its row names: run r86 for the layout
handed off. `runs/runs.rst` has every run.

| Target (requirements) | Limit | Measured | Source | Met |
|---|---|---|---|---|
| Sustained four-stream B-frame run, cycles per block | at most 128 | 122 | sign-off bench, `+test=workload` | yes |
| Request to first response beat, no contention | at most 5 edges | 5 | sign-off bench, `+test=latency` | yes |
| Setup, slow corner (1.08 V, 125 C), every mode, 5% OCV | 0 ns | r86: +0.1529 ns sign-off, +0.0999 ns fill-aware in func and mbist; +1.1903 and +1.0179 ns in shift | sign-off slack, own fill-aware timing | yes |
| Setup, typical and fast corners | 0 ns | r86: +0.9529 and +1.3215 ns sign-off | sign-off slack | yes |
| Hold, every mode and corner | 0 ns | r86: +0.0394 ns at the slow corner, +0.0719 ns typical, +0.0508 ns fast | sign-off slack | yes |
| Static IR drop per rail at 1.25 times peak power | 21.6 mV | r86: VDD 4.34 mV, VSS 4.99 mV | sign-off ir, own supply check | yes |
| Supply current density at 1.25 times peak power | 50% of the LEF's DC limits | r86: 46% of that half limit (VDD, Metal1) | own supply check | yes |
| Clock trunks at double width and spacing | every trunk level | r86: all 911 trunk nets ruled, 133 of them carrying a clock gate and 659 below one | own clock check, walking through the gates | yes |
| Clock insertion delay, slow corner | at most 3.0 ns | r86: 3.196 ns fill-aware (registers from 2.122 ns) | own clock check, fill-aware | no |
| Hold buffers | under 8% of cell area | r86: 5.20% (9,828 cells) | own clock check | yes |
| Clock-pin slew, every corner | the SDC's limits | r86: no clock net over; worst clock pin 0.558 ns at the slow corner; register clock pins at most 0.120 ns at typical | own clock check, fill-aware | yes |
| Slew, capacitance and fanout, with the 0.6 ns data slew limit | Liberty and SDC | r86: none over in any mode or corner | sign-off electrical | yes |
| DRC (kit deck) and LVS, with the fill | no marker | r86: no DRC marker, LVS passes, no router fault | sign-off drc, lvs, routing | yes |
| Final netlist equal to the RTL | every register and output | r86: proved from reset; the collocated fetch's 458 registers equal by next state; sign-off's register-by-register check reads 144 of them as differing by its own pairing of an array (`mvm:rtl:registers`, tool) | `make equiv-final`, `make check-next-state`, sign-off rtl | yes by the own proofs; sign-off's check fails |
| Memory BIST on all 12 macros, final netlist | pass | r86: March C- on 12 macros, no fail bit | own BIST simulation | yes |
| Scan shift through every chain, final netlist | 8 chains at most | r86: 8 chains, 14,188 flops | own scan simulation | yes |
| Coverage of lines and branches | 90% | r84: 99.6% of lines, 98.7% of branches | sign-off coverage | yes |
| Mutants caught | 26 of 30, 14 of 20 in control | r86: 96.7% of all, 95% in control | sign-off mutants | yes |
| Cells | about 32,000 | r86: 64,732 synthesized | synthesis | no |

Release 2.2's own targets:

| Target (release 2.2) | Limit | Measured | Source | Met |
|---|---|---|---|---|
| Power on the workload, typical corner, func | at most 70% of 2.1's 74.73 mW (52.31 mW), both with the macros counted | r86: 33.92 mW, 45.4% of 2.1's (32.64 mW of cells, 1.279 mW of counted macro power) | sign-off power, r61 for 2.1 | yes |
| Slow-corner setup under fill-aware timing | at least +0.050 ns | r86: +0.0999 ns in func and mbist, +1.0179 ns in shift | `make check-fill-timing` | yes |
| Hold under fill-aware timing, every mode and corner | at least 0 | r86: +0.0215 ns at the slow corner, +0.0331 ns at the fast corner | `make check-fill-timing` | yes |
| Metal1 to Metal5 over the block | at least 36% | r86: 44.48, 40.05, 36.49, 40.14, 40.30% | `make check-density` | yes |
| Metal1 to Metal5 in every 800 um window | at least 26% | r86: 30.58% at the sparsest (Metal5) | `make check-density` | yes |
| Every layer under its maxima, no TopMetal2 shape | 1 point under | r86: passed | `make check-density` | yes |
| Fill width and space by the kit's layout rules document | none under | r86: none on 6 layers | `make check-fill-rules` | yes |
| RTL equal to release 2.1's with the gates as load enables | every register and output | equal to 2.1 with the frame start change, 14,022 registers paired, 71 gates added | `make equiv-2.1` | yes |
| Kit density deck | only TM2.c open | r86: 862 rules and density, TM2.c alone open | `make signoff-density` | yes |

The cells row is the one requirements target not met by design. The
requirements estimated about 32,000 cells. At `LANES` = 2, the smallest lane
count that the block loop allows (design review R2), the block synthesized
to 69,757 cells in release 2.1 (64,732 in 2.2, whose clock gates take the load
multiplexers), because of registers that the specification asks for:
three response ports with five 257-bit stages, the list buffer and four
streams' configuration banks. The design is neither padded nor cut to meet
the estimate. `runs/r01_first_synthesis.rst` and the plan give the
breakdown, and the plan says where release 2.0's extra cells went in the
unchanged outline (2280 x 1520 um, the locked goal `die_area_um2`).

Supply maps at 1.25 times run r86's power, with their scales:
`runs/r86_VDD_drop.png`, `runs/r86_VSS_drop.png`, `runs/r86_VDD_current.png`,
`runs/r86_VSS_current.png`.

## Closed in release 2.2

- The power figure is traced (design review R29): sign-off's power check
  counts a stopped clock pin as stopped, so a gated flop draws almost
  nothing, and release 2.1's flops took 37.7 of their 40.8 mW in the 7,447
  flops on the free-running clock (plan, Power budget).
- The macros' power is counted on the workload, each master with its own
  Liberty energies, and set in sign-off's power check (R32, `make
  macro-access`); release 2.1 counted the same way draws 74.73 mW (run r61).
- 71 clock gates in the RTL put 5,556 core flops behind their load enables,
  with every gate open in `test_mode` (R30, R31; plan, Register clock
  gating), and `make equiv-2.1` proves the RTL equal to release 2.1's
  register by register with each gate read as a load enable. The locked
  bench, its coverage and mutants pass on the gated RTL.
- The clock tree's leaves are `buf_4` where the slew allows.
- A data slew limit of 0.6 ns stands in every mode's constraints as
  `set_max_transition -data_path` on the clocks (R33), the hand-off SDC
  records it and refuses other forms, and the layout meets it (no pin over it
  in any mode or corner in run r86).
- The fill's shape rules are settled from the kit's layout rules document,
  and `make check-fill-rules` measures them on the final GDS. The fill
  keeps 0.63 um from Metal4 and Metal5 metal, chosen on 2.1's routing
  against the fill-aware timing and the density (run r63).
- The ECO keeps a reserve for the fill stage, so fill-aware setup no longer
  sits at the margin (run r69).
- A frame start of mode decision queued behind requests for its frame takes
  effect while they wait, and is acknowledged after them (interface
  specification, FRAME_START). Before, the port stalled until a core reset.
  `make bench-frame-queue` runs the case at `LANES` 2 and 4, and
  `make equiv-2.1` compares the RTL with release 2.1 carrying the same
  change.
- The trunk rule and the own clock check take clock gates as tree cells, so
  every net of a gated branch above its leaf buffers is ruled and measured
  (plan, Place in the clock tree). `make check-clock-bad` must see the check
  fail on a gated branch without the rule.
- The ECO's router faults over the upper west bank strip are gone: a round
  that touches many nets routes every net again from a new global route
  (run r73, no router fault, LVS passes).
- A last ECO stage mends what the rounds leave on the routed wires, in place
  (plan, Last ECO stage). Nets that detour round a bank strip get a buffer
  halfway along their routed path, short hold endpoints a delay cell, and
  late clock gates a tap at the mean arrival; the leaf buffers that the moves
  leave with no load are taken out. On run r86 no pin is over the slew
  limit, hold is +0.0394 ns and the router's checker finds no fault.
- Every output meets its budget at the chip. The chip reads each output
  about 0.21 ns worse than the block's own timing (integration notes,
  Timing models), and the mode-decision response's output stage stands
  about 1,450 um west of its pins, so the last ECO stage sizes up the
  drivers of every output with less than 0.30 ns of setup (12 drivers of 11
  outputs on run r86). `make chip-check` and `make chip-check-signoff` pass
  in every mode, corner and clocking; the closest pin is
  `md_resp_data[225]` at +0.072 ns.
- The fill keeps 1 um from the trunk nets and 0.5 um on the layers beside
  them, which keeps Metal3 and Metal4 over their minima (36.49% and 40.14%
  on run r86).
- `make check-next-state` compares every register of the collocated fetch
  with the RTL by next state, with the arrays paired by element, in `make
  signoff` and in CI, and its bad case pairs `desc_discard` by the vector's
  bit numbers, as sign-off's rtl check did on runs r82 and r86, and must
  fail at exactly the 144 registers that sign-off lists
  (`runs/r84_signoff.rst`).
- The interface specification and integration notes state the ring's first
  edges after a ring reset and a ring reset during a commit as the design
  behaves, and close the gaps of the frame rule, write-back ready, registers
  and the order of meeting requests.

## Weaknesses and open items

- The insertion delay is 3.196 ns under fill-aware timing on run r86, over
  its 3.0 ns limit (`insertion_delay` in `signoff/pending`). The latest
  registers sit behind builder clock gates that hang from leaf buffers with
  three buffer levels below each gate. The last ECO stage moves late gates
  to the tree's taps at the mean arrival (3.341 ns before, run r73), and
  aiming each gate at the limit took it to a far tap and later (run r81).
  A shallower gated branch needs the clock tree stage again.
- Sign-off's rtl check pairs an array's registers by means of its own. It
  reads 144 registers of the collocated fetch as differing on the final
  netlists of runs r82 and r86 and passed on r84's, with the same RTL and
  synthesis, so sign-off fails on run r86 (`mvm:rtl:registers`, a tool
  row). `make equiv-final` proves the whole final netlist equal to the RTL
  from reset, and `make check-next-state` guards the collocated fetch
  register by register.
- Sign-off's own timing is fill-blind (`fill_blind_timing` in
  `signoff/pending`); the fill-aware figures rest on the project's check,
  which counts the fill as ground, a bound above floating fill. Tried again
  on r84's layout with signoff 1.6d (`make fill-parasitics`, beside run r85),
  its extraction of the filled and the unfilled DEF was the same line for
  line.
- Sign-off's power check squares each macro's access fraction, so the
  macros' power is set per master from the counted accesses (`macro_power`
  in `signoff/pending`; run r85 gives them 0.0632 mW again). The collocated and staging macros share one figure
  though a collocated macro takes three times the power.
- The check adds the scan flop's clock-pin group without a condition on top
  of the state group that matches, so a free-running flop counts about 43 fJ
  a cycle where the Liberty could be read as 21.6 fJ (plan, Power budget).
  Both releases are counted the same way.
- The release run of 2.2 (`signoff run signoff/mvm.toml --release`) has not
  been taken; its bars allow no open row, and the pending list keeps the
  insertion delay and the tool rows.
- Activ is 1.16 points over its 35% minimum on run r86, with no fill of its own.
- The macro clock lead at the fast corner is about 0.39 ns, under the plan's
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
| `doc/release_notes.rst` | what releases 1.0 to 2.2 contain and their known limits |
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
| `make ci` | the landing check (run by `.ci/run`): sign-off's lock, design, bench, coverage and mutants groups, the flow through global placement with the floorplan, scan and Liberty checks, equivalence of the placed netlist with the RTL, the next state check of the collocated fetch on the placed netlist and its bad cases, the early sign-off on the placed layout, the register comparison with release 1.2, the testbench's SRAM models against the kit's, the BIST capture benches with late synchronizers on 2.0's RTL and on 1.2's, where it must fail, every run of the bench with late synchronizers, the STATUS latency bounds one edge short, where it must fail, the frame_queue run at `LANES` 2 and 4, and the bad cases of the own and view checks, the clock check's among them |
| `make grt` | synthesis, floorplan, placement and global route |
| `make handoff` | clock tree, routing, finishing, the ECO rounds, the ECO's last stage, the fill stage and the hand-off views under `build/handoff` |
| `make readback` | reads the hand-off views back as the chip would, one corner and mode a session |
| `make reader-check` | the builder RTL against its netlist as the mutant check reads it |
| `make bench-capture`, `make bench-capture-1.2` | the BIST capture and reset runs with a random extra cycle in each synchronizer, on 2.0's RTL and on release 1.2's (which must fail with `000`) |
| `make bench-jitter` | every run of the design's bench once without and at three seeds with a random extra cycle in each synchronizer (`bench-jitter-bad` must see the config, resets and axi runs fail with two or three, and `bench-status-bad` must see config and axi fail when every STATUS latency bound is one ring edge short) |
| `make bench-frame-queue` | the bench's `frame_queue` run at `LANES` 2 and 4: mode-decision requests for a frame queued ahead of its frame start must be answered, in order, before its acknowledge |
| `make equiv-1.2` | release 2.1's RTL against release 1.2's, register by register, against the committed list of differing points |
| `make equiv-2.1`, `make equiv-2.1-trial` | the RTL against release 2.1's with the frame start change of 2.2 as a patch, register by register with each clock gate read as the load enable of its registers: every paired register and output equal, and the objects of one release alone as the committed list says (`equiv-2.1-list` writes it); the trial runs it on 2.1's RTL with two collocated fetch groups gated (`equiv-2.1-bad` must see it fail at exactly the gated registers when the row gate lacks its frame-start clear, and when the address gate stays shut on the fourth burst of a row) |
| `make equiv-final` | the final netlist against the RTL from reset (`equiv-final-bad` must see it fail when a held beat bit loads the wrong read data bit) |
| `make check-next-state`, `make check-next-state-placed` | the next state of every register of the collocated fetch in the final or placed netlist against the RTL, from matching states, with the RTL's arrays paired by element (`check-next-state-bad` must see it fail when `desc_discard` is paired by its vector's bit numbers, and on a held beat bit that loads the wrong read data bit) |
| `make check-clock-bad` | the own clock check on a trunk without its rule, a gated branch without it and a 10 ps clock slew limit, where each must fail |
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
| `make signoff` | everything above from a clean checkout, then the sign-off with the equivalence proofs and the own checks that read no sign-off report beside it (its output in `build/signoff/signoff.log`), and the density sign-off on cores of its own beside it, then the supply check, the fill-aware timing, the view checks and the Liberty check (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |

The test command is `make ci`.
