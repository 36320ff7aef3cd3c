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

**Release 1.3** is the commit that carries this README (tag `v1.3`). It adds
groups of spare cells at both levels for metal-only changes (18 in the tile,
42 at the top), keeps the 1.55 GHz grade on the same layouts, and signs off
both levels under the four configurations, the specification's `mma_tile`
and `mma_top` and the grade's `mma_tile_1550` and `mma_top_1550`. Its
figures come from one `make signoff` on a clean checkout of commit 4c26484
with an empty build folder, which rebuilt both levels from the RTL to GDS
and gave SIGNOFF PASS under all four configurations, and from the own checks,
`signoff run --release` on each configuration and `make handoff` on the same
build from a clean checkout of commit 7642425. Commits after 4c26484 change
no layout script, constraint or RTL file: they add the spare flop's model to
the scan-shift simulation (whose first run could not start without it),
records and documents. The RTL is frozen at commit
fa08c47. Excerpts of the reports are in runs/mma_tile_signoff.txt,
runs/mma_top_signoff.txt, runs/release.txt and runs/signoff.csv, and the
release's work is recorded in runs/spare_cells.rst. Releases 1.0 to 1.2 stay
buildable from their tags.

## Targets and results

Timing is at SS 0.63 V 100 C with 5% OCV and 20 ps setup uncertainty, hold
at SS and FF with 8 ps. Hold, area, clock and drop figures other than power
are the same under both grades, since the layouts are. Figures that count
cells or area are given with the spare cells and, in brackets, without them.

| Target | Specification | Tile | Top |
|---|---|---|---|
| Setup at 1.45 GHz (689.6 ps) | >= 0 | +51.0 ps | +50.4 ps |
| Setup at the 1.55 GHz grade (645.1 ps) | >= 0 | +27.1 ps | +22.9 ps |
| Accumulate loop at SS, 1.45 and 1.55 GHz | >= 0 | +77.4 and +32.9 ps | |
| Hold at SS and FF | >= 0 | +19.0 / +7.0 ps | +21.4 / +6.7 ps |
| Scan shift at 10 ns, hold at FF | >= 0 | +7.0 ps | +6.7 ps |
| Flat timing across both levels, setup SS and hold FF | >= 0 | | +50.0 / +5.7 ps, at the grade +22.5 / +5.7 ps |
| Utilization on the final layout | 68% tile, 62% top | 69.7% (68.9%) | 61.9% (61.1%) of the south region's rows |
| Cell area (sign-off) | | 2,964.7 um2 (2,931.6) | 5,329.7 um2 (5,252.5) |
| Synthesized cells against the planned 72,000 and 50,000, and placed cells | at most 1.5 times the plan | 15,992; placed 18,680 (18,392) | 20,860; placed 30,921 (30,249) |
| Spare cells | 1 to 2% of cell area | 18 groups, 288 cells, 33.1 um2 (1.1%) | 42 groups, 672 cells, 77.2 um2 (1.4%) |
| Die area (locked goal) | 4,000 to 4,450 and 56,000 to 62,000 um2 | 4,428 um2 | 61,827 um2 |
| Static IR drop, worst rail, 1.45 GHz | 0.5% tile, 2.5% top, 3% in all | 0.42% | 2.17%, 2.59% in all |
| Static IR drop, worst rail, 1.55 GHz | the same | 0.45% | 2.31%, 2.76% in all |
| SLVT share | <= 32% of cells | 26.1% (26.4%) | 12.3% (12.5%) |
| Scan chains | <= 1,500 flops | four of 761 to 791 | 38: the tiles' 32 and six of 1,158 to 1,197 |
| Routing layers | tiles to M5, top to M7, M8 and M9 power | M5 | M7, supplies to M9 |
| Outline | 1.25:1, pins on the south edge | 278 x 15.93 um strip | 278 x 222.4 um, 1.250 |
| Channels between tiles | <= 10 um | | 2.55 um |
| Clock insertion at SS (sign-off) | tile 120 ps, top 230 ps | 137.9 ps (open) | 255.9 ps (open, 3.9 ps over release 1.2) |
| Clock skew at SS, slew at TT | slew <= 60 ps | 28.0 ps, 29.1 ps | 24.1 ps, 29.3 ps |
| Hold cells | <= 500 tile, <= 4,000 top | 302 | 2,625 |
| Power on the sustained workload, TT, 1.45 and 1.55 GHz | | 20.3 and 21.7 mW | 254.6 and 270.2 mW |
| Throughput (bench `test=workload`) | 8 x lanes INT8, lanes INT16 MACs a cycle | 32 and 8 a tile | 256 and 32 at 32 lanes |
| Latency from issue to the array | <= 10 cycles | | 6, 7 for INT16 |

The SRAMs' Liberty is typical only, so the top's figures on SRAM paths, its
memory power (3 mW a memory) and its IR drop are estimates. The top's power
counts each tile at the power of the tile's own workload run at the same
grade, which keeps the tile busy every cycle. The worst path of each class at
both grades is in runs/path_classes.txt, and the spare map in
doc/integration.rst.

## Changes since 1.2

