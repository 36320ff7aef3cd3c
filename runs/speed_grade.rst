Speed grade 1.55 GHz, release 1.2
=================================

Release 1.2 adds a 1.55 GHz grade (645.1 ps) signed off on the same layouts
as the specification's 1.45 GHz. Both levels are synthesized and laid out
with the grade's constraints (``GRADE=1550``), and the final layouts are
signed off under the four configurations ``mma_tile``, ``mma_tile_1550``,
``mma_top`` and ``mma_top_1550``.

Cause of each change
--------------------

On release 1.1's layouts the grade left the tile's T1 to T2 products at
-15.5 ps and the loop at +1.7 ps, and the top's ``ro_ready`` enables at
about +12 ps (plan, 1.55 GHz grade). The first grade layouts, built with
release 1.1's flow and the grade's constraints, showed four problems.

* Tile: synthesis at 645.1 ps rebuilt the loop's carry as a prefix and
  closed the tile (+27.8 ps at SS), but its cells grew from 2,849 to
  2,962 um2 and the outline rule gave 58 rows, 4,504 um2, over the die
  area's goal of 4,450 um2.
* Top: global routing read -102.5 ps and the eco stage -54.4 ps, on the
  ``ro_ready`` enables (chains of six RVT buffers) and on the enables of the
  gate copies on ``op_valid`` (-44 ps behind five BUFx12f). The repairs
  after placement kept every cell's threshold, so the top used 5.2% SLVT.
* Top: sign-off missed hold at FF by 0.6 ps on an input register, where the
  flow read +19.8 ps. The flow read the SDC before the parasitics, so its
  port reference register stood 20 ps from sign-off's at FF.
* Power: the top read 3.51% on VDD and 2.60% on VSS, the tile 0.489%, about
  4.0% summed. The top's peaks lay in the logic channels between memories,
  where each net kept one M5 strap at opposite edges and clock buffers stood
  up to 5.5 um from their VDD strap, and on VSS at the register files, 9 um
  of M8 away from the nearest VSS bump column.

Runs
----

Each run went to a routed layout. Figures are from sign-off's own runs with
``--only`` where a grade is named, and from the flow's extracted wires
otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - g1
     - release 1.1's flow with the grade's constraints
     - tile +27.8 ps at SS (sign-off, grade); top stopped at global route,
       -102.5 ps
   * - g1, top again
     - global route allowed to -130 ps
     - top -54.4 ps on extracted wires; drop 3.51% VDD, 2.60% VSS at the
       grade (sign-off)
   * - main 2
     - SLVT allowed in the repairs after the tree
     - top +7.4 ps, SLVT 18%; sign-off at the grade +16.0 ps setup, hold
       -0.6 ps at FF on ``op_row_pred[31]``
   * - g2
     - enable trees for the gates on input pins
     - global route -36.1 ps (was -47.4), eco +5.2 ps
   * - g3
     - port buffers held at their pins as dont-touch cells, SDC read again
       after extraction, second balance round
     - place -26.6 ps, eco -38.3 ps: the output port buffers could not be
       sized (``scan_out`` ports). Only the pin's net is kept from then on.
   * - g4
     - tile held to 57 rows; port nets kept; M5 offset 3.35 um; clock cells
       under straps
     - top +12.8 ps; sign-off at the grade +14.8 ps setup, +7.4 ps hold at
       FF; drop 2.30% VDD and 2.55% VSS, at the register files; tile 479 hold
       cells with a single 20 ps minimum
   * - g6
     - M8 pitch 6.0 um; tile minimums by pin group
     - top +20.3 ps; sign-off at the grade +28.1 ps setup, +7.2 ps hold,
       drop 1.91%; tile +24.5 ps, 289 hold cells; views checks pass at both
       levels and grades (worst difference 0.8 ps)
   * - g7
     - as g6, channels 2.60 um instead of 2.65 um
     - top +8.3 ps on extracted wires; balance below

Balance of the tile pins and the top's registers
------------------------------------------------

The eco stage's balance, as it logs it on extracted wires at SS: the spread
of the tile pins, and the tiles' registers (latest tile pin plus the tile's
insertion from its view, taken late) against the top's registers' mean.
Release 1.1 set it in one round on estimates, and its runs put the tile pins
between 96 and 116 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Round 1 (measured, then changed)
     - Round 2 (measured, then changed)
     - Final
   * - clean build with channels of 2.65 um, before the channel moved to
       2.60 um (not the release)
     - -15.6 ps; two tile trims, one register delay buffer removed
     - -0.3 ps; nothing
     - -0.3 ps, tile pins within 11.8 ps
   * - g7 and the release build (channels 2.60 um)
     - -13.1 ps; two tile trims, one register delay buffer removed
     - +1.5 ps; nothing
     - +1.5 ps, tile pins within 10.0 ps

