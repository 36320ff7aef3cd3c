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

**Release 1.2** is the commit that carries this README (tag `v1.2`). It adds
a 1.55 GHz grade (645.1 ps) on the same layouts: both levels are laid out
with the grade's constraints and signed off under four configurations, the
specification's `mma_tile` and `mma_top` and the grade's `mma_tile_1550` and
`mma_top_1550`. Its figures come from one `make signoff` on a clean checkout
of commit 9bd7e0f with an empty build folder, which rebuilt both levels from
the RTL to GDS and gave SIGNOFF PASS under all four configurations and a
pass of every own check at both grades, and from `signoff run --release` on
each configuration and `make handoff` on the same build. Later commits
change only documents, records and two report scripts (path classes and
power groups), none of the flow's inputs. The RTL is frozen
at commit fa08c47. Excerpts of the reports are in runs/mma_tile_signoff.txt,
runs/mma_top_signoff.txt, runs/release.txt and runs/signoff.csv, and the
grade's work is recorded in runs/speed_grade.rst. Releases 1.0 and 1.1 stay
buildable from their tags.

## Targets and results

Timing is at SS 0.63 V 100 C with 5% OCV and 20 ps setup uncertainty, hold
at SS and FF with 8 ps. Hold, area, clock and drop figures other than power
are the same under both grades, since the layouts are.

| Target | Specification | Tile | Top |
|---|---|---|---|
| Setup at 1.45 GHz (689.6 ps) | >= 0 | +41.4 ps | +56.4 ps |
| Setup at the 1.55 GHz grade (645.1 ps) | >= 0 | +24.5 ps | +28.9 ps |
| Accumulate loop at SS, 1.45 and 1.55 GHz | >= 0 | +85.0 and +40.5 ps | |
| Hold at SS and FF | >= 0 | +20.6 / +8.1 ps | +21.4 / +6.9 ps |
| Scan shift at 10 ns, hold at FF | >= 0 | +8.1 ps | +6.9 ps |
| Flat timing across both levels, setup SS and hold FF | >= 0 | | +56.8 / +6.9 ps, at the grade +24.5 / +6.9 ps |
| Utilization on the final layout | 68% tile, 62% top | 68.4% | 62.3% of the south region's rows |
| Die area (locked goal) | 4,000 to 4,450 and 56,000 to 62,000 um2 | 4,428 um2 | 61,827 um2 |
| Static IR drop, worst rail, 1.45 GHz | 0.5% tile, 2.5% top, 3% in all | 0.43% | 1.72%, 2.15% in all |
| Static IR drop, worst rail, 1.55 GHz | the same | 0.46% | 1.83%, 2.29% in all |
| SLVT share | <= 32% of cells | 26.2% | 9.4% |
| Scan chains | <= 1,500 flops | four of 763 to 781 | 38: the tiles' 32 and six of 1,158 to 1,193 |
| Routing layers | tiles to M5, top to M7, M8 and M9 power | M5 | M7, supplies to M9 |
| Outline | 1.25:1, pins on the south edge | 278 x 15.93 um strip | 278 x 222.4 um, 1.250 |
| Channels between tiles | <= 10 um | | 2.60 um |
| Clock insertion at SS (sign-off) | tile 120 ps, top 230 ps | 138.9 ps (open) | 252.0 ps (open) |
| Clock skew at SS, slew at TT | slew <= 60 ps | 27.5 ps, 30.8 ps | 29.5 ps, 31.5 ps |
| Hold cells | <= 500 tile, <= 4,000 top | 289 | 3,186 |
| Power on the sustained workload, TT, 1.45 and 1.55 GHz | | 20.1 and 21.4 mW | 263.3 and 267.9 mW |
| Throughput (bench `test=workload`) | 8 x lanes INT8, lanes INT16 MACs a cycle | 32 and 8 a tile | 256 and 32 at 32 lanes |
| Latency from issue to the array | <= 10 cycles | | 6, 7 for INT16 |

