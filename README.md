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

**Release 2.1** is the commit that carries this README (tag `v2.1`). It
is release 2.0's top with one change made in metal on its spare cells: the
row-out port no longer idles behind a STORE stream. While the store staging
holds rows, STOREs and STATUSes issue only at every other edge, so held
rows leave one every two edges (interface note, Store staging). The tile,
the RTL and the bench in `rtl/` and `tb/` are release 2.0's and locked; the
change is a pair of patches in `eco/` and a layout stage on release 2.0's
rebuilt top (`flow/eco2`), signed off under `mma_top_eco2` and
`mma_top_eco2_1550` (runs/eco2.rst). The figures come from one `make
signoff` on a clean checkout of commit 2d372cc with an empty build folder,
which rebuilt both levels from the RTL to GDS (release 2.0's final DEFs,
byte for byte), laid the change on the top, gave SIGNOFF PASS under all six
configurations and ran the own checks. `signoff run --release` on each
configuration and `make handoff` ran on the same build from a clean
checkout of commit 2aed762, which adds the recorded figures; the hand-off
views were written anew there, so their manifest names 2aed762. Commits
after 2d372cc change no layout script, constraint, patch or bench: they add
documents, records, pictures and a fix to the path-class report. Excerpts of the reports are in
runs/mma_tile_signoff.txt, runs/mma_top_signoff.txt,
runs/mma_top_eco2_signoff.txt, runs/release.txt and runs/signoff.csv.
Release 2.0 and earlier stay buildable from their tags (`v1.0` to `v2.0`).

## Targets and results

Timing is at SS 0.63 V 100 C with 5% OCV and 20 ps setup uncertainty, hold
at SS and FF with 8 ps. The tile is signed off under `mma_tile` (1.45 GHz)
and `mma_tile_1550` (the grade), on one layout. The top column is release
2.1's changed top, signed off under `mma_top_eco2` and `mma_top_eco2_1550`;
where release 2.0's top (`mma_top`, `mma_top_1550`, the change's start)
differs, its figure follows as "2.0". Figures that count cells or area are
given with the spare cells and, in brackets, without them.

| Target | Specification | Tile | Top, release 2.1 |
|---|---|---|---|
| Setup at 1.45 GHz (689.6 ps) | >= 0 | +47.4 ps | +64.3 ps (2.0 +65.4) |
| Setup at the 1.55 GHz grade (645.1 ps) | >= 0 | +23.3 ps | +39.8 ps (2.0 +39.0) |
| Accumulate loop at SS, 1.45 and 1.55 GHz | >= 0 | +81.4 and +36.9 ps | |
| Hold at SS and FF | >= 0 | +22.6 / +7.6 ps | +22.0 / +7.0 ps |
| Scan shift at 10 ns, hold at FF | >= 0 | +7.6 ps | +7.0 ps |
| Flat timing across both levels, setup SS and hold FF | >= 0 | | +57.0 / +7.3 ps (2.0 +58.0 / +7.3), at the grade +23.3 / +7.3 ps |
| The change's paths: setup at SS, 1.45 and 1.55 GHz, hold at FF | >= 0 | | +102.7 and +58.2 ps, +37.6 ps |
| LOAD wait under a load stream (bench `load_stream`) | <= 3 edges | | 2 edges |
| Row-out wait with rows held (bench `store_stream`) | <= 10 edges | | 10 edges (2.0: 64) |
| Utilization on the final layout | 68% tile, 62% top | 69.4% (68.7%) | 62.3% (61.3%) of the south region's rows |
| Cell area (sign-off) | | 2,953.4 um2 (2,920.6) | 5,358.8 um2 (5,275.5) |
| Synthesized cells against the planned 72,000 and 50,000, and placed cells | at most 1.5 times the plan | 15,992; placed 18,707 (18,455) | 20,658 from the patched RTL (2.0 20,766); placed 31,890 (31,218) |
| Spare cells | 1 to 2% of cell area | 18 groups, 252 cells, 32.8 um2 (1.1%) | 42 groups, 672 cells, 83.3 um2 (1.6%), 6 of them used |
| Die area (locked goal) | 4,000 to 4,450 and 56,000 to 62,000 um2 | 4,428 um2 | 61,827 um2 |
| Static IR drop, worst rail, 1.45 GHz | 0.5% tile, 2.5% top, 3% in all | 0.39% | 2.03%, 2.43% in all |
| Static IR drop, worst rail, 1.55 GHz | the same | 0.42% | 2.17%, 2.59% in all |
| SLVT share | <= 32% of cells | 25.3% (25.6%) | 10.0% (10.2%) |
| Scan | full scan, chains <= 1,500 flops | four chains of 773 to 788 | 38 chains: the tiles' 32 and six of 1,172 to 1,209; all 32,148 flops, 372 of them spare |
| Routing layers | tiles to M5, top to M7, M8 and M9 power | M5 | M7, supplies to M9 |
| Outline | 1.25:1, pins on the south edge | 278 x 15.93 um strip | 278 x 222.4 um, 1.250 |
| Channels between tiles | <= 10 um | | 2.55 um |
| Clock insertion at SS (sign-off) | tile 120 ps, top 230 ps | 133.8 ps (open) | 235.0 ps (open) |
| Clock skew at SS, slew at TT | slew <= 60 ps | 27.8 ps, 26.4 ps | 26.6 ps, 29.4 ps |
| Hold cells | <= 500 tile, <= 4,000 top | 207 | 3,021 |
| Power on the sustained workload, TT, 1.45 and 1.55 GHz | | 20.0 and 21.3 mW | 252.2 and 267.7 mW |
| Throughput (bench `test=workload`) | 8 x lanes INT8, lanes INT16 MACs a cycle | 32 and 8 a tile | 256 and 32 at 32 lanes |
| Latency from issue to the array | <= 10 cycles | | 6, 7 for INT16 |

