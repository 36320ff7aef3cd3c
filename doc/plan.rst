Figwort-MMA implementation plan
===============================

Figwort-MMA is the widening integer outer-product accumulator of a server
core's matrix extension. It accumulates outer products of two 256-bit vectors
into a 1 KB accumulator array (ZA) held in flops. INT8 operands form four-way
dot products into 32-bit elements and INT16 operands four-way dot products into
64-bit elements. It is built in ASAP7 for one clock of 1.45 GHz (689.6 ps) as
two levels: the tile ``mma_tile``, hardened once and placed eight times
(``u_tile0`` to ``u_tile7``), and the top ``mma_top``, which holds eight SRAMs
and the control. What the ports and registers show is in the Figwort-MMA
interface note. This note gives the structure, the sizes and the budgets, and
how each was derived.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - Functional clock
     - 1.45 GHz, period 689.6 ps; setup at SS 0.63 V 100 C with 5% OCV, hold at
       SS and FF
   * - Scan shift
     - 100 MHz, period 10 ns
   * - Uncertainty
     - 20 ps setup, 8 ps hold
   * - Top inputs
     - 276 ps external delay on operand, command, load and ``ro_ready``
   * - Top outputs
     - 310 ps external delay on row out
   * - Outline
     - 1.25:1 rectangle, every pin on the long south edge
   * - Utilization
     - 68% in a tile, 62% for the top's own cells
   * - Channels between tiles
     - at most 10 um, routing only
   * - Routing layers
     - tiles M1 to M5, top up to M7, M8 and M9 power
   * - Static IR drop
     - 3% per rail in all, shared as 2.5% at the top and 0.5% in a tile; each
       SRAM taken at 3 mW
   * - SLVT share
     - at most 32% of cells at each level
   * - Scan
     - full scan, chains of at most 1,500 flops, clock gating
   * - Throughput
     - ``8 * LANES`` INT8 and ``LANES`` INT16 multiply-accumulates a cycle
       with back-to-back issue into one ZA tile

Sizing parameter
----------------

``LANES`` is the number of INT8 multiplier lanes a tile. The specification
accepts 16 to 32 and estimates about 36,000 cells a tile at 32 lanes. The first
synthesis of the full tile at SS gave the counts below, so ``LANES`` is 32, the
value nearest the estimate.

.. list-table::
   :header-rows: 1

   * - Level
     - LANES
     - Cells
     - Flops
     - Cell area (um2)
   * - ``mma_tile``
     - 32
     - 18,494
     - 3,089
     - 2,583
   * - ``mma_tile``
     - 16
     - 12,372
     - 2,530
     - 1,771
   * - ``mma_top``
     - 32
     - 21,040 with the 16 boxes
     - 7,020
     - 3,490 standard cells, 9,655 macros

Both counts are trial syntheses at SS with LVT and RVT cells and about 50 ps
of setup margin. The tile comes in at about half the estimate because the
element sums are finished in binary at T3 (see below), which removes the
carry-save term and its flops from the loop.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Level
     - Work
   * - pin
     - top
     - input registers at the pins
   * - Q
     - top
     - head of the operand queue, issue checks, per-tile control
   * - B
     - top
     - broadcast register, drives the tile stack
   * - T0
     - tile
     - input registers at the tile pins
   * - T1
     - tile
     - predicate masking and lane operand select
   * - T2
     - tile
     - 9 x 9 lane products
   * - T3
     - tile
     - element sums in binary: four INT8 products, two INT16 halfword
       products, or load data
   * - T4
     - tile
     - accumulate, zero, load or row read; the loop stage
   * - R
     - tile, top
     - tile read register at the pins, then the row mux register
   * - out
     - top
     - store staging and the row-out registers

A command accepted at ``E0`` with the queue empty issues at ``E1`` and writes
ZA at ``E6``. That is six cycles after it leaves the queue, or seven for the
last phase of an INT16 MOPA at 32 lanes (nine at 16 lanes), against the limit
of ten. A STORE's row is in the row-out registers after ``E8``.

Each tile updates one local row a cycle. The next value of the row is
``(row AND keep) + S``, where ``S`` is the element sum from T3. For ZERO and
LOAD the row select reads zero, so ``keep`` costs no gate of its own. The loop
is a 4:1 row select, a 32-bit adder for each element and a carry-select mux
for the upper half of each 64-bit element. Rows are written through clock
gates, so no hold mux stands between the adder and the flops.

