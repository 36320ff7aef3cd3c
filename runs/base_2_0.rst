New base (release 2.0)
======================

Release 2.0 lays both levels out anew with release 1.4's function in the
RTL (plan, Load staging read turn). Every spare flop is a scan flop in a
chain, and five findings of release 1.3's base layers are fixed where they
arise (plan, Spare cells, Threshold share and Top clock distribution). The
trial runs below were judged on the flow's own reports at the grade's
constraints, on the spare and scan checks, on the global route's overflow
report, and on sign-off's ``ir``, ``slack`` and ``clocks`` checks run alone.
The release figures come from one ``make signoff`` on a clean checkout of
d0096ff with an empty build folder.

Tile runs
---------

The loop's slack is the flow's worst setup slack into the accumulator rows
on the final layout, at SS at the grade with the flow's 20 ps of
uncertainty. Release 1.3's tile read +25.9 ps this way (sign-off +32.9 ps).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Loop (ps)
     - Result
   * - t1
     - scan spare flops; groups keep 1 um off the loop paths within 20 ps of
       the worst at placement (127 paths, 288 cells)
     - +28.1
     - reach 18.8 um, rows 68.7%
   * - t2
     - as t1 with no groups at all, for reference
     - +32.9
     - rows 68.3%
   * - t3
     - paths within 40 ps, 3 um
     - none
     - stopped at placement: area ``lane1_1`` has no clear window in its
       middle half
   * - t4
     - paths within 20 ps, 2 um
     - +28.2
     - rows 69.6%
   * - t5
     - paths within 40 ps (270 paths, 499 cells), 1 um
     - +31.6
     - rows 69.2%, reach 19.4 um
   * - t6
     - paths within 60 ps (403 paths, 694 cells), 1 um
     - +33.6
     - rows 69.2%, reach 18.6 um; kept
   * - t7
     - paths within 40 ps, 1.5 um
     - +30.9
     - rows 69.3%

Run t6 brings the loop back to where it stood without groups. Runs t1 to t7
share a placement, so their spread of about 3 ps is the later stages'
scatter. After t7 the threshold cap's slack thresholds were found to be
read 1e12 too large (below), and the tile built with the fix read
+33.0 ps.

Top runs
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - r1
     - scan spare flops, release 1.3's caps (28% and 30%)
     - SLVT 9.7%, 9 of 42 groups on overflowing cells, 8 of them not a pin
       register's only group
   * - r2
     - caps 5% and 8%
     - sign-off drop 2.23% at ``clkbuf_leaf_25_clk``, a tree buffer at the
       row's end beside a memory; the cap had moved 314 of 481 clock cells
       to LVT
   * - r3
     - room around the port strip's groups
     - 7 groups on overflowing cells; the flow's setup fell to +6.0 ps on a
       ``ro_ready`` path into a register clocked 50 ps before the reference
   * - r4
     - groups moved off overflowing cells after the global route; clock
       cells centred only under straps clear of the macros, never two on a
       strap in neighbouring rows
     - stopped at the global route (-199 ps): with no limit on the move, clock
       cells went up to a strap pitch and more from their leaves and the
       overflow doubled
   * - r5, r6
     - the clock cells' move held to 5.4 um; the group move in two
       dimensions, in up to two rounds
     - 7 groups on overflowing cells, then 6, then 7 again after a second
       round: the moved groups met new overflow. The move was dropped
   * - r7
     - cells that drive clock nets kept out of the cap
     - rows 63.0%, flow setup +12.7 ps; sign-off drop 2.51% at
       ``memory_clock_buffer_49``, three BUFx12f side by side at a row's
       end beside ``u_op_queue.u_row_e``, over the 2.5% limit
   * - r8
     - memory clock buffers BUFx6f
     - drop 2.30% at ``memory_clock_buffer_56``, the same place
   * - r9 to r11
     - clock cells kept 1 to 2 um off the memories' edges in x (r9 took the
       tiles' edges too, which put the tile risers off the die)
     - 52 to 118 clock cells moved, and the global route's repairs added
       3,400 to 4,900 cells (rows 66.7% to 67.5%): dropped
   * - r12
     - memory clock chains that start at one tap stand two rows apart
     - drop 1.71% at ``memory_clock_buffer_35`` and ``_55``; rows 64.5% with
       about 2,600 more slew and rebuffering cells than release 1.4;
       sign-off at the grade +28.1 / +6.5 ps, insertion 247.6 ps
   * - r13
     - caps 6% and 10%
     - SLVT 9.9% (bound), rows 61.5%, drop 1.65%, flow setup +13.6 ps and
       hold +8.0 ps; kept

