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

**Release 1.4** is the commit that carries this README (tag `v1.4`). It is
release 1.3's top with one functional change made in metal on its spare
cells, and release 1.3's tile. LOADs no longer wait behind a load stream:
while the load staging's head register is free and rows wait in its SRAM,
`ld_ready` falls for one edge so that the SRAM can read (interface note,
Load staging). The RTL and layout scripts of release 1.3 are unchanged, so
`make` rebuilds its top byte for byte; the change is a patch of the RTL and
of the bench in eco/ and a layout stage on the rebuilt top, signed off under
`mma_top_eco1` and `mma_top_eco1_1550` with a frozen table (runs/eco1.rst;
runs/mma_top_eco1_change.png shows the used spares and the changed nets).
Its figures come from one `make signoff` on a clean checkout of commit
2f20dbf with an empty build folder, which rebuilt both levels from the RTL
to GDS, checked the base's hash, made the change, and gave SIGNOFF PASS
under all six configurations and the own checks of release 1.3's top. The
own checks of the changed top ran on the same build from a clean checkout
of commit 571cea6, since 2f20dbf's own-check list left them out, and
`signoff run --release` on each configuration and `make handoff` on the
same build from a clean checkout of commit 9abb24c. Commits after 2f20dbf
change no layout script, constraint, RTL, patch or bench: they add records,
the own-check list, the before-figure check, the path classes of the change
and documents. Excerpts of the reports are in
runs/mma_tile_signoff.txt, runs/mma_top_signoff.txt,
runs/mma_top_eco1_signoff.txt, runs/release.txt and runs/signoff.csv.
Releases 1.0 to 1.3 stay buildable from their tags, and a build from tag
`v1.3` keeps release 1.3's `ld_ready` rule.

## Targets and results

Timing is at SS 0.63 V 100 C with 5% OCV and 20 ps setup uncertainty, hold
at SS and FF with 8 ps. The top's column is release 1.4's changed top, signed
off under `mma_top_eco1` at 1.45 GHz and `mma_top_eco1_1550` at the grade;
the tile is release 1.3's. Hold, area, clock and drop figures other than
power are the same under both grades, since the layouts are. Figures that
count cells or area are given with the spare cells and, in brackets, without
them.

| Target | Specification | Tile | Top |
|---|---|---|---|
| Setup at 1.45 GHz (689.6 ps) | >= 0 | +51.0 ps | +50.2 ps |
| Setup at the 1.55 GHz grade (645.1 ps) | >= 0 | +27.1 ps | +22.7 ps |
| Accumulate loop at SS, 1.45 and 1.55 GHz | >= 0 | +77.4 and +32.9 ps | |
| Hold at SS and FF | >= 0 | +19.0 / +7.0 ps | +21.4 / +5.4 ps |
| Scan shift at 10 ns, hold at FF | >= 0 | +7.0 ps | +5.4 ps |
| Flat timing across both levels, setup SS and hold FF | >= 0 | | +50.4 / +5.7 ps, at the grade +22.9 / +5.7 ps |
| LOAD wait under a load stream (bench `load_stream`, the change's goal) | <= 3 edges | | 2 edges (63 on release 1.3's RTL) |
| Utilization on the final layout | 68% tile, 62% top | 69.7% (68.9%) | 61.9% (61.1%) of the south region's rows |
| Cell area (sign-off) | | 2,964.7 um2 (2,931.6) | 5,329.7 um2 (5,252.5) |
| Synthesized cells against the planned 72,000 and 50,000, and placed cells | at most 1.5 times the plan | 15,992; placed 18,680 (18,392) | 20,839 (patched RTL); placed 30,921 (30,249) |
| Spare cells | 1 to 2% of cell area | 18 groups, 288 cells, 33.1 um2 (1.1%) | 42 groups, 672 cells, 77.2 um2 (1.4%), 7 used |
| Die area (locked goal) | 4,000 to 4,450 and 56,000 to 62,000 um2 | 4,428 um2 | 61,827 um2 |
| Static IR drop, worst rail, 1.45 GHz | 0.5% tile, 2.5% top, 3% in all | 0.42% | 2.17%, 2.59% in all |
| Static IR drop, worst rail, 1.55 GHz | the same | 0.45% | 2.31%, 2.76% in all |
| SLVT share | <= 32% of cells | 26.1% (26.4%) | 12.3% (12.5%) |
| Scan | full scan, chains <= 1,500 flops | four chains of 761 to 791 | 38 chains: the tiles' 32 and six of 1,158 to 1,197; one flop outside them (open) |
| Routing layers | tiles to M5, top to M7, M8 and M9 power | M5 | M7, supplies to M9 |
| Outline | 1.25:1, pins on the south edge | 278 x 15.93 um strip | 278 x 222.4 um, 1.250 |
| Channels between tiles | <= 10 um | | 2.55 um |
| Clock insertion at SS (sign-off) | tile 120 ps, top 230 ps | 137.9 ps (open) | 255.9 ps (open) |
| Clock skew at SS, slew at TT | slew <= 60 ps | 28.0 ps, 29.1 ps | 24.1 ps, 29.3 ps |
| Hold cells | <= 500 tile, <= 4,000 top | 302 | 2,625 |
| Power on the sustained workload, TT, 1.45 and 1.55 GHz | | 20.3 and 21.7 mW | 254.6 and 270.2 mW |
| Throughput (bench `test=workload`) | 8 x lanes INT8, lanes INT16 MACs a cycle | 32 and 8 a tile | 256 and 32 at 32 lanes |
| Latency from issue to the array | <= 10 cycles | | 6, 7 for INT16 |