The loop budget is the period less the scan flop's clock-to-output (about
85 ps at SS), its setup (about 25 ps), the 20 ps uncertainty and 5% OCV on the
remaining logic: 689.6 - 85 - 25 - 20 = 560 ps, and 560 / 1.05 = 533 ps. The
first synthesis put about 518 ps of logic in the loop.

INT16 operations run in two phases at 32 lanes, split by product: in phase 0
every 64-bit element adds its halfword products 0 and 2, in phase 1 products 1
and 3, each from the eight lanes under its own two 32-bit lanes. No column data
leaves its 64-bit slice, so the tile stays bit-sliced.

Memories
--------

All SRAMs sit at the top behind wrappers (``mma_sram_64x256`` around
fakeram7_64x256 and ``mma_rf_128x64`` around fakeregfile_128x64). Their
Liberty is typical only, so they carry a 10% derate, and figures that rest on
them are estimates.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Holds
   * - ``col_w``, ``row_w``
     - fakeram7_64x256
     - queue vectors, lanes 0 to 3, two entries a word
   * - ``col_e``, ``row_e``
     - fakeram7_64x256
     - queue vectors, lanes 4 to 7, two entries a word
   * - predicate file
     - fakeregfile_128x64
     - both predicates of each entry
   * - command file
     - fakeregfile_128x64
     - the 24-bit command of each entry
   * - load staging
     - fakeram7_64x256
     - 64 load rows, row indexes in flops
   * - store staging
     - fakeram7_64x256
     - 64 rows out, tags in flops

The queue writes a pair of entries every other cycle and reads a pair on the
cycles between, so it sustains one push and one pop a cycle. A write-pairing
buffer and a four-entry head buffer of flops surround the macros. The head
fills in entry order from the SRAM, then the pairing buffer, then the input.
An input bypasses straight to issue only when all of these are empty.

Clocking
--------

There is one clock, ``clk``. Two modes are timed: ``func`` at 689.6 ps and
``shift`` at 10 ns with ``scan_en`` held at 1. Clock gates are ICGx1 cells
behind ``mma_clock_gate``, with their test enable on ``scan_en``. Tiles gate
each accumulator row and the T1, T2, T3 and read registers. The T0 registers
load every cycle, because a gate enable from the ``bc_valid`` pin needs about
70 ps more than a flop input and missed the tile's input budget. The top gates
its queue head buffer and staging registers. The CFG clock-gate override opens
only the pipeline-stage gates, never those that act as write enables.

The flow's constraints leave ``scan_en`` free, so that shift paths behind the
gates get hold repair. Only the sign-off ``shift`` mode holds it at 1.

The top's tree balances its own flops and the eight tile clock pins against
the tiles' internal insertion delay, which the tile's timing views carry. The
memories are clocked ahead of their registers on purpose. Every memory input
needs 50 ps of hold, which a register's clock-to-output at FF (about 35 ps)
and a short wire do not give, so each memory clock pin has a branch of its own
from an early point of the tree that reaches it about 45 ps ahead of the
registers' mean at SS (about 35 ps at FF). The reads out of the memories gain
that time and the writes into them lose it. The tree stage measures each
memory's lead and stops below 25 ps at SS.

Reset
-----

``rst_n`` is synchronous and active low. It passes through three register
stages on every branch: the pin register, a second stage with one copy for
each tile and top unit, and a third stage inside each unit or tile. Every
control flop at both levels therefore leaves reset on the same edge. The
``op_ready``, ``ld_ready`` and ``ro_valid`` registers also take ``rst_n``
straight from the pin, so no transfer is accepted while the logic behind a
port is in reset.

The minimum reset length follows from the tree. A single edge with ``rst_n``
low reaches every control flop three edges later, one edge at each stage, and
a synchronous reset needs only that one edge. So the minimum is one edge. The
readies rise four edges after the last low edge, once the third stage has been
released.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - top inputs to pin registers
     - 689.6 - 276 - 20 = 393.6 ps less OCV
   * - top pin registers to outputs
     - 689.6 - 310 - 20 = 359.6 ps less OCV
   * - ``ro_ready`` to row-out enables and staging pop
     - about 390 ps
   * - top broadcast register to tile input register
     - one cycle, up to about 200 um of M7
   * - tile read register to top row mux register
     - one cycle, the same distance down
   * - accumulate loop
     - about 533 ps of logic

