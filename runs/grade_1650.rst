The 1.65 GHz grade on new layouts
=================================

These are the runs that decided the 32-lane block's new layouts for the
1.65 GHz grade (606.0 ps), from release 3.0's layouts timed at the grade to
sign-off, failed ones included. The plan's section "A 1.65 GHz grade on
the same outline" gives the budgets; this record gives what the runs
showed. Flow figures are the layout flow's own summaries at the layout's
grade, setup at SS. Sign-off figures are from ``signoff run`` with
``--only timing`` (and ``power,ir`` where named) on the build named, or from
the whole sign-off runs of the release build.

Release 3.0 timed at 1.65 GHz
-----------------------------

Release 3.0's final databases (the release 4.0 build, final DEFs
``2f78f420...`` and ``a59f78c0...``) were timed by sign-off under
``mma_tile_1650`` and ``mma_top_1650``, and ``make path-classes``'s script
read those runs.

.. list-table::
   :header-rows: 1

   * - Class
     - Slack at 606.0 ps (ps)
     - Worst path
   * - tile, T1 operands to T2
     - -15.8
     - ``t1_operands[337]`` to ``t2_product[321]``, 14 cells, the FAx1
       chain mostly in LVT
   * - tile, T2 products to T3
     - -8.7
     - ``t2_product[492]`` to ``t3_increment[215]``
   * - accumulate loop
     - -2.2
     - ``g_row[0].row_value[137]`` to ``g_row[3].row_value[191]``
   * - tile, T0 to T1
     - +43.9
     -
   * - tile, ports
     - +19.8 in, +24.9 out
     -
   * - top, ``ro_ready`` enables
     - -13.4
     - ``ro_ready`` to ``u_store_stage.stored_rows[6]``
   * - top, gates on input pins
     - -7.7
     - ``op_valid`` to ``u_input_gate.u_icg_leaf_131/ENA``
   * - top, other classes
     - +11.4 to +112.0
     -

Sign-off failed the tile on 135 of 9,553 endpoints (-511 ps in all) and
the top on 5 of 26,753 setup endpoints (-24 ps in all), and on the tiles'
clock pins' minimum period: the tile's view gives 626.1 ps.

Tile trials
-----------

Each trial is a whole layout of the tile in the fixed outline (57 rows,
4,271.6 um2 of rows; the band ends at 70.0%, 2,990 um2). Release 3.0's
final tile holds 2,966.2 um2 (69.4%) with 25.3% SLVT. Area is the flow's
cell area at the last stage run, spares included; SLVT is the share of the
flow's count at that stage.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Area (um2)
     - Rows
     - SLVT
     - Flow setup (ps)
     - Sign-off (ps)
     - Result
   * - A
     - release 3.0's flow, synthesis and layout at 1.65 GHz
     - 3,148.8 (global route)
     - 73.7%
     - 26.6%
     - +15.5
     -
     - stopped: synthesis alone spent 130 um2 (2,479.7 against
       2,349.6 um2), and the tree stage took the rows to 74.0%
   * - B
     - the netlist synthesized at 1.55 GHz, laid out at 1.65 GHz
     - 3,020.4 (global route)
     - 70.7%
     - 25.5%
     - +0.3
     -
     - stopped: over the band, and repair after the tree made no use of
       SLVT (``0 VT`` among 9,104 resized cells)
   * - C
     - synthesis at 1.65 GHz with leakage unpriced (2,372.4 um2, 54.6%
       SLVT)
     -
     -
     -
     -
     -
     - stopped at placement: the loop's near-critical cells left a spare
       area no clear window
   * - D1
     - B, and cells within 40 ps of setup slack take SLVT, least slack
       first, ahead of repair at placement (30%) and after the tree (31.5%)
     - 2,997.7
     - 70.2%
     - 28.7%
     - +9.6
     - +14.4
     - over the band by 0.2 points; drop 0.47% at 1.65 GHz
   * - E
     - D1 with a setup margin of 5 ps and SLVT filled on global routes
     - 3,022.3
     - 70.8%
     - 31.3%
     - +12.7
     -
     - worse: the faster cells on global routes took 147 hold buffers,
       and repair rebuilt 351 cones (674 cells)
   * - G, H
     - D1 with power recovery after repair (global route; tree and global
       route)
     - 2,995.7, 2,998.3 (global route)
     - 70.1%, 70.2%
     -
     -
     -
     - no change: recovery took back every move
   * - I
     - D1, with setup repair after the tree and on global routes changing
       only the cells of the failing ends
     - 2,959.1
     - 69.3%
     - 29.9%
     - +1.6
     - +10.9
     - timing and area met; the tile dropped 0.55% on VSS beside the east
       trunk buffer, over the locked 0.5%
   * - J
     - I, with the whole design sized on global routes
     - 2,995.2
     - 70.1%
     - 29.9%
     - +5.3
     -
     - over the band
   * - K
     - I with M5 straps of 0.216 um
     - 2,998.6
     - 70.2%
     - 31.1%
     - +4.5
     - met
     - drop 0.38%; the placement came out 38 um2 larger, and the tile over
       the band
   * - L1
     - K, the second repair at placement on failing ends, and the whole
       design sized after the tree
     - 2,997.8
     - 70.2%
     - 27.8%
     - +6.9
     - +11.1
     - over the band
   * - L5
     - K with 31.5% SLVT at placement
     - 2,960.4
     - 69.3%
     - 31.1%
     - -1.8
     - +1.4
     - area met; the tile's view would miss 606.0 ps (target +4.5 ps)
   * - M1, M2
     - L1 and L5 sized after the tree at a lower price of area for speed
     - 2,995.3, 3,050.3
     - 70.1%, 71.4%
     -
     -
     -
     - over the band
   * - N
     - L5 with SLVT filled to 32% in the routed ECO
     - 2,961.1
     - 69.3%
     - 31.9%
     - -1.8
     - +1.4
     - the worst path was already all SLVT but its capture register, whose
       slack the fill did not see on its data pin
   * - final
     - N, with a register's data pin counted in the fill
     - 2,959.3
     - 69.3%
     - 32.0%
     - +2.1
     - +5.5
     - kept: view 603.9 ps, drop 0.34%

