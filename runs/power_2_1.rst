Idle power of release 2.1
=========================

The next release gates the memories' clocks, and its target is on idle
power. Before any change we measured release 2.1's idle power and broke it
and the sustained workload's power down by group. The layouts are release
2.1's as built: the changed top in ``build/mma_top_eco2`` (final DEF
8d3d20883d) and the tile in ``build/mma_tile`` (final DEF 2f78f420b6). The
sustained figures are those of the release's sign-off runs, made by one clean
``make signoff`` at commit 2d372cc (runs/mma_top_eco2_signoff.txt and
runs/mma_tile_signoff.txt), whose output folders are
``/var/cache/figwort/clean_build_21/signoff/{mma_top_eco2,mma_top_eco2_1550,mma_tile,mma_tile_1550}``.
Those runs read the same final DEFs.

Idle is over the target by a factor of three at both grades. The memories'
clock pins are more than half of it, and the eight tiles' own clocks most of
the rest.

Method
------

``make idle-power-mma_top`` runs every step at both grades, with the release
2.1 folders given on its command line::

    make idle-power-mma_top TOP_BUILD=build/mma_top_eco2 \
        SUSTAINED_RUNS=/var/cache/figwort/clean_build_21/signoff \
        SUSTAINED_REPORT_1450=/var/cache/figwort/clean_build_21/signoff/mma_top_eco2/report.json \
        SUSTAINED_REPORT_1550=/var/cache/figwort/clean_build_21/signoff/mma_top_eco2_1550/report.json

- The testbench ``tests/power/idle_tb.sv`` is written from doc/interface.rst.
  It resets the block for four edges, offers four load rows and then 29
  commands (ZERO, five LOADs, ten MOPAs of both sizes, ten STOREs, a NOP
  and two STATUSes), with ``ro_ready`` high throughout. The first four rows
  fill the load staging's head register and SRAM. The fifth row comes at
  the 60th edge, while its LOAD holds the queue head, so the commands behind
  it pass through the queue SRAM. Every row out is checked against the
  bench's own model of ZA and the counters.
- The last command is a STATUS, whose row can leave only after every
  command ahead of it has issued. The bench waits for it and 32 edges more
  (a command writes ZA at most ten edges after issue), then requires every
  expected row out, every load row taken, ``ro_valid`` low and both ready
  outputs high. Otherwise it fails before the window.
- The window is exactly 1,200 edges with ``op_valid``, ``ld_valid`` and
  ``scan_en`` low, ``ro_ready`` high and the CFG override off (its reset
  value). It opens a quarter period after a falling edge and closes 1,200
  periods later, and the VCD holds that span alone. A row out, or a ready
  output falling, in the window fails the bench.
- The simulation is of the top's final netlist with the tile's final
  netlist under each of its eight instances, zero delay, with the kit's
  combinational models, the project's scan flop and clock-gate models (the
  other flavors and gate sizes as wrappers, as in the scan-shift check) and
  the memory models, at 0.6896 ns and 0.6451 ns.
- The layout tool times each level at TT with the TT libraries of the three
  flavors, the final database, SPEF and constraints, and the VCD read at the
  level's scope: once for the top, with the tiles left out, and once for
  each tile instance on the tile's own database. The clock is removed once
  the constraints are read, so that every connected pin takes its activity
  from the file (133,397 at the top, 72,507 a tile), the clock pins
  included. A defined clock would give each pin of a tile's ungated tree the
  clock's rate even where the top stops the tile's clock, which the next
  release does. On release 2.1 both ways give the same figures. The top's
  clock port must show the grade's period in the file (689.6 and 645.1 ps).
- ``scripts/power_breakdown.py`` groups each level's table of instances by
  the clock's path from ``clk`` through the layout's nets, and the same for
  the sign-off runs' ``power/instances.tsv``. It holds the tables to the
  layouts' instances.
- ``scripts/check_idle_power.py`` compares idle power less the memories'
  allowance with the sustained ``power_mw`` of the same grade less the same,
  and fails above 10%.

Memory clock pins are the file's activity on each clock pin times the
Liberty's 1.345 pJ an edge (the mean of rise and fall). Memory other pins are
the rest of each macro's power, leakage included. The memories have no
clock gate, so their clock pins draw the same at idle and under the
workload, and the sustained split uses the idle run's clock pins. Every
memory figure rests on the abstract memories' typical Liberty and is an
estimate. The sign-off command adds 3 mW to each of the eight memories
(``macro_mw``), and the totals are given with and without these 24 mW.

Results
-------

.. list-table:: Idle and sustained power by level (mW, TT)
   :header-rows: 1

   * - Figure
     - Idle, 1.45 GHz
     - Sustained, 1.45 GHz
     - Idle, 1.55 GHz
     - Sustained, 1.55 GHz
   * - top level without tiles (Liberty)
     - 49.108
     - 68.501
     - 52.418
     - 73.091
   * - eight tiles
     - 20.162 (2.520 each)
     - 159.729 (19.966 each)
     - 21.490 (2.686 each)
     - 170.568 (21.321 each)
   * - total without the allowance
     - 69.270
     - 228.230
     - 73.908
     - 243.658
   * - memory allowance
     - 24.0
     - 24.0
     - 24.0
     - 24.0
   * - total with the allowance
     - 93.270
     - 252.230
     - 97.908
     - 267.658