The SRAMs' Liberty is typical only, so the top's figures on SRAM paths, its
memory power (3 mW a memory) and its IR drop are estimates. The top's power
counts each tile at the power of the tile's own workload run at the same
grade, which keeps the tile busy every cycle. The worst path of each class at
both grades is in runs/path_classes.txt, and the spare map in
doc/integration.rst.

## Changes since 2.0

- Store pacing (interface note, Store staging; plan, Store pacing in
  metal). While the store staging held rows at the last edge, STOREs and
  STATUSes issue only at edges where a toggle register is high. The longest
  wait with `ro_valid` low, `ro_ready` high and rows held falls from 64
  edges to 10 (bench `store_stream`, goal `bench_store_wait_max` at most
  10), and held rows leave one every two edges. A cycle model
  (model/store_pacing.py) searches every reachable state for the bounds.
- The change is made in metal on release 2.0's rebuilt top: a NAND2 of the
  spare group by the store staging, and an AO22, an inverter, a NOR2 and
  both scan flops of the group by issue. The flops keep their clock leaf,
  scan enable and chain, so the block keeps full scan with every chain as it
  was. No cell is added, removed, resized or moved; 14 nets change, all
  below M5, and every layer from M5 up is as release 2.0 left it.
- The change's stage keeps the wires of the net that loses pins but for the
  branches to those pins, and holds every routed net near the change as
  special wiring while the new wires are routed, so that no other net moves.
- The held flag is registered beside issue, since the store staging lies
  about 50 um away: taken straight into the slot check, it left a path
  129 ps short at the grade.
- New own checks on the changed top: its scan chains and scan shift, the
  four-state reset, flat timing and summed drop at both grades, its views,
  its spare map with the used cells marked, and the before figures of the
  store stream on release 2.0's RTL, which must fail the goal.
- Path classes gain the paths through the change's nets, and a table of
  hold at FF for the changed top.

## Status

Closed:

- Both levels sign off under all six configurations, in both modes
  (`func`, `shift`) at SS, TT and FF, and meet the release bars
  (runs/release.txt): the tile under `mma_tile` and `mma_tile_1550`,
  release 2.0's top under `mma_top` and `mma_top_1550`, and release 2.1's
  top under `mma_top_eco2` and `mma_top_eco2_1550`, whose frozen table holds
  ports, pins, pin order, outline, placement, base layers, the clock tree and
  every layer from M5 to M9 against release 2.0's top.
- The store pacing meets its goal: the longest wait of the row-out port with
  rows held is 10 edges against 64 on release 2.0's RTL, and held rows leave
  one every two edges (0.48 rows an edge with rows held, against 0.47, in the
  bench's mixed stream). The top's other eleven bench runs pass on the
  patched RTL, with the workload's INT8 and INT16 rates unchanged (256 and
  32 MACs a cycle), mutants (100%) and coverage.
- Full scan at both levels after the change: 3,125 of 3,125 flops in each
  tile and 32,148 of 32,148 in the block, 7,148 of 7,148 of them in the
  top's own six chains, with the scan-shift simulation through all 38
  chains on the changed netlist.
- The changed netlist is proved equal to the patched RTL, and its four-state
  reset check passes with the two new registers.
- The project's own checks pass at both grades but one (below).
- Two readers reviewed the change: the plan's reader (rows P1 to P3 of
  doc/design_review.rst) and a reader with only the requirements and the
  change's section of the interface note (rows R1 to R8).
