Tile placement
==============

Run 1, 320 um strip
-------------------

An early tile RTL had ``t0_size`` and ``t0_phase`` as single flops driving
about 650 product bits across the strip. Its worst path was -171 ps before
repair: 180 ps of buffer tree and about 500 ps of logic with three full-adder
levels. A later RTL, which selects the lane operands at T1 and registers
them, read -15.2 ps placed in the 320 um strip (22,174 cells, 61.8%).
Replicating the T0 control flops for each column would add margin, and is
not done.

Run 2, 278 um strip
-------------------

The die width came down to 278 um (see the top's record), and the strip height
went to 16.47 um (59 rows) from the scan netlist's 2,544.6 um2 times an assumed
growth of 1.175 over 68%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - placed cells
     - 17,692
   * - cell area
     - 2,713.7 um2 (growth 1.066 over the scan netlist so far)
   * - utilization at placement
     - 61.4%
   * - setup WNS / TNS at SS
     - +30.3 ps / 0
   * - hold, ideal clocks
     - +2.2 ps
   * - SLVT share
     - 27.6%
   * - scan chains
     - 772, 772, 772, 773
   * - congestion
     - tightest 108%, 1% of the strip over 100%

Repair pushed SLVT to 38.6% of cells, above the 32% cap. The placement now
swaps the cells with the most slack back to LVT until SLVT is 28%, then repairs
again without changing flavors. The worst ends are ``t2_product`` and
``t3_increment`` at about +30 ps. No congestion shows at the strip's middle,
where INT16 would have crossed it had phases been split by element (review
finding S5). The tile's early sign-off run on this placement passed.