A change to the strap width or to the placement's repair moved the placed
area by up to 40 um2 in either direction, more than the band's room, so we
judged each idea on the routed tile and sign-off's slack, not at placement.
Trials at 6 and 7 threads gave the same figures at every stage as the same
settings at 8 threads (K against its rerun at 8, L5 against N's placement);
whole DEFs were compared only at 8 threads.

Area and SLVT ledger
--------------------

The ledger adds each fix that the final tile keeps, against release 3.0's
final tile (2,966.2 um2, 4,715 SLVT cells of 18,670, 25.3%). The room to the
band's edge was 24 um2.

.. list-table::
   :header-rows: 1

   * - Fix
     - Area (um2)
     - SLVT cells
     - Sign-off setup at 606.0 ps
   * - release 3.0's tile
     - 2,966.2
     - 4,715
     - -15.8 ps
   * - tile synthesized at 1.55 GHz, laid out at 1.65 GHz (trial B)
     - +54.2
     - +64
     - not routed
   * - SLVT ahead of repair at placement and after the tree (D1)
     - -22.7
     - +611
     - +14.4 ps
   * - setup repair of failing ends only (I)
     - -38.6
     - +267
     - +10.9 ps
   * - straps of 0.216 um, SLVT at 31.5% at placement, SLVT to 32% in the
       ECO with registers counted by their data pins (final)
     - +0.2
     - +216
     - +5.5 ps
   * - final tile
     - 2,959.3 (69.3%)
     - 5,862 of 18,334 (32.0%)
     - +5.5 ps

No flop was added, and no pipeline stage; the SLVT cells cost no area, since
the flavors share footprints. The leakage that they cost is in the
sign-off section.

The top
-------

The top's scripts and settings are release 3.0's, run at the grade. A first
top on release 3.0's tile views closed setup at 606.0 ps in sign-off
(+21.4 ps) at 62.7% of its rows, failing only the tiles' clock pins'
minimum period, which the tile's view set. On the final tile's views the top
came out at 63.4% (5,562.9 um2 against 5,501.3 um2, 112 um2 of room) with
+11.9 ps. Its layout closed the ``ro_ready`` enables and the gates on the
input pins by sizing, so the RTL is unchanged. The top's view fell from
612.3 ps to 571.3 ps; which register path now sets it was not read.

Clocks
------

The tile's insertion rose from 133.8 to 137.8 ps at SS, over the whole tree
(the earliest and latest register clock pins both about 4 ps later). The
tree is release 3.0's, and its registers' clock pins load it 54 fF more at
SS (1,523 against 1,469 fF): 587 SDFHx4 registers against 278, and more SLVT
registers, whose clock pins are about 3% heavier. The top's insertion rose
with the tiles' from 250.3 to 257.1 ps. Skew at SS is 27.6 ps in the tile
(27.8) and 21.6 ps at the top (34.6).

.. list-table:: Hold cells and memory leads, release build against release 3.0's (``scripts/hold_classes.py`` on the final DEFs; leads from the tree stage's log)
   :header-rows: 1

   * - Figure
     - Release 5.0
     - Release 3.0
   * - hold cells, tile
     - 200 (17.0 um2)
     - 207 (17.5 um2)
   * - hold cells, top
     - 3,462 (289.9 um2)
     - 2,945 (250.3 um2)
   * - of which on chains that end at a memory pin (pins)
     - 14 (12)
     - 7 (6)
   * - memory clock leads at SS and FF
     - 34.3 to 52.9 ps, 25.0 to 42.0 ps
     - 37.7 to 56.5 ps, 27.5 to 44.7 ps

The top's hold cells rose by 517 (39.6 um2 of the 61.6 um2 that the top grew): 227 more
on chains that end at flop data inputs and 297 more at other gate inputs.
Why was not traced. The memory pins took 14, and the derivative's record
shows that such cells at memory pins can be padding of ends that met the
margin; this was not checked on the new top.

Sign-off
--------