Runs r12 and r13 came from different placements, so the 3 points of rows
between them are the cap's and the scatter's together. The trials ran at 6
and 8 threads; the release build at 8.

Findings
--------

Each finding of release 1.3's base layers, as release 1.4 had it, against
release 2.0's release build.

1. Loop keep-out. Release 1.4's tile met the loop by +77.4 and +32.9 ps at
   the two grades, with the worst path ending 1.8 um from a group; release
   1.2, with no groups, met it by +85.0 and +40.5 ps. Release 2.0's tile
   meets it by +81.4 and +36.9 ps (path classes), 4.0 ps better than
   release 1.4 and 3.6 ps short of release 1.2. What holds the rest is not
   the groups: on the flow's own timing the tile with the keep-out (t6,
   +33.6 ps) met the loop as well as the same tile with no groups at all
   (t2, +32.9 ps). The rest lies in the tile's other changes since release
   1.2 and in the layouts' scatter of about 3 ps, which these runs do not
   part. Its tile-wide setup is +47.4 and
   +23.3 ps, held by the T1 to T2 products, not by the loop.
2. Groups on overflowing cells. Release 1.4's top had ten of 42 groups on
   overflowing global-route cells (nine that overlap a cell, one that
   touches one). Release 2.0's has 12, of which two are a pin register's only
   group within 30 um and ten are not, so the own check
   ``spare-overflow-mma_top`` fails and the finding stays open. The port
   strip's room took the count from 9 to 7 on trial layouts (r1 and r3),
   and the move after the global route (r5, r6) did not hold. The
   overflow moves with each layout: trial runs of the same flow read 6, 7
   and 12. Reach stays within its limits (top 26.2 um of 30, tile 18.9 um
   of 20), and the detailed route is clean.
3. Drop peak. Release 1.4's worst drop was 2.31% at the grade (2.17% at
   1.45 GHz), at ``clkbuf_2_2_0_clk`` and ``memory_clock_buffer_17``, two
   SLVT BUFx12f stacked in neighbouring rows at (201.9, 32.4) um, at the
   end of rows beside the store memory's neighbour. Release 2.0's is 2.17%
   at the grade (2.03% at 1.45 GHz), at ``clkbuf_leaf_9_clk``, a single
   BUFx12f at (87.4, 44.8) um by the load memory, and no two clock cells
   share a strap in neighbouring rows. The memory clock buffers, which set
   the peak in trials r7 and r8 (2.51% and 2.30%), are now BUFx6f, and
   chains that start at one tap stand two rows apart. Summed with the
   tile's, the drop is 2.43% and 2.59% against 3% (2.59% and 2.76% in
   release 1.4).
4. Register balance. Release 1.4's top registers landed 1.3 ps after the
   tiles' and its insertion was 255.9 ps. In release 2.0 the balance leaves
   them 5.1 ps ahead on the eco stage's extracted wires (the fine trim kept
   its SLVT setting, since the next flavor put them behind), and sign-off's
   insertion is 235.0 ps, under release 1.2's 252.0 ps. The target of
   230 ps is still missed, and so is the tile's 120 ps (133.8 ps, from
   137.9 ps). Both stay in the pending list.
5. SLVT share. Release 1.4's top used 12.3% SLVT (12.5% without spares)
   under caps that never bound, and leaked 1.130 mW at TT. Release 2.0's
   caps bind at 6% at placement and 10% after: 10.0% (10.2% without
   spares), 1.116 mW of leakage at TT. The two clean builds are byte
   identical, so their shares are the same.
6. Tile outline. The tile keeps its 278 x 15.93 um outline (4,428.5 um2
   within the locked 4,000 to 4,450 um2). Its groups give up a BUFx4f and
   an inverter for the wider scan flops, and its rows are 69.4% full
   (68.7% without spares), 1.4 points over 68%, within the 1.75 points of
   one row.


Release figures
---------------

