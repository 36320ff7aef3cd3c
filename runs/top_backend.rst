Top back end and sign-off
=========================

The block went from placement to GDS on the routed tile's views. These are
the runs that decided something. Timing is at SS with 5% OCV, hold at SS and
FF. IR drop figures marked as estimates come from the router's own drop
analysis with sign-off's layer resistances, 11 mW a tile and 3 mW a memory,
fed at the bump points of the sign-off configuration.

Early sign-off
--------------

The early run on the placed block with the placed tile's views gave SIGNOFF
PARTIAL with no failure: lock, placement (taps), sdc, constrained and
exceptions, 45,418 timed ends. It needs a typical view of the tile, which the
tile's abstract stage now writes with the slow and fast ones.

Power grid
----------

The placement's grid dropped 22% of VDD in the estimate. The M9 straps were
20 um apart, the south region had M8 only at the tile pitch, and the pin
strip below the memories had no VSS strap above M6. The grid was redrawn:
M9 pairs 2 um wide at 6 um, M8 pairs at 10.8 um over the south region with
the lowest one over the pin strip, two M8 pairs on each tile, and closer M5
and M6 straps over the register files. Sign-off draws each macro's current
at the middle of its supply pins, so a register file's 3 mW enter on one of
its 96 nm M4 strips, and these straps decide its drop.

Stacked vias from M5 to M8 in the south region cut the M6 tracks every
5.4 um over a third of the region's height, so M8 now reaches M6 there
through M7 straps. The M7 straps stand every 5.4 um, every other one on the
tracks over the tiles' straps that the tile stacks block anyway.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop (estimate)
     - VSS drop (estimate)
   * - placement's grid
     - 22.3%
     - 9.2%
   * - M8 and M9 redrawn, stacks in the south region
     - 1.36%
     - 1.40%
   * - M7 straps at 10.8 um in place of the stacks
     - 4.14%
     - 3.84%
   * - M7 at 5.4 um, register files with M6 at 2.7 um
     - 2.25%
     - 2.15%

The first whole sign-off found M6.W.2 (75 markers) and V7.M7.EN.1 (26) in the
windows it checked: the M6 and M7 pieces of the tile stacks were as tall as
the 2 um M8 strap, against 0.64 um at most. The stacks now take six rows of
cuts.

Congestion and placement
------------------------

With the routed tile's views, global routing first stopped on congestion
over the foot of the stack, and setup at global route read -130 ps from
``u_tile6/rd_data[88]`` to ``u_row_mux.row_data[88]``. The row mux's AND-OR
gates for that bit stood at x = 5 um, against the tile pin at x = 88, drawn
there by the status and select nets. The broadcast and row mux registers of
each lane, with the gates that feed only them, now stay in a 5.4 um band at
the foot of the stack in their lane. The placement's forecast fell from
12,216 router violations to 3,442.

Bands above the pins for the port registers were tried twice and dropped.
With the input registers they raised the forecast to 9,902 and global
routing stopped on congestion, and with the row-out registers alone setup at
global route read -117 ps.

Repair on global routes
-----------------------

Design repair on global routes buffered every net that runs over the tiles
for sharper edges, about 5,000 buffers, and took setup from -68 to -353 ps.
Setup repair that ignored the memories' hold was taken back by the repair.
The global route stage now repairs hold first and then setup, with no design
repair, and the ECO stage does the same. In the ECO design repair had laid
chains of eight buffers on wires that met setup already (+17.9 ps before,
-30.8 ps after).

A skew limit of 20 ps in place of 40 took global-route setup from -85 to
-28 ps. Between runs that change nothing on the failing paths, setup at
global route moved by up to 50 ps, and one run read -86.7 ps there and
+10.3 ps on the extracted wires of its detailed route. The stage gate is
-100 ps for that reason.

Register file pins
------------------

The first detailed routes left 404 and 423 markers, all on M4 at the west
edges of the two register files, and extraction refused the 117 shorts among
them. The kit's abstract of fakeregfile_128x64 starts its M4 supply strips
24 nm from the ends of its 24 nm signal pins, under the 40 nm end-of-line
spacing of M4. The layout is made with a copy of the abstract whose strips
start at the edge of the M4 obstruction, 0.1 um in, and sign-off is given
that copy. The next route had no marker and setup was +10.3 ps.

Risers
------

That route had 33 slew misses of up to 472 ps on tile inputs (``bc_size``,
``bc_phase``, ``scan_en``). Global placement had moved their riser buffers,
placed under the stack, to the die's west edge (``riser5`` at x = 0.1 um).
The risers now join the lane bands at their pins' lane, with a ninth band
under the control group. Setup after the tree went from -3 to +10 ps, and
the routed block had no electrical miss.

