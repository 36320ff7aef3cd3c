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

![Top layout: the tile stack over the south region with its SRAM row](runs/mma_top_final.png)

## Targets and results

Both levels give SIGNOFF PASS from a whole run of the sign-off command, the
tile first and then the top, which uses the tile's views and its passing run.
The figures come from those runs (runs/mma_tile_signoff.txt,
runs/mma_top_signoff.txt and runs/signoff.csv) and from the project's own
checks, on the RTL frozen at commit fa08c47 and the layout scripts of commit
716792b.

| Target | Specification | Tile | Top |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, 20 ps uncertainty | 689.6 ps | +13.4 ps | +35.4 ps |
| Hold at SS and FF, 8 ps uncertainty | >= 0 | +14.2 / +6.6 ps | +24.8 / +3.4 ps |
| Scan shift at 10 ns, hold at FF | >= 0 | +6.6 ps | +3.4 ps |
| Utilization on the final layout | 68% tile, 62% top | 67.2% | 63.9% |
| Static IR drop, worst rail | 0.5% tile, 2.5% top, 3% in all | 0.42% | 2.43%, 2.85% in all |
| SLVT share | <= 32% of cells | 22.2% | 5.4% |
| Scan chains | <= 1,500 flops | four of 772 to 773 | six of 1,177 to 1,178 |
| Routing layers | tiles M1 to M5, top to M7, M8 and M9 power | M5 | M7, supplies to M9 |
| Outline | 1.25:1, pins on the south edge | 278 x 16.47 um strip | 278 x 222.4 um, 1.250 |
| Channels between tiles | <= 10 um | | 2 um |
| Clock skew and insertion at SS | | 17 ps, 146 ps | 27 ps, 263 ps |
| Power on the sustained workload | | 10.7 mW | 175 mW with tiles and SRAMs |
| Throughput (bench `test=workload`) | 8 x lanes INT8, lanes INT16 MACs a cycle | | 256 and 32 at 32 lanes |
| Latency from issue to the array | <= 10 cycles | | 6, 7 for INT16 |

The SRAMs' Liberty is typical only, so the top's figures on SRAM paths carry a
10% derate and are estimates.

## Status

Closed:

- Both levels sign off at the specification's targets, in both modes
  (`func`, `shift`) at SS, TT and FF.
- The top-level bench passes all twelve runs on the RTL, covers over 99% of
  lines and branches, and catches 30 of 30 mutants and 19 of 20 control
  mutants. The surviving control mutant (a stuck guard in the load staging's
  room term) changes no port, as far as the bench's fill cases can tell.
- The project's own checks pass apart from the flat-timing row below: scan
  shift through all 38 chains of the top and the four of the tile, the
  four-state reset check, and the summed IR drop (2.85% against 3%).
- CI runs both levels at full size through detailed routing, their early
  sign-off, the floorplan, scan and flow checks, and equivalence of each
  level's last netlist with the RTL.
- The RTL is frozen at commit fa08c47.

Open:

- Flat timing across the hierarchy (`make own-checks`) meets setup in both
  modes and hold at SS, but reads -4.8 ps of hold at FF on a top input port
  (`ld_data[176]`). The flat run counts port delays from the mean clock
  arrival over both levels' registers, where the top's sign-off counts from
  the top's own and passes; no path across the tile boundary fails. It is
  listed in signoff/pending.

- The top's utilization is 63.9% against 62% (within the floorplan check's
  two points). A die about 1 um wider would meet it; see the plan's RTL freeze
  and outline section.
- The staging SRAMs give writes priority, so a sustained load stream delays
  LOADs until the staging fills (plan, Known limitations).
- The tile's own unit bench, an extra bench of the tile, is short of the
  release bars (88.2% of branches, four survivors in the clock-gate override
  logic). The top-level bench is not.

## Building and testing

The test command is `make ci`. It runs the model's self-test, the bench with
coverage and mutants, the layout at full size at both levels through detailed
routing, the early sign-off of each placed level, the floorplan and scan
checks, and the equivalence of each level's last netlist with the RTL. It ends
with a line `N passed, M failed`.

`make signoff` rebuilds every level from a clean checkout to GDS and runs the
sign-off command and the project's own checks at each level.

The project needs the `signoff` command, which is the project's sign-off, and
the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with OpenROAD, Verilator and KLayout,
and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`.

## Contents

| Folder | Holds |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module a file |
| `sim/` | simulation models of the SRAMs and the clock-gate cell |
| `model/` | the Python reference model and its case generator |
| `tb/` | the self-checking top-level testbench |
| `tests/` | unit benches, generated cases and the checks' bad inputs |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout scripts by level and stage |
| `scripts/` | the project's own checks and the CI driver |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | the plan, the interface note and the design review |
| `runs/` | the run table and records, layout pictures and report excerpts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
