# Figwort-MMA

Figwort-MMA is the widening integer outer-product accumulator of a server
core's matrix extension. It accumulates outer products of two 256-bit vectors
into a 1 KB accumulator array in flops, as INT8 or INT16 four-way dot products
into 32-bit or 64-bit elements, signed, unsigned or mixed, with row and column
predicates. Two designs of it are built in ASAP7 from one commit.

Release 5.0 is the 32-lane block on new layouts that close at 1.65 GHz and are
signed off at 1.45, 1.55 and 1.65 GHz, in release 3.0's outline, pins and
interface. Eight instances of one hardened tile (`mma_tile`, 32 multiplier
lanes each) sit under a top (`mma_top`) with the operand queue, load and store
staging in eight SRAMs, command decode, the broadcast pipeline and the row read
mux. The memories' clocks and the tiles' clock are gated.

The 16-lane derivative (`mma_tile_l16`, `mma_top_l16`) has the same function
and ports at half the rate in less area, at 1.45 GHz only, on release 4.0's
layouts. Its outline is 256.4 x 205.12 um over tiles of 256.4 x 12.96 um.

![Top layout: eight tiles over the south region with its memory row and pins](runs/mma_top_final.png)

The picture shows release 5.0's top.

## Targets and results

Timing is at SS 0.63 V 100 C with 5% OCV and 20 ps setup uncertainty, hold at
SS and FF with 8 ps. Release 5.0's layouts are signed off at 1.45 GHz
(`mma_tile`, `mma_top`), 1.55 GHz (`_1550`) and 1.65 GHz (`_1650`); a figure
that differs by grade is given in that order. Counts and areas include the
spare cells. The figures come from one `make signoff` on a clean checkout of
commit c5c0562 with an empty build folder.

| Target | Release 5.0, 1.45 / 1.55 / 1.65 GHz | 16-lane derivative, 1.45 GHz |
|---|---|---|
| Setup slack at SS, >= 0 | tile +38.7 / +24.2 / +5.5 ps, top +62.5 / +35.0 / +11.9 ps | tile +57.5 ps, top +54.8 ps |
| Hold slack at SS and FF, >= 0 | tile +20.7 and +7.0 ps, top +22.2 and +8.0 ps | tile +17.4 and +7.9 ps, top +22.6 and +7.1 ps |
| Slow views' minimum period, within every signed-off period | tile 603.9 ps, top 571.3 ps | tile 621.2 ps, top 602.7 ps |
| Sustained power at TT, top, at most 240 / 255 / 270 mW | 228.8 / 242.6 / 256.9 mW | 160.3 mW |
| Idle power at TT less the memories' 24 mW, at most 10% of the sustained figure less 24 mW | 10.9 / 11.5 / 12.1 mW, 5.3 / 5.3 / 5.2% | 10.6 mW, 7.8% |
| Static IR drop, worst rail, 0.5% tile, 2.5% top, 3% in all | tile 0.30 / 0.32 / 0.34%, top 1.62 / 1.73 / 1.84%, in all 1.92 / 2.05 / 2.18% | tile 0.44%, top 1.24%, in all 1.68% |
| SLVT share of the cells, at most 32% | tile 32.0%, top 10.0% (release 3.0 25.3% and 9.9%) | as release 4.0 |
| Clock insertion at SS, tile 120 ps, top 230 ps | tile 137.8 ps, top 257.1 ps (both open) | tile 129.1 ps (target 130 ps, met), top 249.8 ps (target 240 ps, open) |
| Utilization on the final layout, 68% tile, 62% top | tile 69.3%, top 63.4% of the south region's rows | tile 67.6%, top 62.7% |
| Die area, 4,000 to 4,450 and 56,000 to 62,000 um2 (derivative 2,700 to 3,450 and 45,000 to 55,000 um2) | tile 4,428 um2, top 61,827 um2 | tile 3,323 um2, top 52,593 um2 |
| INT8 and INT16 MACs a cycle on the sustained workload, 8 x lanes and lanes | 256 and 32 | 128 and 16 |
| LOAD wait, at most 3 edges, and row-out wait with rows held, at most 10 edges | 2 edges in the testbench's load stream (the interface note's rules allow 3), 10 in its store stream | the same |

