Top placement
=============

Run 1
-----

Repair split each broadcast net into one wire for each tile, so 4,372 nets
crossed ``u_tile0``: about 135 for every 8 um against 125 M7 tracks. 32% of the
die was over capacity. The worst setup path was ``ro_ready`` to
``u_store_stage.stored_rows[6]`` at -42 ps, eleven gates and 356 ps of logic.

Run 2
-----

The placement script now gives each of the 587 broadcast nets that reach
several tiles one strong buffer below the stack, and leaves that net alone in
repair. Global route then had no overflow, and M7 use fell to 31.9%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 278 x 222.4 um (1.250:1)
   * - south region
     - 74.64 um high
   * - placed cells
     - 31,272 with 4,790 um2 of standard cells
   * - utilization of the rows at placement
     - 53.1%
   * - setup WNS / TNS at SS
     - +28.1 ps / 0
   * - hold, ideal clocks
     - -2.3 ps
   * - SLVT share
     - 5.3%
   * - scan chains
     - six of 1,177 to 1,178

Die width
---------

The top's height is the width over 1.25, and holds the south region, eight
tiles and eight 2 um channels. At 278 um the south region is
222.4 - 8 x 16.47 - 16 = 74.64 um, the macro row takes 216.2 um of the width
with 7.69 um logic channels on each macro's pin side, and the top's rows hold
about 9,021 um2, so the final use is about 4,790 x 1.1 / 9,021 = 58%. At
276 um the tile needs 60 rows, the south region shrinks to 70.88 um and the top
lands at about 67%. At 274 um the top was already at 65.8% at placement. So
278 um is the narrowest width that keeps the top at or under 62%.