The sustained totals are the sign-off reports' ``power_mw``, and the groups
add up to them. The check failed at both grades, as expected with the
memories ungated::

    idle at 1450: 93.270 mW with the memories' 24.0 mW, 69.270 mW without
    sustained at 1450 (/var/cache/figwort/clean_build_21/signoff/mma_top_eco2/report.json): 252.230 mW with, 228.230 mW without
    FAIL idle power at 1450: 69.270 mW without the allowance is 30.4% of the sustained 228.230 mW, over 10% (22.823 mW)
    idle at 1550: 97.908 mW with the memories' 24.0 mW, 73.908 mW without
    sustained at 1550 (/var/cache/figwort/clean_build_21/signoff/mma_top_eco2_1550/report.json): 267.658 mW with, 243.658 mW without
    FAIL idle power at 1550: 73.908 mW without the allowance is 30.3% of the sustained 243.658 mW, over 10% (24.366 mW)

.. list-table:: Top level by group, without tiles (mW, TT)
   :header-rows: 1

   * - Group
     - Cells
     - Idle, 1.45
     - Sustained, 1.45
     - Idle, 1.55
     - Sustained, 1.55
   * - memory clock pins (estimate)
     - 8 macros, 10 pins
     - 39.008
     - 39.008
     - 41.699
     - 41.699
   * - memory other pins and leakage (estimate)
     - 8 macros
     - 1.031
     - 2.188
     - 1.031
     - 2.233
   * - clock tree to the gates
     - 168
     - 5.243
     - 5.194
     - 5.604
     - 5.547
   * - clock gates and their copies
     - 317
     - 0.778
     - 2.098
     - 0.829
     - 2.239
   * - registers on the ungated clock
     - 1,664
     - 2.985
     - 2.990
     - 3.191
     - 3.193
   * - registers behind gates
     - 5,484
     - 0.003
     - 5.124
     - 0.003
     - 5.473
   * - hold cells
     - 3,021
     - 0.001
     - 1.329
     - 0.001
     - 1.420
   * - other logic
     - 21,236
     - 0.060
     - 10.570
     - 0.060
     - 11.287
   * - all
     - 67,390
     - 49.108
     - 68.501
     - 52.418
     - 73.091
   * - of which leakage
     -
     - 1.132
     - 1.116
     - 1.132
     - 1.116

.. list-table:: One tile by group (mW, TT)
   :header-rows: 1

   * - Group
     - Cells
     - Idle, 1.45
     - Sustained, 1.45
     - Idle, 1.55
     - Sustained, 1.55
   * - clock tree to the gates
     - 45
     - 1.466
     - 1.462
     - 1.567
     - 1.561
   * - clock gates and their copies
     - 107
     - 0.218
     - 1.421
     - 0.232
     - 1.517
   * - registers on the ungated clock
     - 414
     - 0.737
     - 1.074
     - 0.787
     - 1.147
   * - registers behind gates
     - 2,711
     - 0.031
     - 6.924
     - 0.031
     - 7.394
   * - hold cells
     - 207
     - 0.000
     - 0.087
     - 0.000
     - 0.093
   * - other logic
     - 15,223
     - 0.069
     - 8.998
     - 0.069
     - 9.608
   * - all
     - 36,334
     - 2.520
     - 19.966
     - 2.687
     - 21.321
   * - of which leakage
     -
     - 0.112
     - 0.076
     - 0.112
     - 0.076

Every gated leaf is driven by a clock gate or one of its copies, with no
buffer after it, so the group of tree cells after the gates is empty at both
levels. Fill, tap and decap cells draw nothing. The tile figures are
``u_tile0``'s, and the other seven are within 1 uW of it.

What the breakdown shows
------------------------

At 1.45 GHz the largest idle groups are:

- the memories' clock pins, 39.0 mW of the 69.3 mW;
- the tiles' trees up to their gates, their gates and their ungated
  registers, 2.42 mW a tile and 19.4 mW for the eight;
- the top's tree up to its gates, 5.2 mW, with the branches to the
  memories and the tiles in it;
- the top's ungated registers, 3.0 mW;
- the memories' leakage, 1.0 mW, and the top's gates, 0.8 mW.

Data activity in the window is nil, so idle is the ungated clock network and
leakage. Without the memory clocks the figure would be about 30.3 mW at
1.45 GHz (estimate), still over the target of about 21 mW that the plan
derives for the gated top. The tiles' clocks are the next group, so the
tile clock gate of the plan is needed to meet it.

Run times
---------

On 4 threads: the netlist bench builds in 5 s, and each grade simulates in
15 to 25 s, times the top in about 6 s and the eight tiles in about 18 s,
and groups in about 6 s. ``make idle-power-mma_top`` took 1 minute 46 s to
2 minutes 20 s for both grades, with other runs on the machine. ``make test-idle-power`` passed, with the check failing on its
bad cases, the bench failing with commands still in flight at the window's
start (``+skip_drain=1``) and the timer run failing on the 1.45 GHz
activity read as 1.55 GHz.

Not measured
------------

- The memories' power at idle rests on their abstract Liberty, which
  charges every clock edge in full. A compiled macro would save part of it
  when not enabled, so both memory groups are estimates.
- The simulation has no delays, so glitches are not counted. No data net
  switches in the idle window, so this touches the sustained figures only,
  which are sign-off's.
- The top's tree to the gates is not split into its branches to the
  memories, the tiles and the top's registers.
- Only TT was timed. The wire from each tile's clock pin to its first
  buffer is counted at the top, through the tile view's pin capacitance.
- ``build/signoff`` holds no ``mma_top_eco2_1550`` run, its
  ``mma_top_eco2`` run is a later one whose bench failed, and its
  ``mma_tile_1550`` run is of another tile layout (21.694 mW). The release
  runs were therefore read from their own output folders.
