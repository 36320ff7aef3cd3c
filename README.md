# Figwort-MMA

Figwort-MMA is the widening integer outer-product accumulator of a server
core's matrix extension. It accumulates outer products of two 256-bit vectors
into a 1 KB accumulator array held in flops, as INT8 four-way dot products into
32-bit elements or INT16 four-way dot products into 64-bit elements, signed,
unsigned or mixed, with row and column predicates. It is built in ASAP7 for
1.45 GHz, with a 1.55 GHz grade on the same layouts, as eight instances of
one hardened tile (`mma_tile`, 32 multiplier lanes each) under a top (`mma_top`) that holds the operand queue, load and
store staging in eight SRAMs, command decode, the broadcast pipeline and the
row read mux.

![Top layout: eight tiles over the south region with its memory row and pins](runs/mma_top_final.png)

**Release 3.0** is the commit that carries this README. It is a new top,
built from its RTL on release 2.0's floorplan and methods, with every memory
clock gated and one gate on the tiles' clock, so that the memories and the
tiles draw no clock power on edges that do not need them (plan, Power
recovery). Release 2.1's store pacing is now in the RTL. The tile is
release 2.0's, byte for byte. The figures come from one `make signoff` on a
clean checkout of commit 8ff3fe1. Its build folder held only the tile's
layout, built from the RTL by a clean run at f924f9e (the tile's inputs are
the same at both commits; its final DEF is release 2.0's), whose stages make
found up to date by content. It rebuilt the top from the RTL to GDS, gave
SIGNOFF PASS under all four configurations and ran the own checks. `signoff run
--release` on each configuration and `make handoff` ran on the same build
from a clean checkout of commit a87050f, which adds the recorded figures.
Commits after 8ff3fe1 change no RTL, layout script or constraint: they add
records, documents, the tiles' gate to the path-class report, and a fix to
the flow check that CI runs on the final layout (it now reads the
constraints again after the parasitics, as sign-off does). Excerpts of the
reports are in runs/mma_tile_signoff.txt, runs/mma_top_signoff.txt,
runs/release.txt and runs/signoff.csv, and the power record in
runs/power.rst.

## Targets and results

Timing is at SS 0.63 V 100 C with 5% OCV and 20 ps setup uncertainty, hold
at SS and FF with 8 ps. Each level is laid out once and signed off under
the configurations of the specification's 1.45 GHz (`mma_tile`, `mma_top`)
and of the 1.55 GHz grade (`mma_tile_1550`, `mma_top_1550`). Where a figure
differs by grade, both are given as "1.45 / 1.55". Release 2.1's top figure
follows as "2.1" where it differs. Figures that count cells or area are
given with the spare cells and, in brackets, without them.

| Target | Specification | Tile | Top, release 3.0 |
|---|---|---|---|
| Setup at 1.45 GHz (689.6 ps) | >= 0 | +47.4 ps | +37.6 ps (2.1 +64.3) |
| Setup at the 1.55 GHz grade (645.1 ps) | >= 0 | +23.3 ps | +10.1 ps (2.1 +39.8) |
| Accumulate loop at SS, 1.45 and 1.55 GHz | >= 0 | +81.4 and +36.9 ps | |
| Hold at SS and FF | >= 0 | +22.6 / +7.6 ps | +23.0 / +7.8 ps |
| Scan shift at 10 ns, hold at FF | >= 0 | +7.6 ps | +7.8 ps |
| Flat timing across both levels, setup SS and hold FF | >= 0 | | +38.4 / +7.6 ps, at the grade +10.9 / +7.6 ps (2.1 +57.0 / +7.3, +23.3 / +7.3) |
| Memory and tile clock gates' enables, setup SS and hold FF | >= 0 | | memory gates +95.0 / +50.5 ps, tiles' gate +101.7 / +57.2 ps; hold at FF +133.5 and +245.2 ps |
| Power on the sustained workload, TT | top: at most 240 / 255 mW (goals) | 20.0 / 21.3 mW | 221.6 / 234.9 mW (2.1 252.2 / 267.7) |
| Idle power less the memories' 24 mW, TT | at most 10% of the sustained figure less 24 mW | | 10.5 / 11.1 mW, 5.3% at both grades (2.1 69.3 / 73.9 mW, 30.4 / 30.3%) |
| LOAD wait under a load stream (bench `load_stream`) | <= 3 edges | | 2 edges |
| Row-out wait with rows held (bench `store_stream`) | <= 10 edges | | 10 edges |
| Utilization on the final layout | 68% tile, 62% top | 69.4% (68.7%) | 62.7% (61.8%) of the south region's rows |
| Cell area (sign-off) | | 2,953.4 um2 (2,920.6) | 5,397.4 um2 (5,314.1) |
| Synthesized cells against the planned 72,000 and 50,000, and placed cells | at most 1.5 times the plan | 15,992; placed 18,707 (18,455) | 20,684; placed 31,565 (30,977) |
| Spare cells | 1 to 2% of cell area | 18 groups, 252 cells, 32.8 um2 (1.1%) | 42 groups, 672 cells, 83.3 um2 (1.5%), none used |
| Die area (locked goal) | 4,000 to 4,450 and 56,000 to 62,000 um2 | 4,428 um2 | 61,827 um2 |
| Static IR drop, worst rail | 0.5% tile, 2.5% top, 3% in all | 0.39 / 0.42% | 1.55 / 1.66%; 1.95 / 2.08% in all (2.1 2.03 / 2.17%) |
| SLVT share | <= 32% of cells | 25.3% (25.6%) | 9.9% (10.1%) |
| Scan | full scan, chains <= 1,500 flops | four chains of 773 to 788 | 38 chains: the tiles' 32 and six of 1,178 to 1,199; all 32,153 flops, 372 of them spare |
| Routing layers | tiles to M5, top to M7, M8 and M9 power | M5 | M7, supplies to M9 |
| Outline | 1.25:1, pins on the south edge | 278 x 15.93 um strip | 278 x 222.4 um, 1.250 |
| Channels between tiles | <= 10 um | | 2.55 um |
| Clock insertion at SS (sign-off) | tile 120 ps, top 230 ps | 133.8 ps (open) | 250.3 ps (open; 2.1 235.0) |
| Clock skew at SS, slew at TT | slew <= 60 ps | 27.8 ps, 26.4 ps | 34.6 ps, 34.0 ps |
| Hold cells | <= 500 tile, <= 4,000 top | 207 | 2,945 (2.1 3,021) |
| Throughput (bench `test=workload`) | 8 x lanes INT8, lanes INT16 MACs a cycle | 32 and 8 a tile | 256 and 32 at 32 lanes |
| Latency from issue to the array | <= 10 cycles | | 6, 7 for INT16 |

The SRAMs' Liberty is typical only, so the top's figures on SRAM paths, its
memory power (3 mW a memory) and its IR drop are estimates. The top's power
counts each tile at the power of the tile's own workload run at the same
grade, which keeps the tile busy every cycle. The worst path of each class at
both grades is in runs/path_classes.txt, and the spare map in
doc/integration.rst.

## Power

Sustained power is the sign-off command's figure on the bench's workload;
idle power is `make idle-power-mma_top` after reset, a short workload and
1,200 edges with nothing in flight or offered, each level at its own
activity. Both are at TT, and both include the memories' fixed 24 mW (3 mW a
memory), which the target leaves out. Memory figures rest on the memories'
abstract Liberty and are estimates (runs/power.rst).

