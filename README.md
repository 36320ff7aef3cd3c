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

**Release 1.0** is the commit that carries this README (tag `v1.0`). Its
figures come from one `make signoff` on a clean checkout of commit f33dfa1
with an empty build folder, which rebuilt both levels from the RTL to GDS in
38 minutes at eight threads and gave SIGNOFF PASS at both levels and a pass of
every own check, and from `signoff run --release` at both levels and
`make handoff` on the same build, which passed too. No later commit changes
the RTL, the constraints or the layout scripts. The RTL is frozen at commit
fa08c47. Excerpts of the reports are in runs/mma_tile_signoff.txt,
runs/mma_top_signoff.txt, runs/release.txt and runs/signoff.csv.

## Targets and results

| Target | Specification | Tile | Top |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, 20 ps uncertainty | 689.6 ps | +28.4 ps | +43.6 ps |
| Accumulate loop at SS (the path that sets the clock) | 689.6 ps | +40.8 ps | |
| Hold at SS and FF, 8 ps uncertainty | >= 0 | +16.6 / +7.9 ps | +21.4 / +6.7 ps |
| Scan shift at 10 ns, hold at FF | >= 0 | +7.9 ps | +6.7 ps |
| Flat timing across both levels, setup SS and hold FF | >= 0 | | +28.4 / +6.7 ps |
| Utilization on the final layout | 68% tile, 62% top | 68.2% | 62.3% |
| Die area (locked goal) | 4,300 to 4,650 and 60,000 to 63,000 um2 | 4,428 um2 | 61,827 um2 |
| Static IR drop, worst rail | 0.5% tile, 2.5% top, 3% in all | 0.46% | 2.43%, 2.89% in all |
| SLVT share | <= 32% of cells | 22.9% | 4.8% |
| Scan chains | <= 1,500 flops | four of 772 to 773 | 38: the tiles' 32 and six of 1,177 to 1,178 |
| Routing layers | tiles to M5, top to M7, M8 and M9 power | M5 | M7, supplies to M9 |
| Outline | 1.25:1, pins on the south edge | 278 x 15.93 um strip | 278 x 222.4 um, 1.250 |
| Channels between tiles | <= 10 um | | 2.48 um |
| Clock skew and insertion at SS | | 18.6 ps, 144 ps | 19.4 ps, 275 ps |
| Power on the sustained workload, TT | | 19.1 mW | 243 mW |
| Throughput (bench `test=workload`) | 8 x lanes INT8, lanes INT16 MACs a cycle | 32 and 8 a tile | 256 and 32 at 32 lanes |
| Latency from issue to the array | <= 10 cycles | | 6, 7 for INT16 |

The SRAMs' Liberty is typical only, so the top's figures on SRAM paths, its
memory power (3 mW a memory) and its IR drop, which peaks at the register
files, are estimates. The top's power counts each tile at the power of the
tile's own workload run, which keeps the tile busy every cycle. The worst path
of each class that the specification names is in runs/path_classes.txt.

## Status

Closed:

- Both levels sign off at the specification's targets, in both modes
  (`func`, `shift`) at SS, TT and FF, and meet the release bars.
- The project's own checks pass: scan shift through all 38 chains of the top
  and the four of the tile, the four-state reset check, flat timing across
  both levels in both modes at SS and FF, the summed IR drop, and the proof
  that the top's one surviving control mutant changes no output
  (tests/formal).
- The top-level bench passes all twelve runs, covers over 99% of lines and
  branches, and catches 30 of 30 mutants and 19 of 20 control mutants. The
  tile's own bench, its main bench, reaches 100% of lines and branches and
  catches 30 of 30 and 20 of 20. The design review names the run that covers
  each of the specification's reset and workload cases.
- The memories are clocked about 45 ps ahead of their registers, which took
  the hold buffers on memory pins from about 1,300 to 143
  (runs/top_memory_clock.rst). The tile's inputs carry a 30 ps minimum delay
  derived from the block's shortest paths (plan, Timing budgets).
- Layout and sign-off use the kit's own register file abstract, with V4
  blocked along the register files' pin edge (runs/top_regfile_abstract.rst).
- signoff/pending is empty.

Open and known limitations:

- The staging SRAMs give writes priority, so a sustained load stream delays
  LOADs until the staging fills (plan, Known limitations).
- The block's own Liberty and LEF views are read by no run here. Only the
  hand-off manifest checks them (integration notes).
- The kit's memories have no layout, so their cells in the GDS are empty, and
  their timing and power are estimates.

Not checked: the block inside a chip (no chip-level run reads its views), and
the memories' real timing, power and layout.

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
