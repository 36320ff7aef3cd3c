Spare cells (release 1.3)
=========================

Release 1.3 adds groups of spare cells at both levels, for metal-only
changes, on release 1.2's floorplans, clock design and grid (plan, Spare
cells). The groups are created after the first global placement and held in
place once legalized. The runs below were judged on the flow's own reports,
on the spare check (``scripts/spare_map.py``) and on the global route's
overflow report, and the release figures come from one ``make signoff`` on a
clean checkout of 4c26484 with an empty build folder.

Runs
----

The top's figures are the flow's final standard cells over its rows, and the
distance is the farthest logic cell from a group's centre.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - s1
     - tile, 18 groups in the least filled window of the middle half of each
       part of the strip
     - 69.3%, flow setup +19.8 ps; the tree stage placed cells again and
       moved tie cells towards their loads, which drew groups up to 22 um from
       their sites: worst distance 25.3 um against the planned 20 um
   * - s2
     - top, channels 2.60 um, a group in each area with 20 um2 of cells
     - 39 groups, 63.6% of the rows (62.3% in release 1.2), worst distance
       37.0 um in the south-west and south-east corners, whose areas held
       under 20 um2
   * - s3
     - channels 2.53 um, areas with 10 um2
     - 41 groups, 61.4%, worst 33.2 um at the south-east corner
   * - s4
     - channels 2.56 um, areas with 5 um2
     - 42 groups, 62.8%, worst 27.1 um. 16 groups stood on global-route cells
       that overflow, ``r0c2`` on 16 of them in the port strip. Sign-off at the
       grade passed every check that finished (stopped before DRC)
   * - s5
     - groups held in place once legalized, windows judged by the fill of their
       surroundings, no group in the port strip, channels 2.55 um
     - tile worst 18.8 um; top 35 groups, worst 46.8 um: the pin registers
       under the memories had no group, so the port strip was allowed again
   * - s6
     - port strip allowed, the top row's groups in the quarter next to the
       band
     - 42 groups, 62.4%, worst 28.8 um, broadcast and row mux within 20 um;
       12 groups on overflowing cells, ``r0c7`` on 10
   * - s7, release
     - of the windows, the half with the least wire demand around them
       (a half-perimeter map of the placed nets) is kept first
     - 42 groups, 61.9%, worst 24.0 um, tile 18.3 um; 10 groups on
       overflowing cells, ``r0c7`` on 9

Reading the layouts
-------------------

On the release layouts the groups were read against the global route's
overflow report, the tree's cells and the loop. The pictures show them from
the release build's final DEFs, the tile's groups along the strip and the
top's in its south region.

.. image:: mma_tile_spares.png

.. image:: mma_top_south_spares.png

* Tile: one group of 18 (``lane4_1``) stands on a global-route cell that
  overflows, by one track. The tree's root, trunk and tap buffers stand as
  near their straps as in release 1.2, and the tile's drop fell from 0.43% to
  0.42%. The loop met by +77.4 and +32.9 ps at the two grades, 7.6 ps less
  than in release 1.2 (+85.0 and +40.5 ps). Its worst path now ends 1.8 um
  from the centre of group ``lane5_0``: the window rule keeps groups off
  crowded rows but names no keep-out for the loop, so a group can stand
  beside its registers. This is listed as a weakness.
* Top: ten of 42 groups stand on overflowing cells of the global route, by
  one to three tracks. Four are in the port strip (``r0c2``, ``r0c3``,
  ``r0c7``, on 7 to 9 cells) and one each beside a memory (``r1c4``, 8) and
  the register files (``r2c6``, 7); the others touch one or two. The port
  strip overflows along most of its length at the global route, once the
  port buffers, hold cells and the tree are in, and the wire demand that
  picks a group's window is read before those. The detailed route of both
  levels is clean. This is listed as a weakness.
* Every top region's cells lie within 24 um of a group: pin registers
  22.7 um, queue 23.4 um, staging 23.9 um, broadcast 20.2 um, row mux
  19.7 um, issue and status 21.0 um. In the tile, 85% of the logic cells have
  two or three groups within 20 um and the others one.
* No group stands in the broadcast band, since its regions are keep-outs.

Before and after
----------------