Both land within the half step of 7.5 ps that the plan states.

Before and after
----------------

Release 1.1 is the clean sign-off of 10d354d at 1.45 GHz; its slacks at
645.1 ps are the 1.1 slacks less 44.5 ps (plan, 1.55 GHz grade), since 1.1
was never signed off at the grade. Release 1.2 is the clean ``make signoff``
of 9bd7e0f under all four configurations, with the path classes of
runs/path_classes.txt. Setup is at SS, hold at SS and FF, power at TT on the
workload.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 at 1.45 GHz
     - 1.1 at 1.55 GHz (derived)
     - 1.2 at 1.45 GHz
     - 1.2 at 1.55 GHz
   * - tile setup, worst
     - +29.0
     - -15.5
     - +41.4
     - +24.5
   * - tile T1 to T2, T2 to T3
     - +29.0, not reported
     - -15.5
     - +69.0, +71.8
     - +24.5, +27.3
   * - tile accumulate loop
     - +46.2
     - +1.7
     - +85.0
     - +40.5
   * - tile input and output ports
     - +38.8, +50.5
     - about +24, +34
     - +41.4, +53.6
     - +26.9, +37.1
   * - top setup, worst
     - +40.0
     - about +12
     - +56.4
     - +28.9
   * - top ``ro_ready`` enables, gates on input pins
     - +39.6, +49.7
     - about +12, +22
     - +60.1, +70.6
     - +32.6, +43.1
   * - top input and output ports
     - +47.3, +68.3
     - about +20, +44
     - +56.5, +58.1
     - +29.0, +33.6
   * - hold, tile SS / FF
     - +23.4 / +7.6
     - the same
     - +20.6 / +8.1
     - the same
   * - hold, top SS / FF
     - +22.5 / +7.2
     - the same
     - +21.4 / +6.9
     - the same
   * - flat timing, setup SS / hold FF
     - +29.0 / +7.2
     - 
     - +56.8 / +6.9
     - +24.5 / +6.9
   * - clock insertion at SS, tile / top
     - 134.6 / 247.0
     - the same
     - 138.9 / 252.0
     - the same
   * - clock skew at SS, tile / top
     - 30.6 / 25.4
     - the same
     - 27.5 / 29.5
     - the same
   * - clock slew at TT, tile / top
     - 28.1 / 28.5
     - the same
     - 30.8 / 31.5
     - the same
   * - tile hold cells (SI, D, other)
     - 321 (28, 284, 9)
     - the same
     - 289 (28, 258, 3)
     - the same
   * - top hold cells (SI, D, SE, other, memory pins)
     - 3,050 (34, 2,727, 1, 221, 67)
     - the same
     - 3,186 (38, 2,913, 1, 160, 74)
     - the same
   * - cell area, tile / top (um2, sign-off)
     - 2,849 / 5,270
     - the same
     - 2,909 / 5,266
     - the same
   * - utilization, tile / top's rows
     - 67.0% / 62.9%
     - the same
     - 68.4% / 62.3%
     - the same
   * - die area, tile / top (um2)
     - 4,428 / 61,827
     - the same
     - 4,428 / 61,827
     - the same
   * - SLVT share, tile / top
     - 22.1% / 5.4%
     - the same
     - 26.2% / 9.4%
     - the same
   * - tile power (clock tree)
     - 19.32 (2.82)
     - 
     - 20.07 (2.85)
     - 21.43 (3.04)
   * - top power (clock tree)
     - 246.5 (7.18)
     - 
     - 263.3 (7.17), tiles counted at 21.43
     - 267.9 (7.66)
   * - top power: tiles, SRAMs, own cells
     - 154.5, 65.3, 26.7
     - 
     - 171.4, 65.2, 26.7
     - 171.4, 67.9, 28.5
   * - drop, tile / top / summed
     - 0.43% / 2.43% / 2.86%
     - about 0.49% / 2.6% / 3.05%
     - 0.43% / 1.72% / 2.15%
     - 0.46% / 1.83% / 2.29%

The top's 1.45 GHz power run counted each tile from the tile run that its
levels check found in the sign-off folder, the grade's run, so its tile share
is 8 x 21.43 mW; at the tile's own 1.45 GHz figure it would be about 10.9 mW
lower. The tile's clock insertion rose by 4.3 ps and the top's by 5.0 ps
on the grade's layouts; both stay open against their targets of
120 and 230 ps (signoff/pending).

Not done: no layout was signed off whole at the grade before the release
build, and the grade's tile keeps 0.04 points of drop in hand.