The tile's port budgets split those two one-cycle paths between the levels.
The external delay at the tile's inputs is 460 ps. That covers the broadcast
register's clock-to-output (about 90 ps), a strong buffer under the stack
(about 25 ps), 200 um of M7 (about 70 ps) and vias (about 25 ps), about 210 ps
in all, and leaves the rest for the clock skew between the levels. The tile
keeps about 210 ps from its pin to its T0 flop. The first budget was 500 ps,
and sign-off, which times each corner alone, then read +0.5 ps of setup at SS
against +3.5 ps of hold at FF on the input ports, since the FF hold delay
repair costs about 115 ps at SS.

The minimum delays come from the block's shortest paths at FF, measured on
its routed layout against the mean clock arrival at the tile's own registers
(``make tile-budgets``). They were first derived on the sign-off runs of the
tile with zero minimum delays and of the top built on it. That first
measurement left out ``bc_rows`` and the two sign pins, which the script then
did not list; the final layouts give every pin.

.. list-table::
   :header-rows: 1

   * - Tile pins
     - Shortest external path at FF, first layouts (ps)
     - On the final layouts (ps)
     - Minimum delay (ps)
   * - ``rst_n``
     - +43.9 (input arrives after the registers' clock)
     - +76.2
     - 30
   * - ``bc_*``
     - +51.5 (``bc_valid``), +63 to +73 on the operand and size pins
     - +60.5 (``bc_rows``) to +139.1 (``bc_cg_override``)
     - 30
   * - ``scan_en``
     - +67.8
     - +62.7
     - 30
   * - ``scan_in``
     - +20.6
     - +21.4
     - 0
   * - ``rd_*``
     - -0.3 (the top's hold requirement at the pin)
     - +3.6
     - 0
   * - ``scan_out``
     - +25.6
     - +25.2
     - 0

Each input minimum keeps 14 ps of the shortest path in hand, for the skew
that a new tree at the top can put between the broadcast registers and the
tile pins and for the few picoseconds by which a block's hold reads worse
flat than alone. The flat run across both levels checks hold at every tile
pin. With a minimum of zero, the tile needed about 40 ps of hold delay at FF
on every input, which cost about 115 ps at SS and made an input port the
tile's worst setup path. The few scan inputs and the outputs keep zero. The external delay at the tile's read outputs
is 440 ps: the tile has about 230 ps from its read register to its pins, and
the top about 440 ps for the wire, the 9:1 row mux, setup and skew ahead of its
register.
Scan inputs and outputs carry 400 and 410 ps. ``scan_en`` has two cycles for
setup (see Scan).

Floorplan
---------

The die is a 1.25:1 rectangle with every pin on the long south edge. From
south to north it holds the south region of the top and then the tile stack.

* The south region has the pin strip along the south edge, with each lane's
  input and output registers under its pins. Above it is the macro row:
  ``col_w`` and ``row_w`` under lanes 0 to 3, ``col_e`` and ``row_e`` under
  lanes 4 to 7, and the staging macros and register files in the middle beside
  command decode. Each macro's pin edge faces a logic channel. The broadcast
  and row-mux strip lies along the top of the region, under the tile stack,
  each lane's bits at its lane's x position.
* The eight tiles are full-width strips, ``u_tile0`` lowest, with channels of
  at most 10 um between them for routing only. Inside a tile, column element
  ``j`` sits at lane ``j``'s x position, so column data rise straight from the
  pins and row data fall straight back to them.
* Tile pins are on M5 along each tile's south edge, at their lane's x
  position. The top reaches them over the tiles on M7 and M6.
* The pin file puts, for each 32-bit lane in turn and each of its bytes, the
  column, row, load and out byte together with their predicate bits, lanes
  ascending west to east. Command, handshakes, clock, reset and scan pins sit
  between lanes 3 and 4. The pin file is ``flow/top/pins.csv``, with one row a
  pin giving its direction, lane, byte, layer and centre along the south edge,
  and the floorplan places the pins from it.

The die is 278 x 222.4 um. Each tile is a 278 x 15.93 um strip of 57 rows,
the channels between the tiles and below the lowest are 2.48 um, and the south
region is 75.12 um high. The tile's height is the scan netlist's cell area
(2,546 um2) times a growth of 1.13 over 68%, and the final tile came out at
68.2%. The width sets the lanes' pitch and the pin file, and stays at 278 um.
The row operand slice and its predicate bits enter each tile in their own byte
lane (byte ``b`` of ``bc_row`` in lane ``b``), which spreads them over the
width instead of crowding the middle.

Utilization is counted on the final layout: standard-cell area over the area
where cells can be placed, 68% in a tile, and 62% for the top's own cells over
the south region less the macros and their halos. The outline is sized from
the scan netlist's cell area times the growth that the first placement and
tree measure, and the aspect ratio is solved for exactly.

Power
-----

Tiles have M1 and M2 rails and M5 straps, which are their power pins. The top
has rails and an M5 and M6 mesh in the south region, and an M8 and M9 mesh over
the whole die that drops onto the tiles' M5 straps. IR drop is analysed from
feed points on M9 at a bump array of 40 um pitch for each rail, with several
points spread over each bump's pad, and each SRAM at 3 mW. The 3% limit is
shared as 2.5% at the top and 0.5% in a tile, since their drops add.

Scan
----

Scan is full scan with mux-D flops (ASAP7 SDFH, which has only QN, so chains
invert). Flops are swapped after the floorplan and stitched by location after
a first global placement. ``scan_en`` reaches every flop and gate of both
levels through buffer trees, and from the top's pin to the farthest tile flop
it needs about 725 to 785 ps, more than a cycle. It changes only in test, when
the clock runs at 10 ns, so the layout constraints give it two cycles for
setup and one for hold. The scan-shift simulation asserts that ``scan_en``
changes at least two cycles before the next capture edge. Each tile has four chains of about 780 flops, each
on its own top-level ``scan_in`` and ``scan_out`` bit. The top's own flops
(about 7,000) form six chains of about 1,170.

RTL freeze and outline
----------------------

The RTL is frozen at commit fa08c47. No RTL file has changed since, and the
layouts and sign-off runs of both levels are built from it. After the freeze
an RTL change needs a reason from a report, a review or a failing test,
written in its commit.

The outline is 278 x 222.4 um (61,827 um2, 1.250:1), inside the die area goals
of 60,000 to 63,000 um2 for the block and 4,300 to 4,650 um2 for the tile
(4,428 um2). It follows from the targets as below.

* The width is held at 278 um, since it sets the lanes' pitch, the pin file and
  the tile's pins, and the aspect ratio then gives 222.4 um of height.
* A tile's final cells (2,914 um2) at 68% need 4,286 um2 of placeable area,
  56.5 rows of 277.6 um. Fifty-seven rows give 68.2%.
* The top's own cells at 62% need about 9,090 um2 of rows beside the macros,
  their halos and the pin strip. What the eight tiles leave of the height goes
  to the south region and the eight channels. A channel 0.01 um wider takes
  about 25 um2 of rows from the south region, 0.2 points of the top's
  utilization, so the channel sets the top's rows finely.
* Runs that changed only the channel between 2.41 and 2.49 um ended between
  5,557 and 5,754 um2 of cells at the top, about 0.7 points either way. The
  channel is held at 2.48 um, where the final layout comes out at 62.3%.

.. list-table::
   :header-rows: 1

   * - Level
     - Cell area (um2)
     - Placeable area (um2)
     - Utilization
     - Target
   * - ``mma_tile``, 278 x 15.93 um
     - 2,914.5
     - 4,271.6
     - 68.2%
     - 68%
   * - ``mma_top``, south region
     - 5,636.3 standard cells
     - 9,047 of rows
     - 62.3%
     - 62%

The first outline had 59-row tiles and 2 um channels, and the top came out at
63.9%, because the memories' 50 ps hold took about 1,300 hold buffers and the
tile's inputs carried about 40 ps of hold delay each. The tile's inputs now
carry their measured minimum delay (see Timing budgets) and the memories are
clocked ahead of their registers (see Clocking), and the outline was
re-solved as above.

Known limitations
-----------------

* Both staging SRAMs give a write priority over a read. A load stream of one
  row a cycle therefore holds off every SRAM read until the load staging holds
  64 rows, and LOADs wait meanwhile. Back-to-back STOREs while ``ro_ready`` is
  low now and then fill the store staging the same way, and the output stalls
  for up to about 64 cycles while it fills. Nothing is lost and nothing
  deadlocks, and over a long stream the SRAM path moves one row every two
  cycles. Alternating reads and writes would need ``ld_ready`` to fall for
  single edges while rows are still free, which the interface note does not
  allow, and for stores it would need issue to pace STOREs while the SRAM holds
  rows.