``make signoff`` on a clean checkout of c5c0562 with an empty build folder
(release build) gave SIGNOFF PASS under all six configurations of the
32-lane block and both of the derivative's. Its final DEFs equal the
development build's. ``signoff run --release`` on each configuration, each
with its own ``--out``, on the same build from a clean checkout of 34466e3
gave SIGNOFF PASS with 28, 28, 28, 30, 30, 30, 28 and 30 checks passed
(runs/release.txt).

.. list-table:: Release build, sign-off figures
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup (ps)
     - Hold SS / FF (ps)
     - Power (mW)
     - IR drop
   * - ``mma_tile``
     - PASS, 27
     - +38.7
     - +20.7 / +7.0
     - 20.8
     - 0.30%
   * - ``mma_tile_1550``
     - PASS, 27
     - +24.2
     - +20.7 / +7.0
     - 22.2
     - 0.32%
   * - ``mma_tile_1650``
     - PASS, 27
     - +5.5
     - +20.7 / +7.0
     - 23.7
     - 0.34%
   * - ``mma_top``
     - PASS, 29
     - +62.5
     - +22.2 / +8.0
     - 228.8
     - 1.62%
   * - ``mma_top_1550``
     - PASS, 29
     - +35.0
     - +22.2 / +8.0
     - 242.6
     - 1.73%
   * - ``mma_top_1650``
     - PASS, 29
     - +11.9
     - +22.2 / +8.0
     - 256.9
     - 1.84%

The tile's leakage at TT is 0.096 mW against release 3.0's 0.076 mW, the
cost of SLVT at 32.0% against 25.3%; the top's is 1.12 mW in both.

The own checks in the same ``make signoff`` passed but the two
spare-overflow checks. On the new layouts: scan shift through all 38 chains
(765 to 1,206 flops); four-state reset; flat timing +62.0, +34.5 and
+5.5 ps of setup and +7.0 ps of hold at the three grades; summed drop
1.919, 2.046 and 2.179%; views within 0.8 ps of each level's own timing,
with slow views' minimum periods of 603.9 ps (tile) and 571.3 ps (top) at
every grade; spare maps of 18 and 42 groups, none used; the load-guard and
clock-gate proofs, the tiles' gate closing within six edges; idle power
10.9, 11.5 and 12.1 mW without the memories' allowance, 5.3, 5.3 and 5.2%
of the sustained figures less the allowance. ``spare-overflow-mma_top``
fails with 8 of 42 groups on global-route cells past the adjusted capacity,
seven of them (``r0c2``, ``r0c7``, ``r1c4``, ``r2c6``, ``r2c7``, ``r3c2``,
``r3c8``) not a pin register's only group; release 3.0 had 11 and ten. It
stays pending. The derivative's checks gave its release 4.0 figures again.

Path classes at 1.65 GHz
------------------------

``make path-classes`` on the release build (runs/path_classes.txt holds
every configuration's tables, the derivative's included, its tiles' gates
found by query). Before is release 3.0's layouts timed at 606.0 ps, above.

.. list-table::
   :header-rows: 1

   * - Class
     - Before (ps)
     - After (ps)
   * - tile, T0 to T1
     - +43.9
     - +63.6
   * - tile, T1 operands to T2
     - -15.8
     - +5.5
   * - tile, T2 products to T3
     - -8.7
     - +9.4
   * - accumulate loop
     - -2.2
     - +11.3
   * - tile, input and output ports
     - +19.8 and +24.9
     - +11.1 and +27.0
   * - top, broadcast to any tile
     - +79.9
     - +111.4
   * - top, row-read mux
     - +34.0
     - +61.0
   * - top, SRAM read and write
     - +36.1 and +20.9
     - +60.9 and +60.2
   * - top, ``ro_ready`` enables
     - -13.4
     - +23.5
   * - top, gates on input pins
     - -7.7
     - +11.9
   * - top, memory clock gates and tiles' clock gate
     - +11.4 and +18.1
     - +65.3 and +63.1
   * - top, output ports
     - +20.8
     - +35.9

What failed or went unchecked
-----------------------------

* The tile trials were judged by the flow's figures and by sign-off's
  timing group (with its power and ir groups where named), not by whole
  sign-off runs; only the final layouts had whole runs.
* The plan's RTL changes for the top, the ``ro_ready`` decision prepared a
  cycle ahead and the input gates' enables built from the pins, were not
  made, since the top's layout at the grade closed both classes (+23.5 and
  +11.9 ps).
* Which register path sets each level's view now, and by how much the view
  and sta differ on it, was not read; both views are within 606.0 ps.
* The tile's clock tree was not retuned for the heavier register clock
  pins, so its insertion rose by 4 ps and stays open against 120 ps.
* The loop's registers were not placed for the loop; the loop closed at
  +11.3 ps without it.
* A first CI run on a clean clone of 1305acf failed one step, the tile's
  equivalence from the RTL straight to the layout's netlist (INCONCLUSIVE,
  no relation between the registers found); the check now goes through
  the synthesized netlist, and CI on a clean clone of 34466e3 gave 42
  passed, 0 failed.