The SRAMs' Liberty is typical only, so the top's figures on SRAM paths, its
memory power (3 mW a memory) and its IR drop are estimates. The top's power
counts each tile at the power of a tile's own workload run, which keeps the
tile busy every cycle. The top's 1.45 GHz run took the tile run that its
levels check found in the sign-off folder, the grade's (21.4 mW a tile,
against 20.1 mW at 1.45 GHz), so its power and drop are about 11 mW high. The worst path of each class
at both grades is in runs/path_classes.txt.

## Changes since 1.1

- The 1.55 GHz grade: the constraints take `GRADE` (period, the top's port
  budgets of 259 and 290 ps, the tile's maxima at their share of the period),
  both levels are synthesized and laid out at the grade, and `make signoff`
  runs the four configurations and the own checks at both grades. CI checks
  the grade's configurations against the lock (plan, 1.55 GHz grade).
- Setup at the grade closes by synthesis at the grade's period, which
  rebuilds the tile's loop carry as a prefix, and by SLVT in the top's
  repairs after the tree. The copies of the gates on `op_valid` and
  `ld_valid` take their enable over a tree of their own.
- The top's grid: an M5 pair in every channel between memories, clock cells
  under straps, M8 pairs at 6.0 um. The top's drop at the grade fell from
  3.51% on the first grade layout to 1.83%.
- The block's views check passes: each port's buffer stands at its pin (the
  worst difference fell from 14.0 to 0.8 ps).
- The tile's minimum input delays are set by pin group from the block's
  shortest paths less 5 ps, and the flow reads its constraints again once
  wires are estimated or extracted, so that its port reference matches
  sign-off's.
- The eco stage balances the tile pins and the top's registers in two rounds
  on extracted wires: the release build lands at +1.5 ps and a run with
  2.65 um channels at -0.3 ps, within the plan's 7.5 ps.
- The tile keeps 57 rows under the die area's goal (68.4%), and the channels
  are 2.60 um, where the top's rows come out at 62.3%.

## Status

Closed:

- Both levels sign off under all four configurations, in both modes
  (`func`, `shift`) at SS, TT and FF, and meet the release bars.
- The project's own checks pass at both grades where they read the
  functional constraints: scan shift through all 38 chains of the top and the
  four of the tile, the four-state reset check, flat timing across both levels
  in both modes at SS and FF, the summed IR drop, the load-guard proof
  (tests/formal), and both levels' views checks.
- The top-level bench passes all twelve runs and the tile's own bench its
  runs, unchanged (the benches are locked).
- Release 1.1's open rows on the block's views and the tile's minimum delays
  are closed; the tile-pin balance repeats within its half step on two runs,
  and every record that the release cites names the clean commit it came
  from.
- The hold-cell targets are met at both levels, and the outline stays inside
  the die-area goals.

Open (signoff/pending):

- The tile's insertion, 138.9 ps against 120 ps. The plan derives a floor of
  about 131 ps for a fanout of 8 over 139 um of M4.
- The top's insertion, 252.0 ps against 230 ps. The top's registers wait for
  the tiles, and with the specification's BUFx4 at the clock pin the plan's
  floor is about 247 ps.

Known limitations:

- The staging SRAMs give writes priority, so a sustained load stream delays
  LOADs until the staging fills (plan, Known limitations).
- The kit's memories have no layout, so their cells in the GDS are empty, and
  their timing and power are estimates.
- The tile's drop at the grade, 0.46%, leaves 0.04 points of its 0.5% share.
- The tile pins spread over 10 ps, since a trim buffer ahead of a riser
  takes about 20 ps.

Not checked: the block inside a chip, and the memories' real timing, power
and layout.

## Hand-off

`make handoff` builds, under build/LEVEL/handoff/, the GDS (the top's with
the tiles merged in), the LEF, Liberty at SS, TT and FF, the netlist (the tile
a separate view), the SPEF, the SDC of each mode (the functional mode at both grades), the clock's insertion delay
at each corner, the pin file (flow/top/pins.csv) and a manifest that checks
them. The views are built, never committed. doc/integration.rst gives what
integration needs: views, clock, port budgets, reset, scan, power, placement,
memories and limitations.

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
