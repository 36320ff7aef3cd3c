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

**Release 2.0** is the commit that carries this README (tag `v2.0`). It
lays both levels out anew with release 1.4's function in the RTL: LOADs do
not wait behind a load stream, since the load staging takes read turns
(interface note, Load staging). Every flop of both levels is in a scan
chain, the spare flops included, which are scan flops that a later
metal-only change can take without leaving the chains. Five findings of
release 1.3's base layers were worked at their causes (runs/base_2_0.rst).
The figures come from one `make signoff` on a clean checkout of commit
d0096ff with an empty build folder, which rebuilt both levels from the RTL
to GDS, gave SIGNOFF PASS under all four configurations and ran the own
checks. `signoff run --release` on each configuration and `make handoff`
ran on the same build from a clean checkout of commit b50d0a6. Commits
after d0096ff change no layout script, constraint, RTL or bench: they add
documents, records, pictures and a comment. A second clean build of d0096ff
gave byte-identical final DEFs at both levels. Excerpts of the reports are
in runs/mma_tile_signoff.txt, runs/mma_top_signoff.txt, runs/release.txt
and runs/signoff.csv. Release 1.4 and earlier stay buildable from their
tags (`v1.0` to `v1.4`); release 1.4's metal-only change, with its patches
and its `mma_top_eco1` configurations, lives only there.

## Targets and results

Timing is at SS 0.63 V 100 C with 5% OCV and 20 ps setup uncertainty, hold
at SS and FF with 8 ps. The tile is signed off under `mma_tile` (1.45 GHz)
and `mma_tile_1550` (the grade), the top under `mma_top` and `mma_top_1550`,
on the same layouts. Figures that count cells or area are given with the
spare cells and, in brackets, without them.

| Target | Specification | Tile | Top |
|---|---|---|---|
| Setup at 1.45 GHz (689.6 ps) | >= 0 | +47.4 ps | +65.4 ps |
| Setup at the 1.55 GHz grade (645.1 ps) | >= 0 | +23.3 ps | +39.0 ps |
| Accumulate loop at SS, 1.45 and 1.55 GHz | >= 0 | +81.4 and +36.9 ps | |
| Hold at SS and FF | >= 0 | +22.6 / +7.6 ps | +22.0 / +7.0 ps |
| Scan shift at 10 ns, hold at FF | >= 0 | +7.6 ps | +7.0 ps |
| Flat timing across both levels, setup SS and hold FF | >= 0 | | +58.0 / +7.3 ps, at the grade +23.3 / +7.3 ps |
| LOAD wait under a load stream (bench `load_stream`) | <= 3 edges | | 2 edges |
| Utilization on the final layout | 68% tile, 62% top | 69.4% (68.7%) | 62.3% (61.3%) of the south region's rows |
| Cell area (sign-off) | | 2,953.4 um2 (2,920.6) | 5,358.8 um2 (5,275.5) |
| Synthesized cells against the planned 72,000 and 50,000, and placed cells | at most 1.5 times the plan | 15,992; placed 18,707 (18,455) | 20,766; placed 31,890 (31,218) |
| Spare cells | 1 to 2% of cell area | 18 groups, 252 cells, 32.8 um2 (1.1%) | 42 groups, 672 cells, 83.3 um2 (1.6%) |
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

## Changes since 1.4

- The load staging's read turn is in the RTL, byte for byte as release 1.4's
  patch wrote it, and the patched bench is the bench. Both are locked. The
  top's configurations carry the goal of at most three edges of LOAD wait
  (2 measured). eco/, flow/eco1 and the `mma_top_eco1` configurations are
  retired. The read-turn register is now a scan flop in a chain.
- Spare flops are SDFHx1 scan flops: clocked from the ungated register tree,
  scan enable on `scan_en`, only the data tied, stitched into the chains and
  dont-touch once the chains are laid. The spare list gives each flop's
  chain and position, and the integration notes give the rules for taking
  one. The tile's groups drop a BUFx4f and an inverter to fit the wider
  flops in its rows.
- The scan check counts every flop, spare flops apart, and fails on any
  outside a chain. The spare check holds spare flops to their clock, scan
  enable, chain and tie.
- The tile's groups keep 1 um off the near-critical loop paths, and a group
  that leaves its window, an area without a group or a cell out of reach
  stops the build.
- The top's port strip groups get placement room, and an own check holds
  the groups on overflowing global-route cells to the plan's rule.
- The top's SLVT caps bind (6% at placement, 10% after), clock cells are
  never swapped by the cap, and the cap's slack thresholds are read in ps.
- The register balance keeps the top's registers ahead of the tiles', and a
  fine trim moves its delay buffers between flavors of one footprint.
- Clock cells stand only under straps clear of the memories, never two on a
  strap in neighbouring rows; memory clock buffers are BUFx6f, and chains
  from one tap stand two rows apart.