Release 1.2 is the clean ``make signoff`` of 9bd7e0f, release 1.3 that of
4c26484. Setup is at SS, hold at SS and FF, power at TT on the workload. In
release 1.2 the 1.45 GHz top counted each tile at the grade's run.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 at 1.45 / 1.55 GHz
     - 1.3 at 1.45 / 1.55 GHz
   * - tile setup, worst
     - +41.4 / +24.5
     - +51.0 / +27.1
   * - tile accumulate loop
     - +85.0 / +40.5
     - +77.4 / +32.9
   * - top setup, worst
     - +56.4 / +28.9
     - +50.4 / +22.9
   * - hold, tile SS / FF
     - +20.6 / +8.1
     - +19.0 / +7.0
   * - hold, top SS / FF
     - +21.4 / +6.9
     - +21.4 / +6.7
   * - flat timing, setup SS / hold FF
     - +56.8 / +6.9 and +24.5 / +6.9
     - +50.0 / +5.7 and +22.5 / +5.7
   * - spare groups, cells, area (um2), tile / top
     - none
     - 18, 288, 33.1 / 42, 672, 77.2
   * - cell area (um2, sign-off), tile / top
     - 2,908.9 / 5,265.9
     - 2,964.7 (2,931.6 without spares) / 5,329.7 (5,252.5)
   * - utilization, tile / top's rows
     - 68.4% / 62.3%
     - 69.7% (68.9%) / 61.9% (61.1%)
   * - placed cells, tile / top
     - 18,216 / 30,997
     - 18,680 (18,392) / 30,921 (30,249)
   * - SLVT share, tile / top
     - 26.2% / 9.4%
     - 26.1% (26.4% without spares) / 12.3% (12.5%)
   * - hold cells, tile / top
     - 289 / 3,186
     - 302 / 2,625 (no spare is a hold cell)
   * - power at TT, tile
     - 20.07 / 21.43 mW
     - 20.32 / 21.69 mW
   * - power at TT, top
     - 263.3 (tiles at the grade's run) / 267.9 mW
     - 254.6 / 270.2 mW
   * - IR drop, tile / top / summed, 1.45 GHz
     - 0.43 / 1.72 / 2.15%
     - 0.42 / 2.17 / 2.59%
   * - IR drop, tile / top / summed, 1.55 GHz
     - 0.46 / 1.83 / 2.29%
     - 0.45 / 2.31 / 2.76%
   * - clock insertion at SS, tile / top
     - 138.9 / 252.0
     - 137.9 / 255.9
   * - clock skew at SS, tile / top
     - 27.5 / 29.5
     - 28.0 / 24.1
   * - clock slew at TT, tile / top
     - 30.8 / 31.5
     - 29.1 / 29.3
   * - die area, tile / top (um2)
     - 4,428 / 61,827
     - 4,428 / 61,827

The top's power at 1.45 GHz fell by 8.7 mW because each tile now counts at
its own 1.45 GHz run (20.32 mW against 21.43 mW); at the grade it rose by
2.3 mW with the tiles' 0.26 mW each and the top's own cells. The spares
draw leakage alone, 0.31 uW a tile and 0.72 uW at the top at TT, which the
power groups (``make power-groups``) count among the flops and other logic.

The top's drop rose from 1.72% to 2.17%. Its worst point is a tree buffer
(``clkbuf_2_2_0_clk``) and a memory clock buffer (``memory_clock_buffer_15``)
that stand one above the other at x = 201.4 um beside the store memory, two
SLVT BUFx12f cells on one short stretch of rails. In release 1.2 the worst
point was a leaf buffer at 1.72%. The drop stays within the top's 2.5% share
at both grades (2.31% at the grade) and within 3% summed (2.76%).

The top's insertion rose by 3.9 ps. The registers' delay chain moves in
steps of about 15 ps and the eco stage stops within half a step of the tiles'
registers: this build put the top's registers 1.3 ps after the tiles' (release
1.2: 1.5 ps before), and the tiles' registers stood where they did in release
1.2 (276.6 ps on extracted wires in both). The insertion stays in
signoff/pending, now 3.9 ps over release 1.2's figure as well as over the
target.

Release 1.2's rows
------------------

* The 1.45 GHz top names the tile's 1.45 GHz run; its levels check read
  ``build/signoff/mma_tile/report.json`` and its power counts each tile at
  20.32 mW.
* ``scan_en``'s minimum into the tile is 25 ps. On the release 1.3 layouts
  every tile input clears its minimum by at least 6.1 ps (``bc_row_pred``,
  ``make tile-budgets``; ``scan_en`` by 12.4 ps), on the one layout of both
  grades, and flat hold passes at +5.7 ps at both.
* runs/speed_grade.rst names the balance runs by their channels (the -0.3 ps
  run was an earlier clean build at 2.65 um, the release's 2.60 um run gave
  +1.5 ps), and the plan's Pipeline estimate of the loop counts 25 ps of skew
  (509 ps of logic).

A base to change from
---------------------

Two builds from clean checkouts of 4c26484 at eight threads, one under
``make signoff`` and one by ``make gds-mma_top abstract-mma_top``, gave
byte-identical final DEFs (SHA-256):

* ``mma_tile``: ``d3a324f0d0cb9ea08a86954efd89bafbd7d7801574c844e534444a3e526bdba6``
* ``mma_top``: ``7f1c93bd71d7c803a578768495815306139eb8410c979b066d7f4d6678c3ee67``

What failed or went unchecked
-----------------------------

* The first clean run's scan-shift check could not start: the spare flop
  (DFFHQNx1) had no zero-delay model. The model was added (a commit that
  changes no layout input) and both scan-shift checks passed on the same
  build.
* The top's insertion is 3.9 ps over release 1.2's, as above.
* Ten top groups stand on overflowing global-route cells, as above.
* The accumulate loop lost 7.6 ps, and its worst path ends beside a group,
  as above.
* The top's SLVT share rose from 9.4% to 12.3%, within the 32% limit.
* No metal-only change was made on the spares, so the reach and the clocking
  of a spare flop rest on the plan's figures and the spare map.