- Three builds of the changed top at eight threads (the release build, the
  development build and CI's) gave one final DEF, SHA-256
  8d3d20883d8622a84feec909667df56756965c3e41018e290bc72f07954d371a, on
  release 2.0's top, 827f6ad56ef1b34d7cdf1ee71bae49ba374d7f6e103ac1355f437cacfcea00c5.

Open (signoff/pending):

- The tile's insertion, 133.8 ps against 120 ps. The plan derives a floor of
  about 131 ps for a fanout of 8 over 139 um of M4.
- The top's insertion, 235.0 ps against 230 ps, the same on release 2.1's
  top, whose clock tree is release 2.0's.
- The own check `spare-overflow-mma_top` fails on release 2.0's global
  route: 12 of the top's 42 spare groups stand on global-route cells that
  overflow by one or two tracks, ten of them not a pin register's only group
  within 30 um. Neither group that release 2.1 uses is among them, and the
  change's detailed route is clean.

Known limitations:

- The pacing costs rate where `ro_ready` falls on a fixed period while rows
  are held: with one low edge in 6, rows leave at 1/3 or 1/2 an edge by the
  pacing's phase, against 1/2 in release 2.0, and with `ro_ready` toggling
  every edge at 2/7 or 1/2. While rows are held, a repeating command group
  of odd length with a STORE loses an edge (integration notes, Row-out
  port).
- The bench's `store_stream` run does not require the pacing: an unpaced
  RTL passes its row checks and fails only the wait goal. Its rates with
  periodic `ro_ready` lows are printed, not checked, and it has no reset in
  mid-stream.
- The change leaves group r3c7, the one by issue, with two NAND2, a NOR2,
  an inverter, two buffers, an AOI21, an OAI21 and an XOR2 and no flop.
  Group r1c7 keeps every cell but one NAND2.
- With rows streaming while LOADs wait on the SRAM, each read turn costs the
  load port one edge: the bench's load stream takes 0.45 rows an offered
  edge, while its LOADs wait 2 edges at most.
- The kit's memories have no layout, so their cells in the GDS are empty, and
  their timing and power are estimates.
- The tile's utilization, 69.4%, lies 1.4 points over its 68% target, inside
  the 1.75 points that one row is worth.
- The shortest path into a tile's `rst_n` (of `u_tile0`) lies 3.4 ps above
  the tile's 25 ps minimum input delay, inside the 5 ps margin that the plan
  keeps between the levels; flat hold across both levels passes.
- The top's worst drop is a single tree buffer at a row's end beside the
  load memory; a strap along the memories' edges would be the next fix.
- `make signoff SIGNOFF_ARGS=--record` changes runs/signoff.csv before its
  own checks build the hand-off views, so views built there name their
  commit "with local changes". The stage's stamp does not hold the commit, so the release
  views were removed and written anew by `make handoff` on the clean
  checkout 2aed762.

Not checked: the block inside a chip, and the memories' real timing, power
and layout.

## Hand-off

`make handoff` builds release 2.0's tile under build/mma_tile/handoff/ and
release 2.1's top under build/mma_top_eco2/handoff/: the GDS (the top's
with the tiles merged in), the LEF, Liberty at SS, TT and FF, the netlist
(the tile a separate view), the SPEF, the SDC of each mode (the functional
mode at both grades), the clock's insertion delay at each corner, the list
of spare cells with their places, each spare flop's chain and position and
the cells that release 2.1 uses marked `used`, the pin file
(flow/top/pins.csv) and a manifest that checks them and names the commit
that built them. The views are built, never committed. doc/integration.rst
gives what integration needs: views, clock, port budgets, reset, the load
and row-out ports, scan, power, placement, memories, spare cells and
limitations.

## Building and testing

The test command is `make ci`. It runs the model's self-test, the checks'
bad inputs, both benches with coverage and mutants, the load-guard proof,
release 2.1's patched copies and their bench, the layout at full size at
both levels through detailed routing and finish, the early sign-off of each
placed level, the floorplan and scan checks, the change's layout stage on the
rebuilt release 2.0 top with its wiring and scan checks, and the equivalence
of each level's last netlist, the changed top's too, with its RTL. It ends
with a line `N passed, M failed`: 27 passed, 0 failed on clean clones of
2d372cc (about 22 minutes of steps beside the release build) and of 58e69b4
(about 20 minutes alone), with final DEFs byte-identical to the release
build's.

`make signoff` rebuilds every level from a clean checkout to GDS, lays
release 2.1's change on the top, and runs the sign-off command under all six
configurations and the project's own checks.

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
| `eco/` | release 2.1's patches to copies of the RTL and the bench |
| `tests/` | the tile's bench, generated cases, the load-guard proof and the checks' bad inputs |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout scripts by level and stage, release 2.1's change stage, the pin file, pictures and hand-off |
| `scripts/` | the project's own checks, reports and the CI driver |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | the plan, the interface note, the design review and the integration notes |
| `runs/` | the run table and records, layout pictures and report excerpts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