| Figure | 2.1, 1.45 GHz | 3.0, 1.45 GHz | 2.1, 1.55 GHz | 3.0, 1.55 GHz |
|---|---|---|---|---|
| Sustained | 252.2 mW | 221.6 mW | 267.7 mW | 234.9 mW |
| Sustained less 24 mW | 228.2 mW | 197.6 mW | 243.7 mW | 210.9 mW |
| Idle | 93.3 mW | 34.5 mW | 97.9 mW | 35.1 mW |
| Idle less 24 mW | 69.3 mW (30.4%) | 10.5 mW (5.3%) | 73.9 mW (30.3%) | 11.1 mW (5.3%) |
| Idle target, less 24 mW | | at most 19.8 mW | | at most 21.1 mW |

At idle, release 2.1's memory clock pins drew 39.0 mW and its tiles' trees
and ungated registers 19.4 mW; release 3.0's largest idle groups are the
top's clock tree up to its gates (4.7 mW) and its ungated registers
(3.0 mW).

## Changes since 2.1

- Release 2.1's store pacing is in the RTL, as its patch wrote it (plan,
  Store pacing), and the bench with `store_stream` after `burst` is the
  bench. The metal-only change's configurations (`mma_top_eco2`), patches
  and layout stage are gone; release 2.1 stays buildable from its commit.