The SRAMs' Liberty is typical only, so the top's figures on SRAM paths, its
memory power (3 mW a memory) and its IR drop are estimates. The top's power
counts each tile at the power of the tile's own workload run at the same
grade, which keeps the tile busy every cycle. The worst path of each class at
both grades, for release 1.3's top and the changed one, is in
runs/path_classes.txt, and the spare map in doc/integration.rst. Release
1.3's top, which `make` still builds and signs off under `mma_top` and
`mma_top_1550`, has +50.4 and +22.9 ps of setup and +6.7 ps of hold at FF.

## Changes since 1.3

- LOADs no longer wait behind a load stream. After an edge at which the load
  staging's head register is free, rows wait in its SRAM, no read is in
  flight, the edge before was not such a turn, and `ld_ready` is high or the
  input register empty, `ld_ready` is low for one edge, so that the SRAM
  reads within two edges (interface note, Load staging). A LOAD whose row is
  held issues at most three edges later than the other rules allow. The
  vector unit must not count on `ld_ready` staying high below 64 rows
  (integration notes, Load port from release 1.4).
- The change is made in metal on release 1.3's top: seven spare cells of
  group r2c6, 16 nets changed, on M1 to M4 and V1 to V3 alone; no cell added,
  removed, moved or resized (runs/eco1.rst). The tile is release 1.3's.
- The change's RTL and bench are patches in eco/, applied by make to copies
  under the build folder; `make eco1-base` checks that the rebuilt release
  1.3 top has its recorded SHA-256 before the change is made.