The SRAMs' Liberty is typical only, so the top's SRAM paths, memory power (3 mW
a memory) and IR drop are estimates. Release 3.0's figures and the trials that
led to these layouts are in the [release notes](doc/releases.rst) and the run
record [The 1.65 GHz grade on new layouts](runs/grade_1650.rst).

## Status

Both designs give SIGNOFF PASS under all eight configurations, the 32-lane
block's six and the derivative's two, in both modes at SS, TT and FF, in one
`make signoff` and in `signoff run --release` on each (28, 28, 28, 30, 30, 30,
28 and 30 checks passed). The
benches, proofs, equivalence, four-state reset check and scan-shift simulation
pass on both designs, and so do the project's own checks but the two
spare-overflow checks.
The derivative's final DEFs are release 4.0's. Open in signoff/pending:

- `tile_clock_insertion`, 137.8 ps against 120 ps (release 3.0 133.8 ps). The
  tree is release 3.0's; the registers' clock pins load it 54 fF more, with
  more SDFHx4 and SLVT registers. The plan derives a floor of about 131 ps.
- `top_clock_insertion`, 257.1 ps against 230 ps (release 3.0 250.3 ps),
  since every tile branch passes the tiles' gate and the tiles' own
  insertion rose with it.
- `spare_overflow`, 8 of the top's 42 spare groups on global-route cells past
  the router's adjusted capacity, seven of them not a pin register's only group
  within 30 um (release 3.0: 11 and ten). The detailed route is clean.
- `top_clock_insertion_l16`, the derivative's top at 249.8 ps against its
  target of 240 ps.
- `spare_overflow_l16`, 8 of the derivative top's 47 spare groups on such
  cells, none a pin register's only group. The detailed route is clean.

The derivative's tile meets its own insertion target (129.1 ps against
130 ps). Neither design is checked inside a chip or with the memories' real
timing, power and layout.

## Building and testing

The test command is `make ci`. It runs both designs side by side: the model's
self-test, the checks' bad inputs, both benches with coverage and mutants, the
load-guard and clock-gate proofs, the layout at full size through detailed
routing and finish, the early sign-off of each placed level, the floorplan and
scan checks, the equivalence of each level's last netlist with its RTL and the
hashes of every level's final DEF. It ends with a line `N passed, M failed`.

`make signoff` rebuilds every level from a clean checkout to GDS and runs the
sign-off command under eight configurations, the 32-lane block's six and the
derivative's `mma_tile_l16` and `mma_top_l16`, checks the derivative's final
DEFs against release 4.0's, then runs the own checks of both designs. `make handoff` builds both designs' views under build/LEVEL/handoff/
with manifests that name their commit. The [integration
notes](doc/integration.rst) give what integration needs.

The project needs the `signoff` command, which is the project's sign-off, and
SIGNOFF PASS is its only pass. It also needs the synthesis, layout, simulation
and equivalence tools named in [tools/README.rst](tools/README.rst), as well as
OpenROAD, Verilator, KLayout, SBY with Yosys and z3, and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`.

## Releases

Every release is a commit of this repository. `make signoff` in a clean clone
of that commit rebuilds it from its RTL and signs it off with the commit's own
configurations. The [release notes](doc/releases.rst) give what each changed.

| Release | Commit | What it is |
|---|---|---|
| 1.0 | 1c335b6 | the tile and the top signed off at 1.45 GHz |
| 1.1 | 7046194 | clock distributions built by script at both levels |
| 1.2 | e57fa55 | the 1.55 GHz grade on the same layouts |
| 1.3 | be803d6 | spare cells at both levels |
| 1.4 | 5f05ab6 | load read turns, in metal on release 1.3's top |
| 2.0 | dad0927 | both levels anew with the read turns in the RTL and scan-ready spares |
| 2.1 | e349b31 | store pacing in metal on release 2.0's top |
| 3.0 | d63590a | memory and tile clock gates, idle power |
| 4.0 | 3af04c1 | the 16-lane derivative beside release 3.0 |
| 5.0 | the commit of this README | new 32-lane layouts closed at 1.65 GHz, signed off at three grades |
