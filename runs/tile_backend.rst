Tile back end and sign-off
==========================

The tile went from placement to GDS and its hand-off views in five runs that
decided something. The last gave SIGNOFF PASS from a whole sign-off run.

Clock tree
----------

The first tree was built in LVT with a 20 ps skew limit, with setup and hold
repaired at SS and FF together. It needed 1,888 hold buffers and left setup
at +1 ps on the input ports. The derates on a tree of about 195 ps, with the
spread of pin capacitance in the library, open about 35 ps between the early
and the late clock on both sides of each input's window. The tree was moved to
SLVT (about 20 ps less insertion) and hold repair now keeps a setup margin:
1,306 hold buffers and setup +10 ps.

First partial sign-off
----------------------

Two checks failed. ``bc_row[63]`` and ``bc_row_pred[7]`` had lost their input
buffers in repair, and ``bc_phase[1]`` was an unread input. Port buffers are
now kept through every repair, and ``bc_phase[1]``, which only the 16-lane
build reads, is listed as allowed with its reason.

Input-port window
-----------------

Sign-off read setup +0.5 ps at SS against hold +3.5 ps at FF on the input
ports. With a 0 ps minimum input delay the FF hold repair (about 38 ps) costs
about 115 ps at SS, against about 122 ps allowed, and sign-off, which times
each corner alone, picks a reference register about 5 ps later than the
flow's two-corner session. The tile's maximum input delay went from 500 to
460 ps (Figwort-MMA plan, Timing budgets), and setup came to +19 ps.

IR drop
-------

The first whole run failed ir with 0.77% on VDD and 0.73% on VSS against the
tile's 0.5% share. The drop sat on the M1 and M2 rails midway between the M5
straps. The strap pitch went from 10.8 to 5.4 um, and the drop to 0.42% and
0.41%.

Tree after the grid change
--------------------------

With the new straps the 20 ps skew limit built 9 levels, 247 buffers, about
190 ps of insertion, 1,991 hold buffers and 68.8% utilization. A 40 ps limit
built 6 levels and 148 buffers with 13 ps of real skew, and 1,299 hold buffers.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells (no fill) and cell area
     - 19,695 and 2,957.7 um2
   * - utilization
     - 67.2%, a growth of 1.16 over the scan netlist
   * - setup at SS
     - +13.4 ps, ``bc_col[64]`` to ``t0_col[64]``
   * - hold at SS and FF
     - +14.2 and +6.6 ps
   * - clock insertion at SS, TT and FF
     - 146, 113 and 96 ps
   * - clock skew, port skew
     - 17 ps, 9.8 ps (limit 34.5)
   * - clock slew at TT
     - 26 ps (limit 60)
   * - global route overflow, router violations
     - 0, 0
   * - IR drop VDD and VSS
     - 0.42% and 0.41%
   * - power
     - 10.7 mW on the sustained workload
   * - SLVT share
     - 22.2%

The DRC check passed. It leaves out 11,327 markers in rules that stock blocks
of the kit also break, as the sign-off command does. The tile's own unit bench,
listed as an extra bench, reaches 88.2% of branches and leaves four mutants in
the clock-gate override logic alive; these bars count only at a release.

Report excerpt: ``mma_tile_signoff.txt``.

Minimum input delays
--------------------

The tile's inputs carried a minimum delay of 0 ps, while the block's
shortest path into a tile arrives at least 43.9 ps after the tile's mean
register clock at FF (``rst_n``; ``make tile-budgets`` on the signed-off
layouts). The zero made repair pad every input with about 40 ps of hold
delay at FF, about 115 ps at SS, which made an input port the tile's worst
setup path. The inputs now carry 30 ps (plan, Timing budgets), and the flat
run across both levels checks hold at the tile pins. The cell area fell, so
the strip was re-solved from 59 rows to 57 at the same width. Hold buffers
are counted as the repair's ``hold`` cells in the final layout; the earlier
record's 1,299 was the tree stage's count.

.. list-table::
   :header-rows: 1

   * - Figure
     - Minimum 0 ps, 59 rows
     - Minimum 30 ps, 59 rows
     - Minimum 30 ps, 57 rows (final)
   * - hold buffers in the final layout
     - 2,221
     - 1,060
     - 1,290
   * - cell area
     - 2,957.7 um2
     - 2,880.0 um2
     - 2,901.8 um2 (sign-off)
   * - utilization
     - 67.2%
     - 65.1%
     - 68.2%
   * - worst setup at SS
     - +13.4 ps, ``bc_col[64]`` to ``t0_col[64]`` (sign-off)
     - +24.2 ps, inside the multiplier (flow)
     - +28.4 ps, ``t2_product[422]`` to ``t3_increment[218]`` (sign-off)
   * - worst input port setup at SS
     - +13.4 ps (sign-off)
     - not measured
     - above +28.4 ps (sign-off; the worst path is internal)
   * - hold at FF
     - +6.6 ps (sign-off)
     - +7.9 ps (flow)
     - +7.9 ps (sign-off)

Main bench
----------

The tile's own bench, at the tile's ports, is now the level's main bench. It
checks ``rd_valid`` at every edge, ``rd_data`` holding between rows while the
override is clear, and that beats are dropped through every reset edge, so
the four control mutants in the override and reset logic are caught. Its
workload run keeps the tile busy throughout, where the block's workload left
tile 0 idle through the INT16 half, so the tile's power rose from 10.7 to
19.1 mW and its IR drop from 0.42% to 0.46% against 0.5%.

Final run
---------

The whole sign-off run on the final tile (``make signoff-mma_tile``) gave
SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells placed, cell area
     - 18,860 and 2,901.8 um2
   * - utilization
     - 68.2%, 57 rows of 278 um
   * - setup at SS, TT and FF
     - +28.4, +77.3 and +100.2 ps
   * - hold at SS, TT and FF
     - +16.6, +13.4 and +7.9 ps
   * - clock insertion at SS, TT and FF
     - 144, 111 and 95 ps
   * - clock skew, port skew at SS, clock slew at TT
     - 18.6 ps, 11.5 ps (limit 34.5), 27.3 ps (limit 60)
   * - IR drop VDD and VSS
     - 0.46% and 0.45% against 0.5%
   * - power on the tile's workload
     - 19.1 mW at TT
   * - coverage, mutants (main bench alone)
     - 100% of lines and branches, 30 of 30 and 20 of 20 in control logic
   * - router violations, DRC beyond stock rules
     - 0, 0