## Status

Closed:

- Both levels sign off under all four configurations, in both modes
  (`func`, `shift`) at SS, TT and FF, and meet the release bars
  (runs/release.txt).
- Full scan at both levels: 3,125 of 3,125 flops in each tile and 32,148 of
  32,148 in the block, with the scan-shift simulation through all 38 chains.
- The project's own checks pass at both grades but one (below): scan shift,
  the four-state reset check, flat timing across both levels, the summed IR
  drop, the load-guard proof, the views checks and the spare checks.
- The top-level bench passes all twelve runs on the locked RTL, with
  mutants and coverage; the tile's own bench passes its runs.
- Findings of release 1.3's base layers (runs/base_2_0.rst): the loop
  regains 4.0 ps (+81.4 and +36.9 ps; release 1.2 +85.0 and +40.5 ps, and
  the rest is not the groups'); the drop peak of two stacked BUFx12f is
  gone (2.31% to 2.17% at the grade); the top's insertion is 235.0 ps, under release 1.2's
  252.0 ps; the top's SLVT caps bind (12.3% to 10.0%, leakage 1.130 to
  1.116 mW); the tile's outline and die area are unchanged.
- Two readers with only the requirements and the plan reviewed the new
  base's plan; rows N1 to N5 and M1 to M10 of doc/design_review.rst give the
  fixes and what covers each.

Open (signoff/pending):

- The tile's insertion, 133.8 ps against 120 ps. The plan derives a floor of
  about 131 ps for a fanout of 8 over 139 um of M4.
- The top's insertion, 235.0 ps against 230 ps.
- The own check `spare-overflow-mma_top` fails: 12 of the top's 42 spare
  groups stand on global-route cells that overflow by one or two tracks,
  ten of them not a pin register's only group within 30 um (release 1.3 and
  1.4: ten). Room around the port strip's groups and moving groups after
  the global route were tried (runs/base_2_0.rst); the count moves with
  each layout. The detailed route is clean.

Known limitations:

- The store staging still gives its SRAM's writes priority, so back-to-back
  STOREs while `ro_ready` is low can fill it (plan, Known limitations).
- With rows streaming while LOADs wait on the SRAM, each read turn costs the
  load port one edge: the bench's load stream takes 0.45 rows an offered
  edge, while its LOADs wait 2 edges at most.
- The kit's memories have no layout, so their cells in the GDS are empty, and
  their timing and power are estimates.
- The tile's utilization, 69.4%, lies 1.4 points over its 68% target, inside
  the 1.75 points that one row is worth.
- The shortest path into a tile's `rst_n` (of `u_tile0`) lies 3.4 ps above
  the tile's 25 ps minimum input delay, inside the 5 ps margin that the plan
  keeps between the levels; flat hold across both levels passes at +7.3 ps
  (integration notes, Known limitations).
- The block's hand-off views were written by the own checks' views run on
  the release build, so their manifest names commit d0096ff with local
  changes (the figures file that `make signoff --record` writes).
- The top's port-buffer views differ from its own timing by up to 4.8 ps
  (`rst_n`, hold at FF), within the 13.8 ps tolerance; release 1.4's worst
  was 0.8 ps in setup.
- The top's worst drop is now a single tree buffer at a row's end beside
  the load memory; a strap along the memories' edges would be the next fix.
- The top's layout scatters from run to run: trial builds of one flow read
  61.5% to 64.5% of the rows and 6 to 12 groups on overflowing cells.

Not checked: the block inside a chip, and the memories' real timing, power
and layout.

## Hand-off

`make handoff` builds release 2.0's tile under build/mma_tile/handoff/ and
its top under build/mma_top/handoff/: the GDS (the top's with the tiles
merged in), the LEF, Liberty at SS, TT and FF, the netlist (the tile a
separate view), the SPEF, the SDC of each mode (the functional mode at both
grades), the clock's insertion delay at each corner, the list of spare cells
with their places and each spare flop's chain and position, the pin file
(flow/top/pins.csv) and a manifest that checks them. The views are built,
never committed. doc/integration.rst gives what integration needs: views,
clock, port budgets, reset, scan, power, placement, memories, spare cells
and limitations.

## Building and testing

The test command is `make ci`. It runs the model's self-test, the checks'
bad inputs, both benches with coverage and mutants, the load-guard proof, the
layout at full size at both levels through detailed routing and finish, the
early sign-off of each placed level, the floorplan and scan checks, and the
equivalence of each level's last netlist with the RTL. It ends with a line
`N passed, M failed`: 21 passed, 0 failed on a clean clone of d0096ff, in
about 21 minutes of steps at six threads beside the release build.

`make signoff` rebuilds every level from a clean checkout to GDS and runs the
sign-off command under all four configurations and the project's own
checks.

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