- The bench's release 1.4 rule judges `ld_ready` on a replay of the staging,
  and its new `load_stream` case measures the wait (2 edges; 63 on release
  1.3's RTL under its own rule).
- The bump feed points of the top's configurations stand in a file of their
  own, which all four top configurations include.

## Status

Closed:

- Both levels sign off under all six configurations, in both modes
  (`func`, `shift`) at SS, TT and FF, and meet the release bars: the tile
  under `mma_tile` and `mma_tile_1550`, release 1.3's top under `mma_top` and
  `mma_top_1550`, and release 1.4's under `mma_top_eco1` and
  `mma_top_eco1_1550`, whose frozen tables pass (cells_added 0,
  cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 16) and whose
  goal holds the LOAD wait at 2 edges of at most 3.
- The project's own checks pass at both grades on both tops: scan shift
  through all 38 chains, the four-state reset check, flat timing across both
  levels in both modes at SS and FF, the summed IR drop, the load-guard proof
  (also on the patched copy), the views checks and the spare checks, which
  mark the used spares.
- The top-level bench passes all twelve runs on release 1.3's RTL (locked)
  and its release 1.4 patch all twelve on the patched RTL, with the
  workload's rates unchanged; the tile's own bench passes its runs.
- A reader with only the requirements and the plan found eight faults in the
  change's specification, all fixed (doc/design_review.rst, rows L1 to L8).

Open (signoff/pending):

- The tile's insertion, 137.9 ps against 120 ps. The plan derives a floor of
  about 131 ps for a fanout of 8 over 139 um of M4.
- The top's insertion, 255.9 ps against 230 ps, and 3.9 ps over release 1.2's
  252.0 ps. The top's registers wait for the tiles, and with the
  specification's BUFx4 at the clock pin the plan's floor is about 247 ps.
- Full scan: release 1.4's read-turn register is a spare flop without a scan
  input, so 31,775 of the block's 31,776 flops are scanned. Its state and the
  faults of the four gates that feed it are not reached by scan.

Known limitations:

- The store staging still gives its SRAM's writes priority, so back-to-back
  STOREs while `ro_ready` is low can fill it (plan, Known limitations).
- With rows streaming while LOADs wait on the SRAM, each read turn costs the
  load port one edge: the bench's load stream takes 0.45 rows an offered
  edge against release 1.3's 0.46, while its LOADs wait 2 edges at most
  instead of 63.
- The input ports' hold at FF fell by 1.3 to 1.9 ps with the change, because
  the new register moved sign-off's port reference register (+5.4 ps worst).
- The kit's memories have no layout, so their cells in the GDS are empty, and
  their timing and power are estimates.
- The tile's utilization, 69.7%, lies 1.7 points over its 68% target, inside
  the 1.75 points that one row is worth but with 0.05 points to spare.
- Ten of the top's 42 groups, four of them in the port strip, stand on
  global-route cells that overflow by one to three tracks
  (runs/spare_cells.rst).
- The accumulate loop's worst path ends 1.8 um from a spare group: the
  window rule names no keep-out for the loop's registers.
- The top's SLVT share rose from 9.4% in release 1.2 to 12.3% in 1.3 mostly
  because the tile's new views gave the top a slower netlist, and scatters
  by about 1.5 points with small input changes (runs/eco1.rst).

Not checked: the block inside a chip, and the memories' real timing, power
and layout.

## Hand-off

`make handoff` builds release 1.4's top under build/mma_top_eco1/handoff/
and release 1.3's tile under build/mma_tile/handoff/: the GDS (the top's
with the tiles merged in), the LEF, Liberty at SS, TT and FF, the netlist
(the tile a separate view), the SPEF, the SDC of each mode (the functional
mode at both grades), the clock's insertion delay at each corner, the list of
spare cells with their places (the top's marks the seven used ones), the pin
file (flow/top/pins.csv) and a manifest that checks them. `make handoff-mma_top`
still builds release 1.3's top. The views are built, never committed. doc/integration.rst gives what
integration needs: views, clock, port budgets, reset, scan, power, placement,
memories, spare cells and limitations.

## Building and testing

The test command is `make ci`. It runs the model's self-test, the checks'
bad inputs, both benches with coverage and mutants, the load-guard proof, the
layout at full size at both levels through detailed routing and finish, the
early sign-off of each placed level, the floorplan and scan checks, and the
equivalence of each level's last netlist with the RTL. For release 1.4's
change it runs the lock, design and bench checks under `mma_top_eco1`, the
change's layout stage on the rebuilt release 1.3 top (which checks its hash
and that no other net's wiring moved) and the equivalence of the changed
netlist with the patched RTL. It ends with a line `N passed, M failed`, in
about 25 minutes (26 steps on a clean clone of f7768ec).

`make signoff` rebuilds every level from a clean checkout to GDS, makes the
change, and runs the sign-off command under all six configurations and the
project's own checks. The change's mutants, coverage, frozen table and
load-guard proof on the patched copy run there, not in CI.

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
| `eco/` | release 1.4's patches of the RTL, the bench and the load-guard proof |
| `tests/` | the tile's bench, generated cases, the load-guard proof and the checks' bad inputs |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout scripts by level and stage, release 1.4's change (flow/eco1), the pin file, pictures and hand-off |
| `scripts/` | the project's own checks, reports and the CI driver |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | the plan, the interface note, the design review and the integration notes |
| `runs/` | the run table and records, layout pictures and report excerpts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