- Spare cells: groups of two NAND2, two NOR2, two inverters, two buffers,
  AOI21, OAI21, XOR2, AO22 (a mux with an inverter) and two flops, with two
  tie cells, created after global placement and held in place, inputs tied
  and outputs open (plan, Spare cells). Every logic cell has a group within
  20 um in the tile and 30 um at the top (`make spares-mma_tile
  spares-mma_top`), and `make handoff` lists every spare with its place.
- The top's channel is 2.55 um, two rows more for the south region, so that
  the top stays at 62% with its spares.
- The 1.45 GHz top reads the tile's own 1.45 GHz run for its levels check and
  power; release 1.2's counted each tile at the grade's run, about 11 mW
  high in all.
- `scan_en` into the tile has a minimum input delay of 25 ps, 5 ps under its
  shortest path on the release 1.2 layouts as the pin-group rule asks.
- Two builds from clean checkouts at eight threads give byte-identical final
  DEFs at both levels (runs/spare_cells.rst gives the hashes).

## Status

Closed:

- Both levels sign off under all four configurations, in both modes
  (`func`, `shift`) at SS, TT and FF, and meet the release bars.
- The project's own checks pass at both grades where they read the
  functional constraints: scan shift through all 38 chains of the top and the
  four of the tile, the four-state reset check, flat timing across both levels
  in both modes at SS and FF, the summed IR drop, the load-guard proof
  (tests/formal), both levels' views checks and both levels' spare checks.
- The top-level bench passes all twelve runs and the tile's own bench its
  runs, unchanged (the benches are locked).
- Release 1.2's rows: the 1.45 GHz top reads its own tile run, `scan_en`
  clears its minimum by 12.4 ps and every tile input by at least 6.1 ps, and the speed-grade
  record and the plan's loop estimate are corrected.
- The hold-cell targets are met at both levels, and the outline stays inside
  the die-area goals.

Open (signoff/pending):

- The tile's insertion, 137.9 ps against 120 ps. The plan derives a floor of
  about 131 ps for a fanout of 8 over 139 um of M4.
- The top's insertion, 255.9 ps against 230 ps, and 3.9 ps over release 1.2's
  252.0 ps, which this release was to keep. The top's registers wait for the
  tiles, and with the specification's BUFx4 at the clock pin the plan's floor
  is about 247 ps. The balance of the top's registers against the tiles' moves
  in steps of about 15 ps and lands anywhere within half a step: this build
  put the top's registers 1.3 ps after the tiles', where release 1.2's put
  them 1.5 ps before.

Known limitations:

- The staging SRAMs give writes priority, so a sustained load stream delays
  LOADs until the staging fills (plan, Known limitations).
- The kit's memories have no layout, so their cells in the GDS are empty, and
  their timing and power are estimates.
- The top's drop rose from 1.72% to 2.17% (2.31% at the grade, 0.19 points
  under its share), at a tree buffer and a memory clock buffer that stand
  one above the other beside the store memory.
- The tile's utilization, 69.7%, lies 1.7 points over its 68% target, inside
  the 1.75 points that one row is worth but with 0.05 points to spare.
- Ten of the top's 42 groups, four of them in the port strip, stand on
  global-route cells that overflow by one to three tracks
  (runs/spare_cells.rst); the wire demand that picks their place is read
  before the tree and hold repair.
- The accumulate loop lost 7.6 ps against release 1.2 (+77.4 and +32.9 ps),
  and its worst path ends 1.8 um from a spare group: the window rule names no
  keep-out for the loop's registers.
- The tile pins spread over 10 ps, since a trim buffer ahead of a riser
  takes about 20 ps.

Not checked: the block inside a chip, the memories' real timing, power and
layout, and a metal-only change on the spare cells (none has been made).

## Hand-off

`make handoff` builds, under build/LEVEL/handoff/, the GDS (the top's with
the tiles merged in), the LEF, Liberty at SS, TT and FF, the netlist (the tile
a separate view), the SPEF, the SDC of each mode (the functional mode at both grades), the clock's insertion delay
at each corner, the list of spare cells with their places, the pin file
(flow/top/pins.csv) and a manifest that checks them. The views are built, never committed. doc/integration.rst gives what
integration needs: views, clock, port budgets, reset, scan, power, placement,
memories, spare cells and limitations.

## Building and testing

The test command is `make ci`. It runs the model's self-test, the checks'
bad inputs, both benches with coverage and mutants, the load-guard proof, the
layout at full size at both levels through detailed routing and finish, the
early sign-off of each placed level, the floorplan and scan checks, and the
equivalence of each level's last netlist with the RTL. It ends with a line
`N passed, M failed`.

`make signoff` rebuilds every level from a clean checkout to GDS and runs the
sign-off command under each level's configurations at both grades and the
project's own checks.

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
| `model/` | the Python reference model and its case generator |
| `tb/` | the self-checking top-level testbench |
| `tests/` | the tile's bench, generated cases, the load-guard proof and the checks' bad inputs |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout scripts by level and stage, the pin file, pictures and hand-off |
| `scripts/` | the project's own checks, reports and the CI driver |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | the plan, the interface note, the design review and the integration notes |
| `runs/` | the run table and records, layout pictures and report excerpts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
