# Figwort-MMA

Figwort-MMA is the widening integer outer-product accumulator of a server
core's matrix extension. It accumulates outer products of two 256-bit vectors
into a 1 KB accumulator array held in flops, as INT8 four-way dot products into
32-bit elements or INT16 four-way dot products into 64-bit elements, signed,
unsigned or mixed, with row and column predicates. It is built in ASAP7 for
1.45 GHz as eight instances of one hardened tile (`mma_tile`, 32 multiplier
lanes each) under a top (`mma_top`) that holds the operand queue, load and
store staging in eight SRAMs, command decode, the broadcast pipeline and the
row read mux.

![Top layout: eight tiles over the south region with its memory row and pins](runs/mma_top_final.png)

**Release 1.1** is the commit that carries this README (tag `v1.1`). Its
figures come from one `make signoff` on a clean checkout of commit 10d354d
with an empty build folder, which rebuilt both levels from the RTL to GDS in
36 minutes at eight threads and gave SIGNOFF PASS at both levels and a pass of
every own check but the block's views check (below), and from
`signoff run --release` at both levels and `make handoff` on the same build.
Later commits change only documents, reports and one make dependency. The
RTL is frozen at commit fa08c47. Excerpts of the reports are in
runs/mma_tile_signoff.txt, runs/mma_top_signoff.txt, runs/release.txt and
runs/signoff.csv, and the clock work is recorded in
runs/clock_distribution.rst. Release 1.0 stays buildable from its tag `v1.0`.

## Targets and results

| Target | Specification | Tile | Top |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, 20 ps uncertainty | 689.6 ps | +29.0 ps | +40.0 ps |
| Accumulate loop at SS (the path that sets the clock) | 689.6 ps | +46.2 ps | |
| Hold at SS and FF, 8 ps uncertainty | >= 0 | +23.4 / +7.6 ps | +22.5 / +7.2 ps |
| Scan shift at 10 ns, hold at FF | >= 0 | +7.6 ps | +7.2 ps |
| Flat timing across both levels, setup SS and hold FF | >= 0 | | +29.0 / +7.2 ps |
| Utilization on the final layout | 68% tile, 62% top | 67.0% | 62.9% |
| Die area (locked goal) | 4,000 to 4,450 and 56,000 to 62,000 um2 | 4,428 um2 | 61,827 um2 |
| Static IR drop, worst rail | 0.5% tile, 2.5% top, 3% in all | 0.43% | 2.43%, 2.86% in all |
| SLVT share | <= 32% of cells | 22.1% | 5.4% |
| Scan chains | <= 1,500 flops | four of 750 to 788 | 38: the tiles' 32 and six of 1,158 to 1,184 |
| Routing layers | tiles to M5, top to M7, M8 and M9 power | M5 | M7, supplies to M9 |
| Outline | 1.25:1, pins on the south edge | 278 x 15.93 um strip | 278 x 222.4 um, 1.250 |
| Channels between tiles | <= 10 um | | 2.65 um |
| Clock insertion at SS (sign-off) | tile 120 ps, top 230 ps | 134.6 ps (open) | 247.0 ps (open) |
| Clock skew at SS, slew at TT | slew <= 60 ps | 30.6 ps, 28.1 ps | 25.4 ps, 28.5 ps |
| Hold cells | <= 500 tile, <= 4,000 top | 321 | 3,050 |
| Power on the sustained workload, TT | | 19.3 mW | 246 mW |
| Throughput (bench `test=workload`) | 8 x lanes INT8, lanes INT16 MACs a cycle | 32 and 8 a tile | 256 and 32 at 32 lanes |
| Latency from issue to the array | <= 10 cycles | | 6, 7 for INT16 |

The SRAMs' Liberty is typical only, so the top's figures on SRAM paths, its
memory power (3 mW a memory) and its IR drop, which peaks at the register
files, are estimates. The top's power counts each tile at the power of the
tile's own workload run, which keeps the tile busy every cycle. The worst path
of each class that the specification names is in runs/path_classes.txt.

## Changes since 1.0

- Both levels' clock distributions are built by script from the floorplan:
  in the tile, leaves by lane and clock domain with a copy of each gate at
  its leaves, taps and a trunk for each half; at the top, a riser for each
  tile pin balanced to the farthest, the registers' leaves built the same
  way, and a delay chain that clocks the top's registers with the tiles'
  (plan, Clocking). The eco stage trims the balance on the extracted wires.
- The scan chains are laid anew over whole clock leaves after the tree.
- Hold cells fell from 1,290 to 321 in a tile and from 8,072 to 3,050 at the
  top. Insertion at SS fell from 144.1 to 134.6 ps in the tile and from 274.8
  to 247.0 ps at the top. Clock power rose by 0.4 mW a tile and 2.1 mW at
  the top (runs/clock_distribution.rst).
- The channels between tiles are 2.65 um, which keeps the top at 62.9%.
- A new own check reads the block's and the tile's Liberty and LEF as an
  integrator does and holds their port slacks to the levels' own
  (integration notes, Timing views). Reports give the hold cells by the pin
  class that their chains end on and the power by group.

## Status

Closed:

- Both levels sign off at the specification's targets, in both modes
  (`func`, `shift`) at SS, TT and FF, and meet the release bars.
- The project's own checks pass: scan shift through all 38 chains of the top
  and the four of the tile, the four-state reset check, flat timing across
  both levels in both modes at SS and FF, the summed IR drop, the proof that
  the top's one surviving control mutant changes no output (tests/formal),
  and the tile's views check.
- The top-level bench passes all twelve runs and the tile's own bench its
  runs, unchanged from release 1.0 (the benches are locked).
- The hold-cell targets are met at both levels, and the outline stays inside
  the die-area goals.

Open (signoff/pending):

- The tile's insertion, 134.6 ps against 120 ps. The plan derives a floor of
  about 131 ps for a fanout of 8 over 139 um of M4, and twelve built trees
  read 137 to 148 ps on the final wires.
- The top's insertion, 247.0 ps against 230 ps. The top's registers wait for
  the tiles, and with the specification's BUFx4 at the clock pin the plan's
  floor is about 247 ps.
- The block's views check fails on two ports by 0.1 and 0.2 ps over its
  13.8 ps tolerance, on long nets ahead of a pin buffer, where the views are
  the pessimistic side in setup.
- The tile's 30 ps minimum input delay exceeds the shortest path from the
  top by up to 3.2 ps now that both levels are clocked together. Flat timing
  across both levels passes hold at +7.2 ps.

Known limitations:

- The staging SRAMs give writes priority, so a sustained load stream delays
  LOADs until the staging fills (plan, Known limitations).
- The kit's memories have no layout, so their cells in the GDS are empty, and
  their timing and power are estimates.
- The balance between the tile pins and the top's registers rests on one
  round of trimming in steps of about 15 ps.

Not checked: the block inside a chip, and the memories' real timing, power
and layout.

## Hand-off

`make handoff` builds, under build/LEVEL/handoff/, the GDS (the top's with
the tiles merged in), the LEF, Liberty at SS, TT and FF, the netlist (the tile
a separate view), the SPEF, the SDC of each mode, the clock's insertion delay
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
sign-off command at each level and the project's own checks.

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