Release 1.4 (release 1.3's tile, release 1.4's changed top) against
release 2.0, from the two releases' clean sign-off builds. Timing is at
1.45 GHz and at the grade; hold at FF; power at TT. Figures in brackets are
without spare cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile 1.4
     - Tile 2.0
     - Top 1.4
     - Top 2.0
   * - Setup (ps)
     - +51.0 / +27.1
     - +47.4 / +23.3
     - +50.2 / +22.7
     - +65.4 / +39.0
   * - Loop (ps)
     - +77.4 / +32.9
     - +81.4 / +36.9
     - 
     - 
   * - Hold at SS and FF (ps)
     - +19.0 / +7.0
     - +22.6 / +7.6
     - +21.4 / +5.4
     - +22.0 / +7.0
   * - Flat timing, setup and hold (ps)
     - 
     - 
     - +50.4 / +5.7, grade +22.9 / +5.7
     - +58.0 / +7.3, grade +23.3 / +7.3
   * - Drop, worst rail
     - 0.42% / 0.45%
     - 0.39% / 0.42%
     - 2.17% / 2.31%
     - 2.03% / 2.17%
   * - Drop summed over both levels
     - 
     - 
     - 2.59% / 2.76%
     - 2.43% / 2.59%
   * - Power at TT (mW)
     - 20.32 / 21.69
     - 19.97 / 21.32
     - 254.65 / 270.24
     - 252.23 / 267.65
   * - Leakage at TT (mW)
     - 0.080
     - 0.076
     - 1.130
     - 1.116
   * - SLVT share
     - 26.1% (26.4%)
     - 25.3% (25.6%)
     - 12.3% (12.5%)
     - 10.0% (10.2%)
   * - Rows filled
     - 69.7% (68.9%)
     - 69.4% (68.7%)
     - 61.9% (61.1%)
     - 62.3% (61.3%)
   * - Cell area (um2)
     - 2,964.7 (2,931.6)
     - 2,953.4 (2,920.6)
     - 5,329.7 (5,252.5)
     - 5,358.8 (5,275.5)
   * - Placed cells
     - 18,680 (18,392)
     - 18,707 (18,455)
     - 30,921 (30,249)
     - 31,890 (31,218)
   * - Insertion at SS (ps)
     - 137.9
     - 133.8
     - 255.9
     - 235.0
   * - Skew at SS (ps), clock slew at TT (ps)
     - 28.0, 29.1
     - 27.8, 26.4
     - 24.1, 29.3
     - 26.6, 29.4
   * - Hold cells
     - 302
     - 207
     - 2,625
     - 3,021
   * - Spare groups, cells, area (um2)
     - 18, 288, 33.1
     - 18, 252, 32.8
     - 42, 672, 77.2
     - 42, 672, 83.3
   * - Reach, worst logic cell (um)
     - 18.3
     - 18.9
     - 24.0
     - 26.2
   * - Groups on overflowing route cells
     - 1
     - 1 (read on the final layout; it is a pin register's only group)
     - 10
     - 12 (10 not a pin register's only group)
   * - Chains, flops a chain
     - 4, 761 to 791
     - 4, 773 to 788
     - 6, 1,158 to 1,197
     - 6, 1,172 to 1,209
   * - Flops in chains
     - 3,089 of 3,089
     - 3,125 of 3,125 (36 spare)
     - 31,775 of 31,776
     - 32,148 of 32,148 (372 spare)
   * - Die area (um2)
     - 4,428.5
     - 4,428.5
     - 61,827
     - 61,827

The top's flop counts take in its eight tiles. Release 1.4's tile rows come
from runs/spare_cells.rst and its top's from runs/eco1.rst.

Final DEFs
----------

The base of the next metal-only change. Two clean builds of d0096ff at 8
threads, each from a clean checkout with an empty build folder (the release
build and a second one), gave byte-identical final DEFs at both levels:

* ``mma_tile``: ``2f78f420b6438ad6ed82bf384faafdfcaf9ece7001c737f7af9df4d3c7006bf8``
* ``mma_top``: ``827f6ad56ef1b34d7cdf1ee71bae49ba374d7f6e103ac1355f437cacfcea00c5``

``scripts/check_base_hash.py`` checks a rebuilt DEF against these lines
before a change starts.
