Tile trial synthesis
====================

The first synthesis of the full tile at 32 lanes, at SS with LVT and RVT
cells, was read for the accumulate loop and the cell count.

* Synthesis trades spare time for area, so it was run with 50 ps more setup
  uncertainty (70 ps) and the port delays cut by the same, to leave margin for
  the layout. That cost about 3% of area.
* 18,494 cells, 3,089 flops, 2,583 um2. At 16 lanes the same tile had 12,372
  cells. The specification's estimate was about 36,000 at 32 lanes, so 32
  lanes stays.
* The loop from the row-select flop to the row flop held about 518 ps of logic
  against the 533 ps budget of the plan at that time, which left out the
  skew between row registers (with 25 ps of skew the budget is 509 ps):
  select copy, a 32-way inverter, the AND-OR
  select, the 32-bit carry network, the carry-select mux.
* A plain netlist timing check, without layout buffering, put T2 (the lane
  products) at -1.2 ps and the loop at +38.6 ps.

Two changes came from this run. The element sums are finished in binary at T3,
which removed the carry-save term and its 256 flops from the loop, and the T0
input registers are not clock-gated, because a gate enable from the
``bc_valid`` pin missed the input budget by 31 ps.