- Memory clock gates (plan, Power recovery). Each of the six single-port
  macros and each register file's read and write clocks have a gate of
  their own, an ICGx8DC beside the macro's clock pin at the end of its
  branch of the tree. The queue's gates take the macros' access terms,
  which come from registers. The staging gates take registered supersets of
  their access (a row arriving, or rows waiting with no read landing),
  since their access waits on `ro_ready` and issue's pop in the same cycle.
  The memories keep their clock lead, measured at the macro pin with the
  gate included.
- Tiles' clock gate. One gate stops the eight tiles' clocks while no
  broadcast is in their pipelines: it opens on the `bc_valid` registers,
  holds for the five edges that a STORE's row needs to leave a tile, and is
  open from the first reset edge to six edges after the last. It stands
  below the risers' row behind the spine buffer.
- The CFG clock-gate override opens every new gate, and `scan_en` opens them
  in shift. A held-open gate changes power only.
- Idle power is measured by an own check (`make idle-power-mma_top`) from a
  simulation of the final netlists of both levels, each at its own
  activity, and fails where idle less the memories' 24 mW allowance is over
  10% of the sustained figure less the same. It failed on release 2.1's
  netlists (69.3 mW against 22.8 mW at 1.45 GHz, runs/power_2_1.rst).
- Proofs (`make gate-proof`, in CI and make signoff) that every memory access
  and every tile edge passes its gate, with six bad inputs that fail.
- The top's configurations gain the goals on the row-out wait (at most 10
  edges) and on power (at most 240 mW at 1.45 GHz and 255 mW at 1.55 GHz).
- The tile's final DEF is held to release 2.0's hash by `make tile-base`,
  and the hand-off stage's stamp holds the commit, so a new commit writes
  views that name it.
- The top's layout picture of the south region marks the memory gates and
  the tiles' gate (runs/mma_top_south_gates.png).

## Status

Closed:

- Both levels sign off under all four configurations, in both modes
  (`func`, `shift`) at SS, TT and FF, and meet the release bars
  (runs/release.txt): the tile under `mma_tile` and `mma_tile_1550`, the new
  top under `mma_top` and `mma_top_1550`, with the goals on power (221.6 and
  234.9 mW against 240 and 255), the row-out wait (10 edges) and the LOAD
  wait (2 edges).
- Idle power meets its target at both grades (`idle-power-mma_top`), and the
  check failed on release 2.1's netlists.
- The top's twelve bench runs pass on the new RTL, the `override` run
  toggling the override mid-stream, with the workload's INT8 and INT16 rates
  unchanged (256 and 32 MACs a cycle), and mutants and coverage pass.
- `gate-proof` shows that every memory access and every tile edge passes its
  gate, and the load-guard proof passes.
- The final netlist is proved equal to the RTL, the four-state reset check
  passes, and the scan-shift simulation passes through all 38 chains.
- Full scan at both levels: 3,125 of 3,125 flops in each tile and 32,153 of
  32,153 in the block, 7,153 of them in the top's own six chains.
- The tile's final DEF is release 2.0's (`make tile-base`).
- The design review of the change and one more reader's review are in
  doc/design_review.rst (rows Q1 to Q5 and S1 to S5).
- The project's own checks pass at both grades but one (below).
- The top's final DEF, SHA-256
  a59f78c02b37677a7fb3e89a3052e096fa1d160eb16175ef98825f6914bef716, came
  out the same in the release build, the development build and CI on two clean clones with empty build folders (a87050f and aeddf87).

Open (signoff/pending):

- The tile's insertion, 133.8 ps against 120 ps. The plan derives a floor of
  about 131 ps for a fanout of 8 over 139 um of M4.
- The top's insertion, 250.3 ps against 230 ps, 15.3 ps more than release
  2.1's, since every tile branch now passes the tiles' gate. A gate for each
  tile in its riser's place would take back part of it (runs/power.rst).
- The own check `spare-overflow-mma_top` fails on the global route: 11 of the top's 42 spare groups stand on global-route cells that
  overflow by one to three tracks, ten of them not a pin register's only group
  within 30 um (release 2.1: 12 and ten). The detailed route is clean.

Known limitations:

- Setup at the grade is +10.1 ps at SS, on the `ro_ready` input to the
  store staging's count, against +39.8 ps in release 2.1's layout.
- The staging gates open on every edge with a row arriving or rows waiting,
  also where the row-out port or issue then holds the read back.
- The pacing costs rate where `ro_ready` falls on a fixed period while rows
  are held (integration notes, Row-out port), and the bench's
  `store_stream` run does not require the pacing: only its goal catches an
  unpaced RTL.
- With rows streaming while LOADs wait on the SRAM, each read turn costs the
  load port one edge: the bench's load stream takes 0.45 rows an offered
  edge.
- The load-guard proof runs the staging SRAM on the free clock, since with
  its gate the induction did not end in 15 minutes; `gate-proof` covers the
  gate.
- The kit's memories have no layout, so their cells in the GDS are empty, and
  their timing and power are estimates. A compiled macro saves part of its
  clock energy by itself when not enabled, so the memory savings are
  estimates too.
- The tile's utilization, 69.4%, lies 1.4 points over its 68% target, inside
  the 1.75 points that one row is worth.

Not checked: the block inside a chip, and the memories' real timing, power
and layout.

## Releases

Every release is a commit of this repository. To build one, check out its
commit in a clean clone and run `make signoff`, which rebuilds it from its
RTL and signs it off with that commit's configurations.

| Release | Commit | What it is |
|---|---|---|
| 1.0 | 1c335b6 | the tile and the top signed off at 1.45 GHz |
| 1.1 | 7046194 | clock distributions built by script at both levels |
| 1.2 | e57fa55 | the 1.55 GHz grade on the same layouts |
| 1.3 | be803d6 | spare cells at both levels |
| 1.4 | 5f05ab6 | load read turns, in metal on release 1.3's top |
| 2.0 | dad0927 | both levels anew with the read turns in the RTL and scan-ready spares |
| 2.1 | e349b31 | store pacing in metal on release 2.0's top |
| 3.0 | the commit of this README | memory and tile clock gates, idle power |

## Hand-off

`make handoff` builds release 2.0's tile under build/mma_tile/handoff/ and
release 3.0's top under build/mma_top/handoff/: the GDS (the top's with the
tiles merged in), the LEF, Liberty at SS, TT and FF, the netlist (the tile a
separate view), the SPEF, the SDC of each mode (the functional mode at both
grades), the clock's insertion delay at each corner, the list of spare cells
with their places and each spare flop's chain and position, the pin file
(flow/top/pins.csv) and a manifest that checks them and names the commit
that built them. The stage's stamp holds the commit, so a new commit writes
the views anew. The views are built, never committed. doc/integration.rst
gives what integration needs: views, clock and clock gates, port budgets,
reset, the load and row-out ports, scan, power, placement, memories, spare
cells and limitations.

## Building and testing

The test command is `make ci`. It runs the model's self-test, the checks'
bad inputs, both benches with coverage and mutants, the load-guard proof and
the clock-gate proofs, the layout at full size at both levels through
detailed routing and finish, the early sign-off of each placed level, the
floorplan and scan checks, the equivalence of each level's last netlist with
its RTL and the tile's DEF hash. It ends with a line `N passed, M failed`:
23 passed, 0 failed on a clean clone of aeddf87 (about 19 minutes of
steps), with the top's final DEF byte-identical to the release build's. A
first run on a clean clone of a87050f failed one step, the flow check on
the top (a false input hold miss, fixed in 23f24ef).

`make signoff` rebuilds every level from a clean checkout to GDS and runs the
sign-off command under all four configurations and the project's own checks.

The project needs the `signoff` command, which is the project's sign-off, and
the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with OpenROAD, Verilator, KLayout, SBY
with Yosys and z3, and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME`.

## Contents

| Folder | Holds |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module a file |
| `sim/` | simulation models of the SRAMs and the clock-gate cell |
| `model/` | the Python reference model, its case generator and the store pacing's cycle model |
| `tb/` | the self-checking top-level testbench |
| `tests/` | the tile's bench, generated cases, the idle-power bench, the load-guard and clock-gate proofs and the checks' bad inputs |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout scripts by level and stage, the pin file, pictures and hand-off |
| `scripts/` | the project's own checks, reports and the CI driver |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | the plan, the interface note, the design review and the integration notes |
| `runs/` | the run table and records, layout pictures and report excerpts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