Clock edges
-----------

The first whole sign-off read 63.9 ps of clock slew at TT at 5 register
pins, against 60. The ECO now takes each tree buffer whose registers see
over 75 ps at SS to the next size.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Rows used
   * - placement
     - +40.1
     - 0
     - -3.3 (ideal clocks)
     - 52.8%
   * - clock tree
     - -3.4
     - -3.4
     - -11.1
     - 60.2%
   * - global route
     - +13.5
     - 0
     - +3.1
     - 62.3%
   * - detailed route, extracted
     - +31.2
     - 0
     - +1.2
     - 62.3%
   * - final, after the ECO
     - +27.0
     - 0
     - +2.1
     - 63.9%

The final layout has no router marker and no antenna violation. Its clock
reaches the registers about 280 ps after the clock pin at SS and the tile
pins about 80 ps after it, since each tile's view states about 150 ps of its
own. The worst clock slew at SS is 70.6 ps.

The whole sign-off run on it gave SIGNOFF PASS, with the tile's own run
passed on the same GDS and RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
   * - setup, func, SS
     - +35.4 ps (``u_op_queue.bypass`` to ``u_broadcast.bc_col[232]``)
   * - hold, FF
     - +3.4 ps (a scan link in ``u_op_queue``)
   * - clock latency, skew at SS
     - 263 ps, 27 ps
   * - port register skew at SS
     - 19.7 ps, against 34.5 ps
   * - clock slew at TT
     - 51.1 ps, against 60 ps
   * - IR drop, VDD and VSS
     - 2.17% and 2.43%, against 2.5%, both at a register file
   * - power on the workload
     - 175.1 mW, 150.6 mW of it in the tiles and memories
   * - router markers, DRC beyond stock
     - 0 and 0 (the deck ran on 129 of 644 windows)
   * - standard cells, area
     - 38,193 placed cells, 5,659 um2, 63.9% of the rows

Not checked by sign-off: the drop of the two levels added together (2.43%
here and up to 0.5% in a tile, against 3%), and flat timing across the
tile boundary. The drop rests on the memories' 3 mW each from the locked
limits, and the memories' timing on their typical-only views, so both are
estimates.

Closure
-------

The top was rebuilt on the tile with its inputs' minimum delays (see the
tile's record) and on the kit's own register file abstract with V4 blocked
at the pin edge (``top_regfile_abstract``). The memories are clocked about
45 ps ahead of their registers (``top_memory_clock``), which took the hold
buffers on memory pins from about 1,300 to 143. With 57-row tiles the
channels between the tiles became 2.48 um, which sets the top's rows to
62.3% (plan, RTL freeze and outline).

Flat timing across both levels now counts the top's port budgets from the
top's own registers, as its constraints and sign-off do. The earlier -4.8 ps
of hold at FF on ``ld_data[176]`` came from counting them from the mean over
both levels' registers.

The whole sign-off run on the final layout (``make signoff-mma_top``) gave
SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before closure
     - Final
   * - setup at SS
     - +35.4 ps
     - +43.6 ps (``ro_ready`` to ``u_store_stage.stored_rows[4]``)
   * - setup at TT and FF
     -
     - +141.8 and +183.6 ps
   * - hold at SS, TT and FF
     - +24.8 ps at SS, +3.4 ps at FF
     - +21.4, +12.7 and +6.7 ps (a scan link in ``u_op_queue``)
   * - clock latency and skew at SS
     - 263 ps, 27 ps
     - 275 ps, 19.4 ps
   * - port register skew at SS, clock slew at TT
     - 19.7 ps, 51.1 ps
     - 11.3 ps (limit 34.5), 28.7 ps (limit 60)
   * - IR drop, VDD and VSS
     - 2.17% and 2.43%
     - 2.17% and 2.43%, against 2.5%, at the register files
   * - power on the workload, TT
     - 175.1 mW
     - 242.9 mW, each tile at 19.13 mW from its own busy workload
   * - standard cells, rows used
     - 5,659 um2, 63.9%
     - 5,636 um2 in the flow's count, 62.3% (floorplan check)
   * - SLVT share
     - 5.4%
     - 4.8% of 36,046 cells
   * - router markers, DRC beyond stock
     - 0 and 0
     - 0 and 0
   * - die area
     - 61,827 um2
     - 61,827 um2 (goal 60,000 to 63,000)

The top's power counts each tile with the power of the tile's own workload
run, which keeps every tile busy every cycle, so it stands above the block's
workload, where a tile is idle part of the time. The memories' 65 mW rest on
the limits' 3 mW a memory and are estimates.

