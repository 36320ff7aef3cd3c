Runs
====

One row for each run that decided something. Timing is at SS 0.63 V 100 C
with 5% OCV and 20 ps setup uncertainty. Hold at placement is with ideal
clocks. Overflow is from the placement's congestion estimate until a level is
routed.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - tile trial synthesis
     - mma_tile
     - synthesis
     - +54 (estimate, 70 ps uncertainty)
     - 0
     - n/a
     - n/a
     - n/a
     - 2,583
     - `tile_synthesis`_
   * - tile place 1
     - mma_tile
     - placement, 320 um strip
     - -15.2
     - -595
     - -1.0
     - n/a
     - n/a
     - 2,987
     - `tile_place`_
   * - tile place 2
     - mma_tile
     - placement, 278 um strip
     - +30.3
     - 0
     - +2.2
     - 1% of the strip over 100%
     - n/a
     - 2,714
     - `tile_place`_
   * - top place 1
     - mma_top
     - placement, broadcast repaired net by net
     - -42
     - n/a
     - n/a
     - 32% of the die over capacity on M7
     - n/a
     - n/a
     - `top_place`_
   * - top place 2
     - mma_top
     - placement, one buffer a broadcast net
     - +28.1
     - 0
     - -2.3
     - none at global route, M7 31.9%
     - n/a
     - 4,790
     - `top_place`_
   * - tile final
     - mma_tile
     - GDS and whole sign-off, SIGNOFF PASS
     - +13.4
     - 0
     - +6.6 (FF)
     - 0
     - 0
     - 2,958
     - `tile_backend`_
   * - top global route 1
     - mma_top
     - global route, routed tile views
     - -130.5
     - -232
     - +4.0
     - stopped on congestion over the foot of the stack
     - n/a
     - 5,745
     - `top_backend`_
   * - top route 1
     - mma_top
     - detailed route, lane bands
     - -74.9 at global route
     - -334
     - +1.5
     - none
     - 423 at the register files
     - n/a
     - `top_backend`_
   * - top route 2
     - mma_top
     - detailed route, register file abstract, risers in the bands
     - +17.9
     - 0
     - -1.8
     - none
     - 0
     - 5,583
     - `top_backend`_
   * - top final
     - mma_top
     - GDS and whole sign-off, SIGNOFF PASS
     - +35.4
     - 0
     - +3.4 (FF)
     - none
     - 0
     - 5,659
     - `top_backend`_
   * - tile closure
     - mma_tile
     - GDS and whole sign-off, inputs' minimum delay 30 ps, 57 rows, own bench as main bench, SIGNOFF PASS
     - +28.4
     - 0
     - +7.9 (FF)
     - 0
     - 0
     - 2,902
     - `tile_backend`_
   * - top route, kit's register file view
     - mma_top
     - detailed route, kit's register file abstract
     - not extracted (+12.9 at global route)
     - 0 (global route)
     - 0.0 (global route)
     - none
     - 416, 407 at the register files
     - 5,664
     - `top_regfile_abstract`_
   * - top route, kit's view with V4 blocked
     - mma_top
     - detailed route, kit's register file abstract, V4 blocked at the pin edge
     - +11.3
     - 0
     - +4.0
     - none
     - 0
     - 5,664
     - `top_regfile_abstract`_
   * - top memory clock, before
     - mma_top
     - finish, memories on their registers' branch, final outline
     - +37.7
     - 0
     - +3.5
     - none
     - 0
     - 5,815
     - `top_memory_clock`_
   * - top memory clock, after
     - mma_top
     - finish, memories clocked 35 to 55 ps ahead, final outline
     - +39.1
     - 0
     - +6.7
     - none
     - 0
     - 5,636
     - `top_memory_clock`_
   * - top closure
     - mma_top
     - GDS and whole sign-off, memories clocked ahead, kit's register file view, 2.48 um channels, SIGNOFF PASS
     - +43.6
     - 0
     - +6.7 (FF)
     - none
     - 0
     - 5,636
     - `top_backend`_
   * - flat timing
     - mma_top with eight mma_tile
     - flat timing across both levels, the top's own registers as port reference, final layouts
     - +28.4
     - 0
     - +6.7 (FF)
     - n/a
     - n/a
     - n/a
     - `flat_timing`_
   * - clean sign-off, release 1.0
     - mma_tile, mma_top
     - ``make signoff`` on a clean checkout of f33dfa1, both levels SIGNOFF PASS, own checks pass; release runs
     - +28.4 and +43.6
     - 0
     - +7.9 and +6.7 (FF)
     - none
     - 0
     - 2,902 and 5,636
     - `top_backend`_
   * - path classes
     - mma_tile, mma_top
     - worst setup path of each class at SS on the clean sign-off's layouts
     - loop +40.8, ro_ready +43.8, row mux +77.7, memory write +94.0, broadcast +114.1, memory read +128.1
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
     - `path_classes`_
   * - tile clock tree built by script
     - mma_tile
     - GDS, four-stage tree with gate copies at the leaves, chains by leaf; twelve variants
     - +21.1 (flow's final report)
     - 0
     - +7.4
     - none
     - 0
     - 2,886
     - `clock_distribution`_
   * - top clock distribution built by script
     - mma_top
     - GDS, tile risers, registers' leaves with gate copies, delay chain, balance on extracted wires; ten variants
     - +9.3 to +38.0 in the flow's final report (two variants failed, -5.3 and -0.9)
     - 0
     - +6.5
     - none
     - 0
     - 5,091 to 5,652
     - `clock_distribution`_
   * - clean sign-off, release 1.1
     - mma_tile, mma_top
     - ``make signoff`` on a clean checkout of 10d354d, both levels SIGNOFF PASS, own checks pass but the block's views check; release runs
     - +29.0 and +40.0
     - 0
     - +7.6 and +7.2 (FF)
     - none
     - 0
     - 2,849 and 5,270
     - `clock_distribution`_
   * - first grade layouts
     - mma_tile, mma_top
     - GDS with release 1.1's flow and the grade's constraints; the top taken past its global-route stop
     - tile +27.8 (sign-off, grade); top -102.5 at global route, -54.4 on extracted wires
     - 0
     - +7.1 and +7.2 (flow)
     - none
     - 0
     - 2,962 and about 5,400
     - `speed_grade`_
   * - grade closure runs g2 to g7
     - mma_tile, mma_top
     - GDS: SLVT after the tree, enable trees, port buffers at their pins, SDC read on extracted wires, 57-row tile, grid changes, channels
     - top -38.3 (g3) to +28.9 (g7, sign-off, grade)
     - 0
     - +6.9 to +7.4 (sign-off, FF)
     - none
     - 0
     - 2,922 and 5,430
     - `speed_grade`_
   * - clean sign-off, release 1.2
     - mma_tile, mma_top
     - ``make signoff`` on a clean checkout of 9bd7e0f, all four configurations SIGNOFF PASS, own checks pass; release runs
     - +41.4 and +56.4 (1.45 GHz), +24.5 and +28.9 (grade)
     - 0
     - +8.1 and +6.9 (FF)
     - none
     - 0
     - 2,909 and 5,266
     - `speed_grade`_
   * - spare-cell runs s1 to s7
     - mma_tile, mma_top
     - GDS: spare groups, held in place, windows by fill and wire demand, top channels 2.53 to 2.60 um
     - top -4.9 to +23.5 (flow, grade)
     - 0
     - +6.7 to +8.7 (flow)
     - none
     - 0
     - tile 2,959 to 2,978, top 5,421 to 5,481 (flow, with spares)
     - `spare_cells`_
   * - clean sign-off, release 1.3
     - mma_tile, mma_top
     - ``make signoff`` on a clean checkout of 4c26484, all four configurations SIGNOFF PASS, own checks pass once the spare flop's scan model was added; release runs
     - +51.0 and +50.4 (1.45 GHz), +27.1 and +22.9 (grade)
     - 0
     - +7.0 and +6.7 (FF)
     - none
     - 0
     - 2,965 and 5,330, of which 33 and 77 spares
     - `spare_cells`_
   * - change runs e1 to e3, release 1.4
     - mma_top
     - metal-only change on release 1.3's routed top: the read turn on spare group r2c6
     - -26.6, -8.3 and +20.3 (flow, grade)
     - -26.6, -8.3 and 0
     - +6.7 (flow)
     - none
     - 0
     - 5,330 (no cell added, removed, moved or resized)
     - `eco1`_
   * - clean sign-off, release 1.4
     - mma_tile, mma_top
     - ``make signoff`` on a clean checkout of 2f20dbf, all six configurations SIGNOFF PASS; release runs
     - tile +51.0 and +27.1; release 1.3 top +50.4 and +22.9; release 1.4 top +50.2 and +22.7 (1.45 GHz and grade)
     - 0
     - +7.0, +6.7 and +5.4 (FF)
     - none
     - 0
     - 2,965 and 5,330, of which 33 and 77 spares
     - `eco1`_

   * - tile runs t1 to t7, release 2.0
     - mma_tile
     - scan spare flops; loop keep-outs of 20 to 60 ps and 1 to 3 um (t3 stopped: an area without a window)
     - +28.1 to +33.6 on the loop (flow, grade)
     - 0
     - +7.7 (flow)
     - 1 group on an overflowing cell
     - 0
     - 2,919 to 2,975 (flow, rows 68.3% to 69.6%)
     - `base_2_0`_
   * - top runs r1 to r13, release 2.0
     - mma_top
     - SLVT caps, port strip room, group moves (dropped), clock cells under straps, memory clock buffers
     - -199 (r4, stopped at global route) to +20.2 (flow, grade); sign-off +28.1 (r12)
     - 0 on kept runs
     - +3.9 to +8.1 (flow)
     - 6 to 12 groups on overflowing cells
     - 0
     - 5,390 to 5,920 (flow, rows 61.5% to 67.5%)
     - `base_2_0`_
   * - clean sign-off, release 2.0
     - mma_tile, mma_top
     - ``make signoff`` on a clean checkout of d0096ff, all four configurations SIGNOFF PASS; release runs
     - tile +47.4 and +23.3; top +65.4 and +39.0 (1.45 GHz and grade)
     - 0
     - +7.6 and +7.0 (FF)
     - 12 top groups on overflowing cells (open)
     - 0
     - 2,953 and 5,359, of which 33 and 83 spares
     - `base_2_0`_

   * - change run r1, release 2.1
     - mma_top
     - metal-only change on release 2.0's routed top: ``slot_free`` routed anew; wiring check failed (M5 hop lost, new M5 to M7 wire, a neighbour moved on M5)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 5,359 (no cell added, removed, moved or resized)
     - `eco2`_
   * - change run r2, release 2.1
     - mma_top
     - changed nets held to M2 to M4, ``slot_free`` trimmed; ``slot_free`` still routed anew, since the global route dropped its kept wires
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 5,359
     - `eco2`_
   * - change run r3, release 2.1
     - mma_top
     - kept wires put back after the global route; a neighbour still moved, then none with the nets near the change held as special wiring: 14 nets changed, wiring check passes
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 5,359
     - `eco2`_
   * - change run r4, release 2.1
     - mma_top
     - timing of the change; the held flag registered in a spare flop beside issue
     - -129.0, then +19.9 (flow, grade)
     - n/a, then 0
     - n/a
     - n/a
     - 0
     - 5,359
     - `eco2`_
   * - change run r5, release 2.1
     - mma_top
     - whole sign-off of ``mma_top_eco2``: 25 checks pass; bench, coverage, mutants, gatesim, frozen and record fail
     - +64.3 (sign-off, 1.45 GHz)
     - 0
     - +7.0 (FF)
     - 12 groups of release 2.0 on overflowing cells, neither of the change's
     - 0
     - 5,359
     - `eco2`_
   * - change run r6, release 2.1
     - mma_top
     - sign-off's lock, design, bench, coverage, mutants, gatesim and frozen checks of ``mma_top_eco2``, all pass
     - n/a (not rerun)
     - n/a
     - n/a
     - n/a
     - n/a
     - 5,359
     - `eco2`_
   * - release build of release 2.1
     - mma_top
     - clean ``make signoff`` at 2d372cc, all six configurations SIGNOFF PASS; the change's DEF as in r6 and in CI
     - +64.3 (1.45 GHz), +39.8 (grade)
     - 0
     - +7.0 (FF)
     - 12 groups of release 2.0 on overflowing cells, neither of the change's
     - 0
     - 5,359
     - `eco2`_
   * - idle power of release 2.1
     - both
     - ``make idle-power-mma_top`` on release 2.1's release build; idle 69.3 mW against 22.8 mW without the memories' allowance, FAIL as expected
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `power_2_1`_
   * - new top, tiles' gate at the clock pin
     - mma_top
     - development sign-off at 1.45 GHz, PASS but record; insertion 260.2 ps, 221.6 mW
     - +35.5
     - 0
     - +6.4 (FF)
     - n/a
     - 0
     - 5,344
     - `power`_
   * - release build of release 3.0
     - mma_top
     - clean ``make signoff`` at 8ff3fe1, all four configurations SIGNOFF PASS; tiles' gate below the risers, insertion 250.3 ps, 221.6 / 234.9 mW, idle 10.5 / 11.1 mW
     - +37.6 (1.45 GHz), +10.1 (grade)
     - 0
     - +7.8 (FF)
     - 11 spare groups on overflowing cells
     - 0
     - 5,397
     - `power`_
   * - derivative tile trial synthesis
     - mma_tile_l16
     - synthesis at 16 lanes
     - -56.1 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,664
     - `derivative_4_0`_
   * - derivative tile, 45 rows
     - mma_tile_l16
     - routed at 254.4 um, growth 1.13; 70.4%, outside the utilization band
     - +15.3 (grade constraints)
     - 0
     - +8.0 (FF)
     - n/a
     - 0
     - 2,173
     - `derivative_4_0`_
   * - derivative tile, 46 rows
     - mma_tile_l16
     - routed at 256.4 um, growth 1.16; 67.6%; development sign-off PASS
     - +57.5 (1.45 GHz)
     - 0
     - +7.9 (FF)
     - n/a
     - 0
     - 2,141
     - `derivative_4_0`_
   * - derivative top, gate copies by the tree stage
     - mma_top_l16
     - routed, 60.9%; equivalence INCONCLUSIVE after the tree stage
     - +23.4 (grade constraints)
     - 0
     - +8.5 (FF)
     - 695 M7 edges over the bottom tile one track past the adjusted capacity
     - 0
     - 5,444
     - `derivative_4_0`_
   * - derivative top, a gate a tile in the RTL
     - mma_top_l16
     - routed, 62.7%; development sign-off PASS but record and ir (bump points of release 3.0's die), then ir PASS with the derivative's points
     - +54.8 (1.45 GHz)
     - 0
     - +7.1 (FF)
     - 753 M7 edges over the bottom tile past the adjusted capacity, none past the full capacity
     - 0
     - 5,521
     - `derivative_4_0`_
   * - release build of release 4.0
     - all four levels
     - clean ``make signoff`` at 67b57da, all six configurations SIGNOFF PASS, then ``--release`` PASS on each; derivative insertion 129.1 / 249.8 ps, 160.3 mW, idle 10.6 mW
     - +57.5 tile, +54.8 top (derivative, 1.45 GHz)
     - 0
     - +7.9 tile, +7.1 top (FF)
     - 11 and 8 spare groups on cells past the adjusted capacity
     - 0
     - 5,521 (derivative top)
     - `derivative_4_0`_
   * - release 3.0 timed at 1.65 GHz
     - mma_tile, mma_top
     - sign-off timing of release 3.0's final databases at 606.0 ps
     - -15.8 tile (T1 to T2), -13.4 top (``ro_ready``)
     - -511 tile, -24 top
     - met
     - n/a
     - 0
     - 2,966 tile
     - `grade_1650`_
   * - tile trials A to N at 1.65 GHz
     - mma_tile
     - 13 layouts in the fixed outline; over the band at 70.1 to 74.0%, or short of the view's +4.5 ps, or over the drop
     - -1.8 to +17.5 (flow)
     - n/a
     - n/a
     - n/a
     - n/a
     - 2,959 to 3,161
     - `grade_1650`_
   * - final tile at 1.65 GHz
     - mma_tile
     - SLVT ahead of sizing (32.0%), repair of failing ends, straps of 0.216 um; 69.3%; view 603.9 ps; drop 0.34%
     - +5.5 (sign-off, 1.65 GHz)
     - 0
     - +7.0 (FF)
     - n/a
     - 0
     - 2,959
     - `grade_1650`_
   * - top on the final tile at 1.65 GHz
     - mma_top
     - release 3.0's scripts at the grade; 63.4%; view 571.3 ps
     - +11.9 (sign-off, 1.65 GHz)
     - 0
     - +8.0 (FF)
     - n/a
     - 0
     - 5,563
     - `grade_1650`_
   * - release build of release 5.0
     - all four levels
     - clean ``make signoff`` at c5c0562, all eight configurations SIGNOFF PASS, own checks pass but the two spare-overflow checks; then ``--release`` PASS on each; 228.8 / 242.6 / 256.9 mW, idle 10.9 / 11.5 / 12.1 mW
     - +5.5 tile, +11.9 top (1.65 GHz)
     - 0
     - +7.0 tile, +8.0 top (FF)
     - 8 and 8 spare groups on cells past the adjusted capacity
     - 0
     - 2,959 tile, 5,563 top
     - `grade_1650`_

.. _tile_synthesis: tile_synthesis.rst
.. _tile_place: tile_place.rst
.. _top_place: top_place.rst
.. _tile_backend: tile_backend.rst
.. _top_backend: top_backend.rst
.. _top_regfile_abstract: top_regfile_abstract.rst
.. _top_memory_clock: top_memory_clock.rst
.. _flat_timing: flat_timing.rst
.. _path_classes: path_classes.txt
.. _clock_distribution: clock_distribution.rst
.. _speed_grade: speed_grade.rst
.. _spare_cells: spare_cells.rst
.. _eco1: eco1.rst
.. _base_2_0: base_2_0.rst
.. _eco2: eco2.rst
.. _power_2_1: power_2_1.rst
.. _power: power.rst
.. _derivative_4_0: derivative_4_0.rst
.. _grade_1650: grade_1650.rst
