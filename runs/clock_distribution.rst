Clock distribution built by script, release 1.1
===============================================

Release 1.0 used the tree builder's own trees at both levels. The tile, a
278 x 15.9 um strip, reached its registers 144 ps after its clock pin at SS
(sign-off's clock latency), and the top 275 ps, because the top's tree was
balanced to the tile view's latest clock tree path. OCV on those trees and
scan chains stitched before the tree took 8,072 hold cells at the top and
1,290 in each tile.

Cause
-----

Every clock gate at both levels drives flops spread over the whole width:
the tile's eight gates drive 256 to 583 flops each, and the top's fifteen 90
to 602. The tree builder put each gate near the middle and built a
strip-wide tree below it, up to nine levels deep at the top. The scan chains,
stitched by location before the tree, crossed between leaves at almost every
link, and 2,806 of the top's hold chains and 988 of the tile's ended on scan
inputs.

Fix
---

* Tile: leaves of at most 32 flops by lane and clock domain, each gated leaf
  on its own copy of its gate, taps of six leaves, a trunk buffer for each
  half and the root at the pin (plan, Tile clock distribution).
* Top: a spine buffer and a riser for each tile pin, branches lengthened to
  the farthest tile, the registers' leaves built as in the tile under the
  tree builder's upper levels, and a delay chain that puts the registers'
  mean the tile's insertion after the tile pins. The eco stage measures both
  on the extracted wires and trims them (plan, Top clock distribution).
* Both: the scan chains are laid anew over whole leaves after the tree.

Attempts at the tile's insertion
--------------------------------

Each run below went to GDS. Means are at SS with no derate, from the clock
pin driven as the tile's constraints then drove it, over all 3,089
registers, on the final extracted wires.

.. list-table::
   :header-rows: 1

   * - Tree
     - Mean (ps)
     - Range (ps)
     - Hold cells
   * - tree builder (release 1.0), pin driven by a BUFx24
     - 141.7
     - 134.8 to 152.2
     - 1,290
   * - scripted, trunk at four fifths, three-track rule
     - 143.5
     - 121.3 to 166.3
     - 409
   * - the same, root to taps on M4 and M5 with twice the spacing
     - 137.0
     - 119.1 to 153.0
     - 310
   * - trunk at the centre of its taps, or at a half, three fifths, seven tenths
     - 147.9, 138.4, 139.2, 140.7
     - 112.9 to 166.1 at a half
     - 499, 457, 522, 453
   * - leaves of 40 and taps of four
     - 141.9
     - 121.8 to 157.1
     - 220
   * - two trunk buffers for each half
     - 138.5
     - 119.3 to 157.4
     - 277
   * - taps in pipeline order within each lane, six, seven or eight leaves
     - 141.8, 143.4, 143.9
     - 119.7 to 161.1 at six
     - 128, 259, 386
   * - chosen tree, buffers under straps, pin driven by a BUFx8
     - 139.4
     - 124.5 to 156.9
     - 321

The three-track rule came out tapered on every segment, so it gave nothing.
Wire dominates: on the chosen tree the root's 55 um to a trunk buffer costs
10 to 13 ps and a trunk's 66 um to its farthest tap up to 26 ps, while each
buffer stage takes 20 to 35 ps. Moving the trunk buffers shifts wire between
the root's net and the trunks' nets without shortening the path.

Attempts at the top's insertion
-------------------------------

Means are at SS with no derate from the clock pin driven by the
specification's BUFx4, over the top's 7,063 registers, on the final wires.

.. list-table::
   :header-rows: 1

   * - Tree
     - Registers' mean (ps)
     - Tile pins (ps)
     - Hold cells
     - Rows
   * - tree builder (release 1.0)
     - 282.7
     - 90.9 to 125.7
     - 8,072
     - 62.3%
   * - tree builder, chains laid by clock branch, 2.67 um channels
     - 278.3
     - 
     - 3,575
     - 62.2%
   * - spine and risers balanced on placement estimates (pin driven by a BUFx24)
     - 272.3
     - 98.1 to 135.0
     - 3,154
     - 61.7%
   * - the same, balanced on global routes (pin driven by a BUFx24)
     - 230.4
     - 90.0 to 97.3
     - 2,940
     - 61.5%
   * - the same with the specification's BUFx4 at the pin
     - 261.7
     - 105.7 to 113.6
     - 3,171
     - 61.5%
   * - registers' delay judged on global routes too, chain from the spine
     - 243.4
     - 96.5 to 103.6
     - 2,585
     - 60.1%
   * - registers' leaves with gate copies, extracted balance in the eco stage
     - 239.9
     - 95.3 to 103.9
     - 3,091
     - 65.1%

A BUFx24 is no driver that the specification allows at the clock pin, so
the runs with it only show what the pin's BUFx4 costs: its edge reaches the
spine buffer about 10 ps late and slow, which every register waits for.
Placement estimates put the far tile pin 40 ps late and global routes 15 to
40 ps late, so the branches and the delay chain are trimmed again on the
extracted wires.

Two further runs failed. At 2.60 um channels the gate copies of the input
queue's gate missed the clock-gating setup by 5.3 ps: their enable comes
from ``op_valid`` and must reach copies spread over the width, and an
ICGx8DC needs about 70 ps of setup at SS. With ICGx4 copies the eco stage
found no root of the registers' tree behind an empty delay chain and
inserted nothing, and a tile's scan output missed its func budget by 0.9 ps.
The eco stage now looks for the tree's root on the clock pin's net too, and
stops when it finds none.

Results
-------

The release's sign-off runs give the figures in the README and below.

Release 1.0 is the clean ``make signoff`` of f33dfa1, release 1.1 that of
10d354d. Insertion and skew are sign-off's figures (mean clock arrival at the
registers with the specification's pin driver, and the clock skew), clock
slew is at TT, power is at TT on the workload by the power-groups report.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile 1.0
     - Tile 1.1
     - Top 1.0
     - Top 1.1
   * - Insertion at SS, FF (ps)
     - 144.1, 94.5
     - 134.6, 96.2
     - 274.8, 179.1
     - 247.0, 166.6
   * - Clock skew, port-register skew (ps)
     - 18.6, 11.5
     - 30.6, 16.6
     - 19.4, 11.3
     - 25.4, 15.6
   * - Clock slew at TT (ps)
     - 27.3
     - 28.1
     - 28.7
     - 28.5
   * - Hold cells
     - 1,290
     - 321
     - 8,072
     - 3,050
   * - ... ending on scan inputs
     - 1,078 (988 pins)
     - 28 (22 pins)
     - 4,203 (2,806 pins)
     - 34 (26 pins)
   * - ... ending on flop D pins
     - 211 (211 pins)
     - 284 (138 pins)
     - 2,757 (1,267 pins)
     - 2,727 (1,004 pins)
   * - ... ending on other gate inputs
     - 1
     - 9
     - 703 (1,100 pins)
     - 221 (232 pins)
   * - ... ending on memory pins
     - 
     - 
     - 143 (138 pins)
     - 67 (43 pins)
   * - Cell area (um2, sign-off)
     - 2,901.8
     - 2,849.0
     - 5,532.5
     - 5,269.8
   * - Utilization (rows)
     - 68.2%
     - 67.0%
     - 62.3%
     - 62.9%
   * - Die area (um2)
     - 4,428.5
     - 4,428.5
     - 61,827
     - 61,827
   * - Setup at SS, FF (ps)
     - +28.4, +100.2
     - +29.0, +105.5
     - +43.6, +183.6
     - +40.0, +162.6
   * - Hold at SS, FF (ps)
     - +16.6, +7.9
     - +23.4, +7.6
     - +21.4, +6.7
     - +22.5, +7.2
   * - Accumulate loop at SS (ps)
     - +40.8
     - +46.2
     - 
     - 
   * - Power at TT (mW): clock tree, flops, hold cells, other logic
     - 2.43, 7.54, 0.27, 8.90
     - 2.82, 7.67, 0.16, 8.67
     - 5.04, 7.80, 1.77, 10.04
     - 7.18, 7.92, 1.39, 10.17
   * - Power at TT (mW): total
     - 19.13
     - 19.32
     - 242.94 (tiles 153.06, memories 65.22)
     - 246.46 (tiles 154.54, memories 65.26)
   * - Static IR drop, worst rail
     - 0.46%
     - 0.43%
     - 2.43%, 2.89% summed
     - 2.43%, 2.86% summed
   * - SLVT share of cells
     - 22.9%
     - 22.1%
     - 4.8%
     - 5.4%
   * - Flat timing, setup SS and hold FF (ps)
     - 
     - 
     - +28.4, +6.7
     - +29.0, +7.2

Hold repair fell by three quarters: on scan links the chains now cross
leaves about once every 20 to 25 flops, and at the top the registers' tree
has more common path. The remaining top hold cells end mostly on the input
registers at the pins, whose inputs have a minimum delay of zero against the
registers' mean. Clock power rose by 0.4 mW in each tile and 2.1 mW at the
top: the gate copies (ICGx8DC, 6 fF of clock pin each) and the delay and
riser buffers switch on every edge. The workload keeps every gate open, so
the copies' gating shows no saving on it.

What failed or went unchecked
-----------------------------

* The tile's insertion target of 120 ps and the top's of 230 ps are missed
  (signoff/pending). Both lie below the floors that the plan derives.
* The balance of the tile pins and the top's registers rests on one round of
  trimming in the eco stage, in steps of about 15 ps. Runs that differ only
  in the channel put the tile pins between 96 and 116 ps.
* The tile's clock skew grew from 18.6 to 30.6 ps. Sign-off's port-register
  and slew checks pass.
