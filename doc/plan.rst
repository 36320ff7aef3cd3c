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
   * - Speed grade
     - 1.55 GHz, period 645.1 ps, on the same layouts, with top inputs at
       259 ps and outputs at 290 ps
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

The loop budget is the period less the skew between the launching and the
capturing row register (about 25 ps between two taps of one trunk), the scan
flop's clock-to-output (about 85 ps at SS), its setup (about 25 ps), the
20 ps uncertainty and 5% OCV on the remaining logic:
689.6 - 25 - 85 - 25 - 20 = 534.6 ps, and 534.6 / 1.05 = 509 ps. The first
synthesis put about 518 ps of logic in the loop, 9 ps over, and the layout's
sizing took it under (Loop budget, in 1.55 GHz grade, splits the routed
path).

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
``shift`` at 10 ns with ``scan_en`` held at 1. Clock gates are ICG cells
behind ``mma_clock_gate``, with their test enable on ``scan_en``. Tiles gate
each accumulator row and the T1, T2, T3 and read registers. The T0 registers
load every cycle, because a gate enable from the ``bc_valid`` pin needs about
70 ps more than a flop input and missed the tile's input budget. The top gates
its queue head buffer and staging registers, every memory clock, and the
tiles' clock as a whole (Power recovery). The CFG clock-gate override opens
the pipeline-stage gates, the memory gates and the tiles' gate, never those
that act as write enables.

The flow's constraints leave ``scan_en`` free, so that shift paths behind the
gates get hold repair. Only the sign-off ``shift`` mode holds it at 1.

Tile clock distribution
~~~~~~~~~~~~~~~~~~~~~~~

The tile is a 278 um strip with its clock pin in the middle of the south
edge. It holds 3,089 flops: 378 on the clock pin itself and the rest behind
eight gates (four accumulator rows and the read register of 256 flops each,
T1 with 583, T2 with 551 and T3 with 297). Every gate's flops are spread
over the whole width, so a single gate in the middle would need a strip-wide
tree of its own. The tree is therefore built by script in four stages.

* Leaves are clusters of at most 32 flops, by lane (eight lane spans and the
  control span) and by clock domain, cut along x into near-equal counts (a
  span with 33 flops gets 17 and 16). A gated cluster is driven by its own
  copy of the domain's gate (ICGx8DC, on the gate's enable and test enable),
  and a free cluster by a BUFx12f. Each driver stands at its cluster's centre.
  There are about 130 leaves.
* Taps are BUFx16f, one for each six leaves in order of x, on the strip's
  centre line.
* Each half of the strip has a BUFx24 trunk buffer, four fifths of the way
  from the clock pin to the centre of its taps. Nearer the pin the trunk's
  wire grows faster than the root's shrinks, and at the centre of its taps
  the root's wire does (both were built, see the run record).
* The root is a BUFx24 at the clock pin. The top drives the pin from a
  BUFx24 riser, and the tile's constraints give the pin a BUFx8 driver, the
  strongest that a port's driver may be.

The root, trunk and tap buffers stand centred under a pair of the tile's M5
power straps. The tile's drop limit is 0.5%, and a BUFx24 trunk buffer
halfway between two straps read 0.56% on the rails beside it.

Root, trunk and tap nets keep to M4 and M5 with twice the spacing. The router
takes no rule wider than one track (a two- or three-track rule came out
tapered on every segment), so their width stays at one track.

There is no balancing step. The halves are alike, and the spread left is the
trunk wire's: a tap beside its trunk buffer is reached about 20 ps before the
farthest one. Sign-off holds the registers on port paths within 30 ps of the
mean at every corner, and the clock edge at every register within 60 ps at
TT. The tree is built at SS, where the slowest edge at a register is under
45 ps.

The floor of the insertion at SS follows from the sinks, a fanout of 8 and
the wire. The kit's Liberty sets no fanout limit, but we take 8 for the floor.
At eight loads a driver, 3,089 flops need at least 387 leaf drivers, 49
drivers above them, 7 above those and the root, so a register is four
drivers from the pin. With copies of the gates as leaf drivers the gates add
no stage. A single gate for each domain adds one, because T1's 583 flops need
73 leaf buffers, 10 and 2 above them and then the gate below the root, five
drivers in all. The delays below are from the SLVT Liberty at SS with a 25 ps
input edge, and the wire from M4's values (20.3 ohm/um, 0.189 fF/um).

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell and load
     - Delay (ps)
   * - root
     - BUFx24, seven level-1 buffers (16 fF) and 26 fF of wire, 10 ps edge
     - 30
   * - level 1
     - BUFx16f, seven level-2 buffers (16 fF) and 8 fF of wire
     - 26
   * - level 2
     - BUFx16f, eight gate copies (48 fF) and 5 fF of wire
     - 35
   * - leaf
     - ICGx8DC, eight flops (4 fF) and 3 fF of wire
     - 18
   * - wire
     - 139 um from the pin to the strip's end over the three nets above the
       leaves, in spans of about 46 um, each ending on its next driver
     - 22
   * - total
     - 
     - 131

The five-driver form comes to about 155 ps. The floor is therefore about
131 ps, and 120 ps lies below it. The built tree differs from the floor's in
its loads (leaves of 32 flops, taps of six leaves, a trunk for each half) but
has the same four drivers.

Top clock distribution
~~~~~~~~~~~~~~~~~~~~~~

The top's distribution has three parts, all from the clock pin in the middle
of the south edge.

* A spine buffer (BUFx24) at the pin drives the tiles' clock gate (ICGx8DC,
  Tile clock gate) at the north edge of the south region, 73 um up, which
  drives a riser buffer (BUFx24) for each tile beside it. The channels between
  tiles hold no rows, so each riser drives the whole M7 wire up to its tile's
  clock pin, up to 131.4 um for ``u_tile7``. Branch nets keep to M6 and M7.
  A nearer tile gets delay buffers (BUFx12f, about 15 ps each) ahead of its
  riser until it is reached as late as the farthest.
* The registers' leaves are built as in the tile: clusters of at most 32
  flops by lane span, by a quarter of the south region's height and by clock
  domain, each gated cluster on its own ICGx8DC copy of its gate. The top's
  15 gates each drive 90 to 602 flops spread over the whole width, as in the
  tile. The tree builder builds the levels above the leaf drivers.
* A chain of delay buffers from the spine buffer feeds the registers'
  tree,
  so that the registers' mean at SS lies the tile's own insertion after the
  tile pins. The tile's insertion is read from its view, midway between the
  early and late clock tree paths at a 20 ps edge, and taken late.

The tree stage balances the branches and the delay chain on a global route,
because placement estimates price the long wires up to the tiles about 40
ps slow. The global route still reads them 15 to 40 ps slow, so the eco
stage measures the tile pins and the registers' mean again on the extracted
wires. A branch that is more than 10 ps early gets a trim buffer (a BUFx12f
ahead of its riser, about 20 ps), and the registers' chain gains or loses
BUFx12f of about 15 ps until the registers' mean lies between 2 and 17 ps
ahead of the tiles' registers. The changed nets are routed, and a second
round measures again on the extracted wires and sets the chain once more
where it is still outside that range. A fine trim then moves the chain's
buffers from SLVT to LVT and RVT, one flavor at a time along the chain, and
keeps the setting that lands the registers nearest 2 ps ahead of the tiles'
without putting them behind.
A flavor step is 4 to 7 ps, and a swap between flavors of one footprint
moves no cell and no wire. Release 1.3's balance, in steps of 15 ps and to
the nearest step, left its registers 1.3 ps after the tiles', where release
1.2's had been 1.5 ps ahead, and the top's insertion 3.9 ps longer. In release 1.1 one round in steps of about 15 ps set
the balance on estimates of the new buffers' wires, and runs that differed
only in the channel put the tile pins between 96 and 116 ps.

The memories are clocked ahead of their registers on purpose. Every memory
input needs 50 ps of hold, which a register's clock-to-output at FF (about 35
ps) and a short wire do not give, so each memory clock pin has a branch of its
own from an early point of the registers' tree that reaches it about 45 ps
ahead of the registers' mean at SS (about 35 ps at FF). The reads out of the
memories gain that time and the writes into them lose it. The tree stage
measures each memory's lead and stops below 25 ps at SS. The memory pins'
hold is then repaired and signed off at FF like any other.

The floor of the top's insertion is the farthest tile pin's arrival plus the
tile's own insertion, since the top's registers are clocked with the tiles'.
The specification drives the clock pin from a BUFx4, whose edge reaches the
spine buffer about 10 ps late and about 30 ps slow.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell and load
     - Delay (ps)
   * - pin
     - the BUFx4 driving the spine buffer and the delay chain (5 fF)
     - 10
   * - spine
     - BUFx24, eight risers (19 fF) and 73 um of M7 (11 fF), 30 ps edge
     - 31
   * - spine wire
     - 73 um of M7 (12.5 ohm/um, 0.147 fF/um) ending on the risers
     - 22
   * - riser
     - BUFx24, 131.4 um of M7 (19 fF) and the tile pin, 40 ps edge
     - 33
   * - riser wire
     - 131.4 um of M7 to ``u_tile7``'s clock pin
     - 20
   * - tile
     - the tile's floor
     - 131
   * - total
     - 
     - 247

With an ideal edge at the pin the floor is about 235 ps. The target of 230 ps
lies below the floor as the specification drives the pin.

This estimate is about 12 ps high against release 2.0's layout, whose
sign-off reads 235.0 ps with the specification's BUFx4 at the pin (the
tile's insertion there is 133.8 ps). We have not split the difference by
stage. The target of 230 ps is still missed.

Scan order by clock branch
~~~~~~~~~~~~~~~~~~~~~~~~~~

Chains are stitched by location after the first placement, and laid anew once
the tree stands. Leaves are taken in order of x into chains of near-equal
length on the same scan port bits, and within a chain every flop of a leaf
follows the one before, so that a scan link between two flops of one leaf has
no clock skew but the leaf's own wire. A chain runs out from the scan pins
over every other leaf of its band and back over the rest. Links then cross
from one leaf to the next about once every 25 flops in the tile and every 20
at the top.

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
     - about 509 ps of logic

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
     - Release 1.0 final layouts (ps)
     - Release 1.1 final layouts (ps)
     - Release 1.2 final layouts (ps)
     - Minimum delay to 1.1 (ps)
     - Minimum delay from 1.2 (ps)
   * - ``rst_n``
     - +43.9 (input arrives after the registers' clock)
     - +76.2
     - +30.2
     - +31.9
     - 30
     - 25
   * - ``bc_rows``, ``bc_valid``
     - +51.5 (``bc_valid``)
     - +60.5 (``bc_rows``)
     - +26.8 (``bc_rows``), +27.7 (``bc_valid``)
     - +31.1 (``bc_rows``), +35.3 (``bc_valid``)
     - 30
     - 20
   * - ``bc_row``
     - +63 to +73
     - above +60.5
     - +32.2
     - +38.5
     - 30
     - 25
   * - other ``bc_*``
     - +63 to +73
     - up to +139.1 (``bc_cg_override``)
     - +35.1 (``bc_row_pred``) to +65.8
     - +35.9 (``bc_col``) to +53.9
     - 30
     - 30
   * - ``scan_en``
     - +67.8
     - +62.7
     - +39.5
     - +32.4
     - 30
     - 25 (from release 1.3)
   * - ``scan_in``
     - +20.6
     - +21.4
     - -0.4
     - -0.9
     - 0
     - -10
   * - ``rd_*``
     - -0.3 (the top's hold requirement at the pin)
     - +3.6
     - +28.7
     - +16.9
     - 0
     - 0
   * - ``scan_out``
     - +25.6
     - +25.2
     - +46.1
     - +53.5
     - 0
     - 0

In release 1.0 the tiles' registers were clocked 20 to 55 ps ahead of the
top's, which lengthened every path into a tile by that much. Release 1.1
clocks both levels together, so at FF, where the tiles' insertion is the
larger share, the top's registers now lead the tiles' by about 10 ps and the
shortest paths into the tiles fell by 30 to 35 ps. The 30 ps minimum on
``bc_rows`` and ``bc_valid`` then exceeded the shortest path by up to
3.2 ps, and the zero on ``scan_in`` by 0.4 ps, so the tile's own hold check
at those pins was that much optimistic.

From release 1.2 each input group's minimum is its shortest path on the
release 1.1 layouts less a margin of 5 ps, rounded down to 5 ps and held to
the former 30 ps. The margin covers the few picoseconds by which the top's
tree can move the broadcast registers against the tile pins between
layouts, which the eco stage's balance holds within half a delay step. The
outputs keep zero, since their minimum is the top's hold requirement at the
pin. On the release 1.2 layouts (``make tile-budgets``) every input's
shortest path lies above its minimum, by 6.9 ps on ``rst_n`` and 5.9 ps on
``bc_col`` but by only 2.4 ps on ``scan_en``, whose minimum is therefore
25 ps. The flat run across both levels, which times every tile pin at FF,
passes hold at +6.9 ps at both grades.

On the release 1.0 layouts each input minimum kept 14 ps of the shortest
path in hand, for the skew that a new tree at the top can put between the
broadcast registers and the tile pins and for the few picoseconds by which a
block's hold reads worse flat than alone. The flat run across both levels
checks hold at every tile pin. With a minimum of zero, the tile needed about 40 ps of hold delay at FF
on every input, which cost about 115 ps at SS and made an input port the
tile's worst setup path. The external delay at the tile's read outputs is
440 ps at 1.45 GHz: the tile has about 230 ps from its read register to its pins, and
the top about 440 ps for the wire, the 9:1 row mux, setup and skew ahead of its
register.
Scan inputs and outputs carry 400 and 410 ps. ``scan_en`` has two cycles for
setup (see Scan).

1.55 GHz grade
--------------

The block has a second speed grade at 1.55 GHz (645.1 ps). There is one set
of layouts. Both levels are synthesized and laid out with the grade's
constraints, and the same final layouts are signed off at 1.45 GHz and at
1.55 GHz. The constraints take the grade from the variable ``GRADE``: 1550
selects the grade, and without it they are the specification's 1.45 GHz.
The shift mode, the uncertainty and every other target stay as they are.
The vector unit runs on the same clock, so the top's port budgets keep
about their share of the period, 259 ps in and 290 ps out (the grade's
locked values; the exact shares are 258.2 and 290.0 ps). As at 1.45 GHz,
every port budget counts from the mean clock arrival at the registers.

The grade takes 44.5 ps from every one-cycle path. On the release 1.1
layouts that leaves the classes below: the 1.1 slacks less 44.5 ps, plus
what the smaller port budgets give back. The last two columns are the
release 1.2 layouts at both grades (runs/path_classes.txt), every class
that the path-class report times.

.. list-table::
   :header-rows: 1

   * - Class
     - 1.1 at 689.6 ps
     - 1.1 netlist at 645.1 ps
     - How the grade is met
     - 1.2 at 689.6 ps
     - 1.2 at 645.1 ps
   * - tile, T0 to T1
     - 
     - 
     - none needed
     - +149.2
     - +104.7
   * - tile, T1 operands to T2 products
     - +29.0
     - -15.5
     - synthesis and every repair at the grade's period
     - +69.0
     - +24.5
   * - tile, T2 products to T3
     - 
     - 
     - as above
     - +71.8
     - +27.3
   * - accumulate loop (T4)
     - +46.2
     - +1.7
     - as above; the loop keeps its one cycle
     - +85.0
     - +40.5
   * - tile, input ports
     - +38.8
     - about +24 at 430 ps
     - budget at its share of the period
     - +41.4
     - +26.9
   * - tile, output ports
     - +50.5
     - about +34 at 412 ps
     - as above
     - +53.6
     - +37.1
   * - top, broadcast to any tile
     - +143.6
     - about +99
     - none needed
     - +181.0
     - +136.5
   * - top, row-read mux
     - +106.2
     - about +62
     - none needed
     - +112.9
     - +68.4
   * - top, SRAM read and write
     - +139.4, +86.8
     - about +95, +42
     - none needed
     - +111.7, +120.7
     - +67.2, +76.2
   * - top, ``ro_ready`` enables
     - +39.6
     - about +12
     - SLVT in the repairs after the tree
     - +60.1
     - +32.6
   * - top, enables of the gates on input pins
     - +49.7 (``op_valid``)
     - about +22
     - an enable tree of their own (below)
     - +70.6 (``ld_valid``)
     - +43.1
   * - top, input ports
     - +47.3
     - about +20
     - SLVT in the repairs after the tree
     - +56.5
     - +29.0
   * - top, output ports
     - +68.3
     - about +44
     - none needed
     - +58.1
     - +33.6

The first grade layout missed the ``ro_ready`` class by 54 ps, against the
+12 ps that the table foretold, because the top's repairs after placement
kept every cell's threshold: its enables ended behind six RVT buffers.

Loop budget
~~~~~~~~~~~

The loop's worst path on the release 1.1 tile, from one accumulator row
register to another, is split below. Each delay is at SS with the 5% late
derate. Row select and the ``keep`` mask, which zeroes the row for ZERO and
LOAD, are one stage of AND-OR gates. The lower 32 bits take their carry over
a chain of AND-OR gates, and the upper half of a 64-bit element selects its
carry from the lower half's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Delay (ps)
   * - launch clock later than capture, less reconvergence
     - two taps of one trunk
     - 23.1
   * - clock-to-output
     - SDFHx1 (RVT)
     - 90.9
   * - row select and ``keep``
     - OA22, OA331, INV
     - 83.6
   * - 32-bit carry
     - AO331 three times, AO21, AOI21
     - 168.0
   * - carry split for 64-bit elements
     - OA22, OA21, OA21
     - 103.3
   * - sum
     - two full adders' carries, MAJ, XNOR
     - 119.3
   * - setup
     - SDFHx2 (RVT)
     - 34.9
   * - uncertainty
     - 
     - 20.0
   * - total, with 0.3 ps of pin wires
     - 
     - 643.4

The period less the skew, clock-to-output, setup and uncertainty leaves
645.1 - 23.1 - 90.9 - 34.9 - 20 = 476.2 ps for the loop's logic at the grade,
453.5 ps before the derate. The 1.1 logic takes 474.5 ps (452 ps before the
derate), so the 1.1 netlist meets the grade by 1.7 ps, which is no margin.
Synthesis at 645.1 ps builds the 32-bit carry as a prefix of AOI21 and
OAI21 gates after two AO331 stages. On the first grade layout the same
loop's logic took 408.5 ps, 66 ps less, while skew, clock-to-output and
setup together took 25 ps more (a wider flop and a launch from another
tap), and the loop met by 43.2 ps (40.5 ps on the release layout). The
loop flops stay RVT. An SLVT loop
flop would give about 25 ps more, but all 1,024 of them would take 5.5
points of SLVT share, so it is kept only for ends that fail.

T1 to T2 is a 9 x 9 product in one stage, and it closes the same way: its
partial products and adder tree are mapped for the grade's period. No logic
moves between stages, and the RTL is unchanged.

Tile port budgets
~~~~~~~~~~~~~~~~~

At the grade each of the tile's maximum delays keeps its share of the
period. The top's paths into and out of the tiles are one-cycle paths with
more than 100 ps to spare, so the split between the levels keeps its shape.

.. list-table::
   :header-rows: 1

   * - Tile pins
     - Maximum at 1.45 GHz (ps)
     - Maximum at 1.55 GHz (ps)
     - Minimum (ps)
   * - ``bc_*``, ``rst_n``
     - 460
     - 430
     - 20 to 30 by group (see Timing budgets)
   * - ``rd_*``
     - 440
     - 412
     - 0
   * - ``scan_en``
     - 700
     - 655
     - 30
   * - ``scan_in``
     - 400
     - 374
     - -10
   * - ``scan_out``
     - 410
     - 384
     - 0

The minimum delays are re-derived from the release 1.1 layouts (see Timing
budgets) and are the same at both grades, since hold does not depend on the
period.

Enables of input-driven gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two gates take their enable from an input pin in the same cycle: the
operand queue's input registers on ``op_valid`` and the load stage's on
``ld_valid``. Each has a copy at every leaf of its registers, 41 and 14
copies on the release layout, over the whole width. The ``ro_ready``
enables are register enables, a mux at each flop, not gates. The enable
arrives 259 ps after the
registers' mean clock at the grade. A copy's clock arrives about 60 ps ahead
of that mean on the release 1.1 layout (the top's leaves sit one tree level
above the registers' mean), the capture clock takes the 5% early derate, and
ICGx8DC needs about 70 ps of setup at SS with a sharp enable. After
uncertainty that leaves about 645.1 - 259 - 60 - 70 - 20 = 236 ps for the
input buffer, the enable logic and the wire to the farthest copy, less about
12 ps of derate on the clock and data paths.

The input buffer and the logic take about 60 ps (20 and 40 ps on the 1.1
layout). The copies' enables then get a tree of their own, built with the
clock's leaves: taps of BUFx6f (SLVT), each over at most six copies in order
of x, and a BUFx16f (SLVT) root at the taps' centre, routed on M4 to M7 and
kept as built. Two stages over 140 um take about 70 ps, which leaves about
90 ps. Left to repair, the same enables ended behind chains of four to six
buffers (110 to 210 ps). Every gate is kept.

Threshold share
~~~~~~~~~~~~~~~

The specification caps SLVT at 32% of cells at each level. The tile holds it
at 28% at placement and 30% after every later repair, and uses 26 to 28%,
mostly in the product and adder stages.

The top's caps used to be the tile's, and with them no cap bound: the top's
repairs took SLVT freely and left it between 9.4% and 12.5% from build to
build. Its caps are now set from the path classes' margins at the grade, so
that they bind. Five classes have under 100 ps of setup margin at SS at the
grade on release 1.4's top (``ro_ready`` enables, input ports, gates on
input pins, output ports and SRAM writes, 23 to 73 ps), and the others have
over 100 ps there (SRAM reads, the row-read mux and the broadcast, 105 to
134 ps). On a
trial layout the SLVT cells on paths with under 100 ps of slack were 1,535,
and the tree's buffers and gate copies, which are SLVT by choice, 485: 2,020
cells, 6.4% of 31,602. That is the floor of a cap. Two trial builds with
the cap at 8% came out at 62.1% and 64.5% of the rows, the second with
about 2,600 more slew and rebuffering cells than release 1.4's top, since
the LVT cells that the cap puts back drive long wires with slower edges. A
trial at 10% came out at 61.5%. The final cap is therefore 10%, under the 12.3% that release
1.4's top took with no binding cap, and the placement cap 6%, under the 6.6%
that release 1.4's placement took free, since the tree adds its 485 SLVT
cells after it. Both bind. The cap sends the
cells with the most slack back to LVT first and, with 150, 100, 60, 40, 25
and 10 ps as its steps, reaches cells with under 100 ps of slack only when
those with more are spent. Cells that drive a clock net are never swapped:
they have no setup slack of their own to rank, and a first build that let
the cap take them moved 314 of the tree's 481 buffers and gate copies to
LVT, which the tree's balance had not counted on.

Power grid at the grade
~~~~~~~~~~~~~~~~~~~~~~~

The cells' current rises with the clock, by 7% at the grade, while each
memory stays at 3 mW. The first grade layouts read 0.489% in the tile, at
its east trunk buffer, and at the top 3.51% on VDD and 2.60% on VSS, so the
summed drop was about 4.0% against 3%. The top's peak lay in the logic
channels between memories. A channel is 7.7 um wide, 5.7 um of rows between
the halos, and the core grid's M5 pairs at a 5.4 um pitch fell on its edges,
where the halos cut one strap of each pair. Each net kept one strap in the
channel, VDD at one edge and VSS at the other, and the clock buffers and
gate copies of the channel stood up to 5.5 um from their VDD strap.

Three changes fix it where it peaks. First, the core grid's M5 offset moves from 2.0
to 3.35 um, an offset at which every channel between memories holds a
whole pair at least 0.3 um inside its rows. Second, after the tree every clock
buffer and gate copy is centred under the nearest VDD strap that spans its
row, as the tile's upper tree levels are. That brought the top to 2.30% on
VDD, and the register files then set the peak on VSS, 2.55%. They lie
between two columns of VSS bumps, and their current crosses up to 9 um of
M8 to reach them, so, third, the M8 pairs over the south region moved from a
10.8 um pitch to 6.0 um, as close as the layer's spacing allows for 2 um
straps.

On the release layouts the top's drop is 1.83% on VDD and 1.74% on VSS at
the grade (1.72% and 1.63% at 1.45 GHz), and the tile's 0.46% (0.43%), so
the summed drop is 2.29% (2.15%). The tile keeps only 0.04 points of its
0.5% at the grade; its peak lies under a trunk buffer, which already stands
under a strap pair.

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
the channels between the tiles and below the lowest are 2.55 um, and the south
region is 74.56 um high, with the broadcast band of 5.4 um at its top. The
tile's height is the scan netlist's cell area (2,546 um2) times a growth of
1.13 over 68%, held to the 57 rows that the die-area goal allows (RTL freeze
and outline gives each release's channel). The width sets the lanes' pitch and the pin file, and stays at 278 um.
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
invert). Flops are swapped after the floorplan, stitched by location after
a first global placement and laid anew by clock branch after the tree (see
Clocking). ``scan_en`` reaches every flop and gate of both
levels through buffer trees, and from the top's pin to the farthest tile flop
it needs about 725 to 785 ps, more than a cycle. It changes only in test, when
the clock runs at 10 ns, so the layout constraints give it two cycles for
setup and one for hold. The scan-shift simulation asserts that ``scan_en``
changes at least two cycles before the next capture edge. Each tile has four
chains of 750 to 788 flops, each on its own top-level ``scan_in`` and
``scan_out`` bit. The top's 7,063 flops form six chains of 1,158 to 1,184.

Spare cells
-----------

Both levels carry spare cells, so that a late functional or timing fix can be
made in the metal layers alone. They are physical cells added by the layout
scripts, as taps and fill are, and the netlist that synthesis writes has none.
Every spare is named ``spare_GROUP_CELL_N`` and its tie cells
``spare_GROUP_tie_N``, and the queries that must tell them apart (the flavor
share, the utilization without spares and the scan check's count of spare
flops) select them by that prefix.

Mix
~~~

A fix after tape-out is usually a missed term in a condition, an inverted
enable, a gated or muxed select, a compare bit, a register to retime a
signal, or delay on a short path. Each group holds the cells below, all LVT
and of drive 1 or more, since the kit's small xp cells are kept out of the
design. The kit has no mux cell, so a 2:1 mux is an AO22 with an inverter on
its select.

.. list-table::
   :header-rows: 1

   * - Cell
     - Top group
     - Tile group
     - Area each (um2)
     - Serves
   * - NAND2x1, NOR2x1
     - 2 each
     - 2 each
     - 0.087
     - new terms, gating, an inverter with both inputs joined
   * - INVx1
     - 2
     - 1
     - 0.044
     - polarity, the mux select
   * - BUFx2
     - 1
     - 1
     - 0.073
     - a repeater, or hold delay
   * - BUFx4f
     - 1
     - none
     - 0.117
     - a stronger repeater
   * - AOI21x1, OAI21x1
     - 1 each
     - 1 each
     - 0.117
     - a term added to an existing condition
   * - XOR2x1
     - 1
     - 1
     - 0.175
     - a compare or parity bit
   * - AO22x1
     - 1
     - 1
     - 0.131
     - a 2:1 mux with an inverter
   * - SDFHx1
     - 2
     - 2
     - 0.365
     - a retimed or new state bit, in a scan chain
   * - TIELOx1
     - 2
     - 2
     - 0.044
     - tie-low for the gates' inputs and the flops' data

A top group is 16 cells and 1.98 um2, a tile group 14 cells and 1.82 um2.
Every gate input is tied low and every gate output is open. The flops have
only QN, so a retimed bit of true polarity takes its inversion in the gate
that reads it (a NAND for an AND).

Release 1.3's flops were DFFHQNx1 (1.08 um wide), outside the chains. Scan
flops are 1.35 um wide, 0.073 um2 more each, and the tile's 36 of them would
take 2.6 um2 that its 57 rows do not have to spare (see Reach and cost). The
tile's groups therefore give up the BUFx4f and one inverter (0.161 um2 a
group), the cells that a tile fix needs least. A repeater in the tile runs
less than 20 um, which a BUFx2 drives, and a NAND2 or NOR2 with its inputs
joined inverts. The tile group comes out 0.015 um2 smaller than release
1.3's and the top group 0.15 um2 larger.

Spare flops
~~~~~~~~~~~

Every spare flop is a scan flop. It is created with its clock pin on the
ungated register clock, its scan enable on ``scan_en`` and only its data tied
low, and its scan input and output are left free. The scan stage stitches it
into a chain like any flop, and the tree takes it as a sink of an ungated
leaf of its lane (at the top, of its band and lane), so it is balanced with
the registers around it. Spare flops are dont-touch only between the steps
that reconnect them: the port buffers take their scan enables off the
``scan_en`` port, the tree moves their clock pins to a leaf and the scan
stage lays the chains anew, all of which dont-touch refuses. The flag is set
once the ports are buffered, cleared for the tree and the chains, and set
again once the chains are laid. A first build that set it before the port
buffers left spare scan enables on the ``scan_en`` port itself, which
sign-off's port-buffer check failed.

A change that takes a spare flop uses its data input and its output alone.
Its clock, scan enable and scan input stay, so the chains still flush and
full scan holds after the change. Its output keeps driving the next scan
input of its chain and gains the new loads. The integration notes' spare list
gives each spare flop's chain and position.

Most of the tile's flops are on gated leaves. A new bit that must load only
with a gate's enable would need a hold mux on an ungated flop, which takes
the AO22 and an inverter of its group. Such a change may instead move the
flop's clock pin to a gated leaf of the same lane, which costs no gate. It is
then an exception of the change's frozen table, since it changes the tree.
The T1 to T3 gates stay closed while reset holds the valids low, so this
serves only a bit that needs no reset. A bit that needs both a reset and a
gate's enable stays on its ungated leaf and takes a hold mux (the AO22, an
inverter and a NOR2) and a reset gate, four of the tile group's ten gates.

A used spare flop has no reset. A state bit that must be defined after reset
takes one of the group's NOR2 or NAND2 cells on the unit's synchronous reset.

Quantity and groups
~~~~~~~~~~~~~~~~~~~

We aim at 1 to 2% of each level's cell area. Less would give a region one
group within reach, about a dozen gates for a fix. More costs utilization
that neither level has to spare, since the tile is held at 57 rows by its
die-area goal and the top's rows come out of the channels between the tiles.

* In the tile the groups stand along the strip, two in each lane and two in
  the control group, 18 in all: 252 cells and 32.8 um2, 1.1% of the tile's
  cells. Each lane's span is parted into two areas of the tile's full
  height, about 15.4 um wide, and the control group's span into two more.
  The groups are about 16 um apart. A tile fix is made once in the tile's
  layout and serves all eight tiles.
* At the top, the south region below the broadcast band is parted into a
  grid of 14 x 4 areas of about 19.9 x 17.3 um. Each area with at least
  5 um2 of placed cells gets a group, which gives 42 groups, 672 cells and
  83.3 um2, 1.6% of the top's cell area. The pin registers, queue and staging
  have groups among their cells. The grid's top row puts its groups in the
  quarter next to the band, within about 20 um of the broadcast and row-mux
  registers in the band, and the issue and status logic lies between groups
  of the queue and staging.
* In its area a group stands in a window of 3.24 um by four rows, on the
  rows, clear of the memories' halos, of the tiles and of the broadcast
  band, in the middle half of the area (the band's quarter for the top row).
  Of those windows, the half whose surroundings carry the least wire demand
  (each net's half-perimeter spread over its bounding box) are kept, and of
  these the least filled.
* Every logic cell of the tile has a group within 20 um (Manhattan, centre
  to centre), and every cell of the top within 30 um. Placement measures
  this once the groups are legalized and stops the build beyond it. The own
  checks ``make spares-mma_tile spares-mma_top`` measure it again on the
  final layouts, with each group's cells, tie nets and flops.

The groups are created after the first global placement, before the scan
chains are stitched and before the first repair. Their gates and tie nets are
dont-touch from then on, so that no repair sizes, buffers or removes them.
Once legalized, they are held in place. Later stages place cells again and
move tie cells towards their loads, and a first build without this drew
groups by up to 22 um from their sites.

Loop keep-out
~~~~~~~~~~~~~

On release 1.3's tile the accumulate loop met by 7.6 ps less than in release
1.2, and its worst path ended 1.8 um from a group. A group among the loop's
cells stretches the loop's wires round it, so in the tile a group's window
keeps 1 um, edge to edge, off every cell of the loop paths that lie within
60 ps of the loop's worst at placement (about 400 paths and 700 cells of the
loop's 1,024 registers and their adders). The keep-out is applied when the
groups are sited; later repairs may still place loop cells beside a group,
which the loop's slack on the final layout shows. Only near-critical paths
are kept out, because
the groups are about 16 um apart and the 20 um reach leaves under 2 um for
moving one: keeping out every loop cell would leave no window in most areas.
A tile area whose middle half then has no clear window, or that gets no
group, stops the build rather than taking a window elsewhere, and the reach
check after legalization stops it too. A wider keep-out (paths within 40 ps,
3 um) left an area without a window and stopped the build.

Groups on overflowing route cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the top the wiring crowds the port strip below the memories, where the
pin registers, the port buffers and their hold cells stand. Its global-route
cells overflow by a track or two once the tree, the hold repair and the
global route are in, and on release 1.3's layout ten groups stood on such
cells. That overflow is unknown when the groups are sited, so the port
strip's groups get room held around them at placement: placement blockages
of 1.08 um on either side and a row above and below, which keep the port and
hold buffers off their edges. The room is given back to fill in the finish
stage.

A group may stand on an overflowing cell only as some pin register's one
group within 30 um. The own check ``make spare-overflow-mma_top`` holds the
global route's layout to this rule on its congestion report, and counts the
groups on overflowing cells. The reach checks at placement and after the
global route's repairs stop the build.

We also tried moving each group that stood on an overflowing cell, once the
global route was in, to the nearest clear place within 15 um, and routing its
neighbourhood again. The moved groups met new overflow where their
neighbours' wires went round them. One round took the count from 7 to 6,
and a second round moved seven groups again and left 7, so the move was
dropped.

Reach and cost
~~~~~~~~~~~~~~

A region can take a fix of the gates and flops within its reach in metal
only. In the tile most logic cells have two or three groups within 20 um,
that is 20 to 30 gates and 4 to 6 flops (less one gate for each flop that
needs a reset), and cells at the ends of the strip and in the top and bottom
rows near a group's own x have one. The integration notes' spare map gives
each group's region and each level's figures, counted on the layout. A
larger fix needs new base layers.

The spares cost leakage only, since none switches but the flops' clocks. The
spare flops are clocked sinks of the tree, 36 in a tile and 84 at the top,
about 1.2% of each level's flops. In the tile the groups take 0.8 points of
the placeable area (32.8 of 4,271.6 um2). The tile's outline moves in rows
of 1.75 points, so its utilization is held within one row of 68%, and the
mix above keeps the spares' area at release 1.3's. At the top they take
83.3 um2, 0.9 points of the rows. Their routing is the tie nets inside each
group, a few microns each on M1 and M2, and the flops' clock, scan and
enable wires.

RTL freeze and outline
----------------------

The RTL is frozen at commit fa08c47. No RTL file has changed since, and the
layouts and sign-off runs of both levels are built from it. After the freeze
an RTL change needs a reason from a report, a review or a failing test,
written in its commit.

The outline is 278 x 222.4 um (61,827 um2, 1.250:1), inside the die area goals
of 56,000 to 62,000 um2 for the block and 4,000 to 4,450 um2 for the tile
(4,428 um2). It follows from the targets as below.

* The width is held at 278 um, since it sets the lanes' pitch, the pin file and
  the tile's pins, and the aspect ratio then gives 222.4 um of height. The
  block can shrink only with a narrower lane pitch.
* A tile's final cells of release 1.1 (2,849 um2 in sign-off's count) at
  68% needed 55.9 rows of 277.6 um, and 57 rows gave 67.0%. At the grade
  the cells grew to 2,909 um2, which would round up to 58 rows (4,504 um2,
  over the tile's die area goal). The goal allows 57 rows at most, so the
  outline is held there, at 68.4% (sign-off's figure; 68.1% of cell area
  over placeable area), within the 1.8 points that one row is worth.
* The top's own cells at 62% need about 8,640 um2 of rows beside the macros,
  their halos and the pin strip. What the eight tiles leave of the height goes
  to the south region and the eight channels. A channel 0.01 um wider takes
  about 25 um2 of rows from the south region, 0.2 points of the top's
  utilization, so the channel sets the top's rows finely.
* The clock distribution of release 1.1 took the top's cells from 5,636 to
  about 5,360 um2, mostly hold cells. Runs at channels of 2.60 to 2.77 um
  ended between 5,257 and 5,370 um2, and release 1.1 held the channel at
  2.65 um (a south region of 73.76 um), at 62.9%.
* The grade's layouts took the top's cells to about 5,430 um2 (SLVT swaps
  keep the area, the port buffers and enable trees add a little), and at
  2.65 um the top came out at 63.5%. Release 1.2 holds the channel at
  2.60 um (a south region of 74.16 um), where the grade's layout comes out
  at 62.3%.
* Release 1.3 adds spare cells (Spare cells): 33.1 um2 in the tile and
  77.2 um2 at the top. The tile stays at 57 rows and came out at 69.7%,
  68.9% without its spares, within the one row that its outline moves in.
  The top's rows come in whole rows of about 75 um2, 0.9 points, so the
  channel's 0.01 um steps move its rows only every few steps. At 2.55 um
  the south region is 74.56 um high, two rows more than at 2.60 um, and the
  top came out at 61.9%, 61.1% without its spares. Runs at 2.53 and 2.56 um
  came out at 61.4% and 62.8%, since the hold cells move from run to run by
  about as much as a row.

.. list-table::
   :header-rows: 1

   * - Level
     - Cell area (um2)
     - Placeable area (um2)
     - Utilization
     - Target
   * - ``mma_tile``, 278 x 15.93 um
     - 2,964.7, of which 33.1 spares
     - 4,271.6
     - 69.7%, 68.9% without spares
     - 68%
   * - ``mma_top``, south region
     - 5,433.6 standard cells, of which 77.2 spares
     - 8,778 of rows
     - 61.9%, 61.1% without spares
     - 62%

The first outline had 59-row tiles and 2 um channels, and the top came out at
63.9%, because the memories' 50 ps hold took about 1,300 hold buffers and the
tile's inputs carried about 40 ps of hold delay each. The tile's inputs then
carried their measured minimum delay (see Timing budgets) and the memories
were clocked ahead of their registers (see Clocking), and the outline was
re-solved at 2.48 um channels. Releases 1.1 to 1.3 re-solved it again as
above. The table gives release 1.3's clean sign-off build; utilization is
sign-off's figure for the tile and the flow's standard cells over the rows
for the top.

Load staging read turn
----------------------

The load staging's SRAM gives a write priority over a read. A load stream of
one row an edge keeps the staging's input register full, so if ``ld_ready``
fell only with 64 rows held, the SRAM would not read until the stream paused
or the staging filled, and a LOAD whose row is in the SRAM would wait as
long. The staging therefore takes read turns. After an edge at which the
head register is free, rows wait in the SRAM and no read is in flight,
``ld_ready`` falls for one edge, never two running, so the input register
empties and the SRAM reads within two edges. The interface note's Load
staging section gives the rule and its bounds.

The rule is one term and one register in ``mma_load_stage``:

.. code-block:: systemverilog

   assign read_turn = head_free & (stored_rows != 7'd0) & !read_landing & !read_turn_last
                    & (ld_ready | !input_valid);
   read_turn_last <= read_turn;
   ld_ready <= ready_reset_n & reset_n & reset_q & room & !read_turn;

``stored_rows`` counts the rows in the SRAM alone, and ``read_turn_last``
keeps two turns from following each other. The last factor keeps a full
staging from settling at one row in three edges. With ``ld_ready`` low and a
row in the input register the turn gains nothing, and taking it there delays
the read that would balance the next write. A cycle model of these rules,
with a LOAD waiting for every row from any of the stream's first 140 edges
on, settles at one row and one LOAD every two edges or faster with the
factor. Without it, LOADs that began as the 64th row was taken stayed at one
in three edges (design review, row L1).

``read_turn_last`` has no reset and needs none. The staging's reset clears
``stored_rows`` while ``ld_ready`` is still held low, so ``read_turn`` is low
from then on and the register is low one edge later, before ``ld_ready`` may
rise (``En+4``). It is a plain flop of the RTL, so it becomes a scan flop
and joins the chains like the staging's other registers.

Release 1.4 made this change in metal only, on seven spare cells of
release 1.3's routed top (the group ``r2c6`` beside the staging). Release 2.0
carries the term and its register in the RTL, as release 1.4's patch wrote
them. Release 1.4, with its patches, its change stage and its sign-off
configurations, is built from tag ``v1.4``.

Store pacing
------------

The store staging's SRAM also gives a write priority over a read, and no
STORE's row can be held on its way, since it reaches the staging a fixed
seven edges after issue. Once a row waits in the SRAM, a stream of
back-to-back STOREs writes the SRAM at every edge and it never reads, so
``ro_valid`` stays low with ``ro_ready`` high until the stream pauses or all
64 slots are held. Issue is paced instead. While the staging holds
rows, STOREs and STATUSes issue only at edges of one parity, so their rows
arrive every other edge and every edge between two arrivals can start a
read. The interface note's Store staging section gives the rule, the bounds
on the wait and the costs.

The rule is two registers and one term in ``mma_issue``, with the staging's
not-empty term brought out of ``mma_store_stage``:

.. code-block:: systemverilog

   store_held_q <= store_held;
   store_parity <= reset_q & !store_parity;
   assign slot_free = (slots_used < 7'(STORE_DEPTH)) & (!store_held_q | store_parity);

* ``store_held`` is high while the SRAM holds a row or a read is landing.
  ``stored_rows`` alone reads zero in the cycle that the last held row
  lands, and that cycle must still hold a STORE back.
* A toggle is needed, not a spacing. A rule that only keeps STOREs two
  edges apart lets them come three apart, as STORE alternating with an
  INT16 MOPA does, and held rows then leave one every three edges. The
  toggle puts every paced arrival on one parity whatever commands lie
  between.
* The flag is registered beside issue. The staging stands about 50 um
  below issue, and taken straight into ``slot_free`` the flag's path runs
  from ``stored_rows`` through the all-zero AND, the 50 um wire and issue's
  logic to the queue's head count. On release 2.0's layout that path misses
  the grade by about 130 ps.
* The register costs one edge at the onset. The longest wait is the seven
  edges from issue to arrival, one edge for the flag's register and two for
  the read, so 10 edges, which is the goal ``bench_store_wait_max``. Once
  the pacing holds, a wait lasts at most 2 edges.
* Neither register has a reset pin, as in release 2.1, where both were
  spare scan flops. The toggle's data is low while issue's ``reset_q`` is low, so it is low after
  ``E3`` to ``En+3`` and toggles from ``En+4``. The staging empties at the
  reset edges, so the flag is low one edge later, before a STORE can issue.

Release 2.1 made the pacing in metal on release 2.0's spare cells. Release
3.0 has it in the RTL, as that change's patch wrote it (runs/eco2.rst keeps
the metal change's record).

Power recovery
--------------

On release 2.1's sustained workload the block draws 252.2 mW at TT and
1.45 GHz, of which the eight tiles are 159.8 mW and the memories about 65
mW. The memories' Liberty charges 1.345 pJ for every edge at every macro
clock pin, enabled or not, and no memory clock was gated, so the six
single-port clocks and the register files' four clocks drew about 39 mW on
every cycle, busy or idle. Sign-off adds 3 mW to each memory in every power
figure (24 mW in all), whatever the activity. Release 3.0 gates every
memory clock and the tiles' clock, and measures idle power. The tile's
layout is release 2.0's. runs/power.rst gives the breakdowns before and
after.

Memory clock gates
~~~~~~~~~~~~~~~~~~

Every memory clock passes through a gate of its own, behind
``mma_clock_gate``. The gate is a clock enable and nothing more, since the
macro's own enable still decides whether an access happens. A gate held
open therefore changes power and never a result.

.. list-table::
   :header-rows: 1

   * - Memory clock
     - Gate
     - Enable
   * - ``col_w``, ``col_e``, ``row_w``, ``row_e``
     - ``u_op_queue.g_sram_clock[0..3].u_gate``
     - ``read_now | pair_write``, the macros' own enable
   * - predicate and command files, write
     - ``u_op_queue.u_pred_write_gate``, ``u_cmd_write_gate``
     - ``input_to_store``, the files' write enable
   * - predicate and command files, read
     - ``u_op_queue.u_pred_read_gate``, ``u_cmd_read_gate``
     - ``read_now | read_landing``, the files' read enable
   * - load staging
     - ``u_load_stage.u_sram_gate``
     - ``input_valid | read_waiting``
   * - store staging
     - ``u_store_stage.u_sram_gate``
     - ``row_valid | read_waiting``

Each enable is also high while the CFG clock-gate override is set, and
every gate opens with ``scan_en``.

* The queue's access terms come from registers, so its gates take the
  access term itself. It is computed in the cycle before the edge that it
  passes, from registers of the edge before, as the macro's enable is.
* The staging macros' access depends in the same cycle on ``ro_ready``
  (through the row-out register's free term) and on issue's pop, and a gate
  enabled by it missed its setup at the grade by an estimated 6 to 11 ps.
  Their gates take a superset from registers instead: a row arriving
  (``input_valid``, ``row_valid``) or rows waiting with no read landing
  (``read_waiting``). Every write needs a row arriving and every read needs
  ``read_waiting``. These terms are true on few edges of the workload, so
  most of the staging clocks' saving stands.
* In shift, ``scan_en`` opens every gate, and the macros see every edge.
  Their enables then follow the shifted state, so a shift can write the
  memories, whose contents are undefined after scan as before.
* Through reset the enables' registers are cleared at ``E3`` and the
  override falls with CTRL, so the gates close. The memories keep their
  contents, which no rule reads after reset. A closed gate leaves the
  macro's read data as they were, where an ungated macro model shows
  unknown data after an edge without a read. The design takes read data
  only at the edge after a read.

The gate stands beside its macro, just outside the halo on the clock pin's
side, at the end of the macro's branch of the tree. It is an ICGx8DC, since
an ICGx1 takes about 186 ps into the 25 fF pin at SS with a 371 ps slew,
beyond the pin's 227 ps limit. The memories' clock lead of about 45 ps
ahead of the registers' mean keeps the macros' 50 ps of hold off about
1,700 inputs, so it is kept with the gate included: the tree stage takes
the gate's clock pin off the register tree, builds the memory's branch to
it, follows the clock through gates to find the branch's source, and
measures the lead at the macro pin. At the tree stage the leads came out
at 38 to 57 ps at SS and 28 to 45 ps at FF. Every enable is timed against
its own gate's clock pin, which the clock reaches the lead and the gate's
delay ahead of the registers.

Tile clock gate
~~~~~~~~~~~~~~~

With the memories gated, the largest idle draw is the tiles' trees up to
their gate copies and their ungated registers, the T0 pin registers among
them. One gate (``u_tile_gate``) stops all eight tiles' clocks while no
command in flight needs them. A gate for each tile would save nothing more
on the workload, where all eight are busy, or at idle.

* Enable: ``|bc_valid | (tile_drain != 0) | cg_override``. The
  ``bc_valid`` registers are those that drive the tiles' ``bc_valid`` pins,
  so the gate passes the edge ``E`` at which a tile takes a broadcast, row
  read or ZERO.
* ``tile_drain`` is set to 5 at every edge with a ``bc_valid`` and counts
  down to zero. It holds the gate open for ``E+1`` to ``E+5``: the T1, T2
  and T3 registers, the accumulate and read at ``E+4``, and ``rd_valid``
  falling at ``E+5``. The count is exact, since with 4 a row-read leaves
  ``rd_valid`` high and the bench fails.
* Reset: the count is set to 5 while the reset pin or its first stage is
  low, so the gate passes ``E1`` to ``En+6``. Each tile's reset register
  takes its copy low from ``E2`` and high at ``En+3``, as with a free
  clock, even for a one-edge reset.
* ``scan_en`` opens the gate in shift, so the tiles' chains shift as
  before. The CFG override opens it.

The gate stands in the middle of the risers' row, 4 um below it, behind
the spine buffer at the pin, and drives only the short net to the eight
risers, so the tile branches keep their shape and the registers' delay
chain still starts at the spine buffer. A first layout put the gate in the
spine buffer's place at the pin, where it drove the whole spine wire
itself, and the tile pins and with them the top's registers came about 25
ps later. Below the risers the gate still adds its own delay to every tile
branch. The enable is timed against the gate's clock pin, which the clock
reaches about 45 ps after the pin, against about 290 ps for the
``bc_valid`` registers. The insertion and hold figures are in
runs/power.rst.

Idle power
~~~~~~~~~~

Idle power is measured by ``make idle-power`` from a simulation of the
final netlists of both levels: after reset and a short workload, with no
command or row in flight and none offered for at least 1,000 edges, each
level at its own activity, at TT at both grades. The target is on the
figures without the 24 mW allowance: idle less 24 mW at most 10% of the
sustained workload's figure less 24 mW at the same grade. Both figures are
given with and without the allowance.

A 16-lane derivative
--------------------

The derivative is the block at ``LANES`` = 16, for a core that needs half the
rate in less area: 128 INT8 and 16 INT16 multiply-accumulates a cycle, an
INT8 outer product every two cycles and an INT16 one every four. The
function, ports, pin order, memories, clocks, modes and every other target
are release 3.0's, at 1.45 GHz only. Its cells are ``mma_tile_l16`` and
``mma_top_l16`` in every view, so that both designs' views sit in one
library, and one commit builds and signs off both.

* The RTL is release 3.0's at 16 lanes. An INT8 outer product updates its
  row over two phases and an INT16 one over four, as the interface note's
  throughput table gives. Commands still take effect as if executed one at
  a time, which the bench's order, latency and mixed runs check at 16
  lanes, and the last phase of an INT16 MOPA writes ZA at ``E9``, within
  the ten cycles.
  The derivative's lanes package gives 16, and
  the define ``MMA_L16`` in its design descriptions names its two cells and
  gives it one tiles' clock gate a tile (Clocks below). The bench takes its
  DUT and case folder from the same define, and the derivative's cases are
  the same generator's at 16 lanes. In release 4.0, release 3.0's netlists
  and final DEFs came out byte for byte as before.
* Each level's hand-off netlist is flat, so release 3.0's submodule names
  inside it do not clash with the derivative's in one library.
* The layout scripts are release 3.0's. Each stage reads its level's
  settings, and the derivative's settings are read over release 3.0's with
  its own outline, pin file, macro row and tile gates.
* The limits are release 3.0's 1.45 GHz limits with the tile's cell ceiling
  at 48,000, ``bench_lanes`` held to 16 and die-area goals of 2,700 to
  3,450 um2 (tile) and 45,000 to 55,000 um2 (top). The die-area goals are
  caps, and the outline follows from the utilization targets.

Sizes
~~~~~

A trial synthesis of the tile at 16 lanes gave the counts below. Cells and
area scale by about 0.7, the flops by 0.82.

.. list-table::
   :header-rows: 1

   * - Tile
     - Cells
     - Flops
     - Area (um2)
   * - 32 lanes (release 3.0)
     - 15,992
     - 3,089
     - 2,349.6
   * - 16 lanes
     - 10,864
     - 2,530
     - 1,664.4
   * - ratio
     - 0.68
     - 0.82
     - 0.71

The tile's final cells are counted by part. The scan swap grows with the
flops (1,848.8 um2 after it, against 2,574.8 um2 in release 3.0), while the
spare groups (32.8 um2) and the port buffers stay as they are, so the cells
grow more over the scan netlist than release 3.0's 1.13. A first layout at
1.13 had 45 rows and ended at 2,172.6 um2, 1.175 times the scan netlist and
70.4% of its rows, outside the 2 points that the utilization check allows.
The derivative takes 1.16, which gives 46 rows, and the tile came out at
2,150.6 um2 and 67.6%. The factor was set by that result rather than
derived: at the measured 1.175 the rule gives 47 rows (about 66.2%), and
46 rows leave 2.4 points to the check's upper bound for later growth.

Outline
~~~~~~~

The width sets the tile's rows first and then the top's south region:

* height is the width over 1.25, and the south region is what eight tiles
  of 46 rows (12.96 um) and eight channels of 2.55 um leave of it;
* the top's own cells are release 3.0's, about 5,450 um2 at the global
  route, and need about 8,800 um2 of rows at 62% beside the memories, their
  halos and the pin strip;
* one tile row more (47 rows) takes 0.27 um of height a tile, 2.16 um in
  all, about 550 um2 of the south region and six points of the top's
  utilization, so the tile's rows are fixed first.

.. list-table::
   :header-rows: 1

   * - Width (um)
     - Tile rows at 1.16
     - South region (um)
     - Top at 62% (estimate)
   * - 254.4
     - 46
     - 79.4
     - about 67%
   * - 256.4
     - 46
     - 81.0
     - 62.7% (final layout)
   * - 262.0
     - 45
     - 87.7
     - about 50%, at the top's die-area cap

The outline is 256.4 x 205.12 um (52,593 um2), with tiles of 256.4 x 12.96
um (3,323 um2), inside both caps. The top's cap with the aspect ratio allows
at most about 262 um. The first top layout at this width came out at 60.9%
with the macro row's east end 4 um short, and the final one at 62.7%.

Macro row
~~~~~~~~~

The six 64x256 memories (33.25 x 46.8 um) and the two register files (8.36 x
33.6 um) take 216.2 um of the width. In one row at equal spacing, as in
release 3.0, each memory would have a channel of 4.99 um in front of its
pins, 2.99 um of rows between the halos, against release 3.0's 7.69 um and
5.69 um. Release 3.0's IR drop relied on one whole pair of M5 straps
(0.312 um wide at a 5.4 um pitch) in every channel, and no offset of the
pairs does that for eight channels of 2.99 um: the best leaves one pair
0.39 um across a channel's edge.

The row is therefore laid as mirrored pairs. The first memory of each pair
is mirrored (MY) so that its pins face the second's across a shared channel,
and the pairs stand back to back two halos apart, with a halo at each die
edge. Four channels of 8.04 um (6.04 um of rows) take the row's slack. The
floorplan then searches the M5 offset on the manufacturing grid for the pair
that lies farthest inside every channel's rows, and finds 1.188 um, with
each pair at least 2.02 um inside. The west pair's channel lies under lanes 0
and 1 and the east pair's under lanes 6 and 7, so lanes 2 to 5 reach their
column and row memories up to about 90 um across the south region, as
release 3.0's middle lanes did; the operand input paths are held by the
top's setup at SS.

.. list-table::
   :header-rows: 1

   * - Pair
     - West (mirrored)
     - East
   * - 1
     - ``col_w``
     - ``row_w``
   * - 2
     - load staging
     - predicate file
   * - 3
     - command file
     - store staging
   * - 4
     - ``row_e``
     - ``col_e``

A channel of a pair holds too little of a spare area's grid for a group, and
a first placement left a cell 41.5 um from the nearest group, so each
channel is a spare area of its own, with its group in the middle third of
the memories' height. The first placement's congestion estimate was a little
higher than release 3.0's (top 5% of the routing estimate at 1.36 of the
target horizontally and 1.22 vertically, against 1.21 and 1.09), and the
routed top has no violation.

Pins and wires over the tiles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pin file keeps release 3.0's order and its 1,210 pins, written by the
floorplan's lane rule and then read back from the file. A lane spans
(256.4 - 24) / 8 = 29.05 um, against 31.75 um; its 136 pins at the
three-track minimum of M7 need 26.1 um, about 10% less.

M6 is horizontal in the kit, so M7 carries every vertical wire over the
tiles. Each lane's 296 crossings over the bottom tile (column and row slice
bytes, their predicates and 224 read wires) meet about 400 of its 454 M7
tracks, since the M7 strap pairs at a 5.4 um pitch that drop the M8 mesh
onto the tiles' M5 straps take the rest. The first global route put 695 gcell edges over the bottom tile
one track over the adjusted capacity (the router keeps a quarter of each
layer for the detailed route, and the stage fails only on edges past the
full capacity), all vertical, in lanes 0, 1, 5, 6 and
7, against 41 in release 3.0; every one kept free tracks (7 of 8 used where
the router plans 6), and the detailed route was clean. The fallback of a
128-bit tile read port over two cycles was not needed.

Clocks
~~~~~~

The tile's tree is release 3.0's: leaves of 32 flops on copies of their gates,
taps of six leaves and a trunk for each half. Its floor follows as in Tile
clock distribution, with a fanout of 8 at every level rather than the built
tree's leaves of 32 flops and taps of six. The derivative has 2,530 flops,
which still need four drivers from the pin at that fanout (317 leaf
drivers, 40, 5 and the root), and the wire from the pin to the strip's end is 128.2 um against
139 um, about 19 ps against 22. The tile's floor is therefore about 128 ps,
and its target is 130 ps.

The top's registers are clocked with the tiles' registers, so the top's
insertion is the latest tile pin's arrival plus the tile's insertion.
Release 3.0's one tiles' gate below the risers' row added about 15 ps to
every tile branch (250.3 ps against release 2.1's 235.0 ps). The derivative
has one gate a tile in its RTL, on the one registered enable, and the tree
stage sets each gate in its riser's place, so the gating adds no stage. The
gates' clock pins take about 6 fF each where a riser buffer takes 2.3 fF, so
the end of the spine wire carries about 28 fF more. Release 2.1, with
riser buffers and no gate, reached its tile pins 101.2 ps after the clock
pin (235.0 ps less the tile's 133.8 ps). The gates' 28 fF more at the end
of the spine cost the spine buffer about 10 ps (about 0.35 ps/fF from the
kit's SS tables), so the pin path's floor is about 111 ps, the top's floor
about 239 ps, and its target 240 ps.

On the derivative's final layout the tile pins come 120.7 ps after the
clock pin (249.8 ps less 129.1 ps), against 116.5 ps in release 3.0 and
101.2 ps in release 2.1, so the gates' load on the spine costs more than the
gate stage that it saved, and the target is missed.

The copies in the risers' places were first made by the tree stage from
the one RTL gate, but the equivalence check then found no partner in the
RTL for the tiles' clock pins, so the RTL holds the eight gates. A second
spine buffer below the risers' row, to drive the gates' pins, made the tile
pins later at the tree stage and was dropped (runs/derivative_4_0.rst).

.. list-table::
   :header-rows: 1

   * - Insertion at SS
     - Floor
     - Target
     - Derivative
     - Release 3.0
   * - tile
     - about 128 ps
     - 130 ps
     - 129.1 ps
     - 133.8 ps
   * - top
     - about 239 ps
     - 240 ps
     - 249.8 ps
     - 250.3 ps

The memory gates, the memories' clock lead, the pacing, the scan-ready
spares and the idle-power check are release 3.0's.

The missed top target costs the row-out paths, whose registers launch at
the top's insertion. They are held by the top's setup at SS in sign-off.

A 1.65 GHz grade on the same outline
------------------------------------

A faster bin of the core runs the block at 1.65 GHz (606.0 ps). The
32-lane block's two levels are laid out anew so that one set of final
layouts closes at 1.65 GHz and is signed off at all three grades: 1.45 GHz
(``mma_tile``, ``mma_top``), 1.55 GHz (``_1550``) and 1.65 GHz
(``mma_tile_1650``, ``mma_top_1650``). The outline (278 x 222.4 um, the tile
57 rows), the pin file, the memories, clocks, modes, function and every
cycle of the interface are release 3.0's, so the new block replaces the old
one in the chip's floorplan. The RTL is unchanged, and so are the bench and
its cases, which are locked for this step. Release 3.0 stays buildable from
its commit, and the derivative keeps release 4.0's layouts.

Limits and budgets
~~~~~~~~~~~~~~~~~~

* Period 606.0 ps, with release 3.0's uncertainty, derates and corners.
  Shift stays at 10 ns with its 2 ns budgets.
* The vector unit runs on the same clock, so the top's port budgets keep
  the share of the period that 276 and 310 ps have at 1.45 GHz, rounded up:
  243 ps in and 273 ps out (242.5 and 272.4 exactly).
* The tile's port budgets scale with the period as at 1.55 GHz: 404 ps for
  the broadcast and reset, 387 ps for the read outputs, 615 ps for
  ``scan_en``, 352 and 360 ps for the scan pins. Each minimum stays.
* Sustained power at TT at most 240, 255 and 270 mW at the three grades
  (270 mW is the 1.55 GHz goal scaled by frequency and rounded down). The
  1.65 GHz top configuration states no goal of its own, since goals add up
  and a copy of the 255 mW goal would bind.
* Every other limit is release 3.0's, the die-area caps included.

Layout grade by design
~~~~~~~~~~~~~~~~~~~~~~

The layout grade is a setting of each design: 1650 for ``mma_tile`` and
``mma_top``, 1550 for the derivative. At 1650 the derivative's tile would
fall to about -16 ps in the flow and grow for a grade at which it is never
signed off. Its final DEFs keep release 4.0's hashes, which CI and ``make
signoff`` check (runs, Final layouts by hash).

The tile's netlist is synthesized at 1.55 GHz and laid out at 1.65 GHz.
Synthesis at 1.65 GHz spent 130 um2 more on the multiplier (2,479.7 against
2,349.6 um2), more than the tile's rows hold, where the layout's threshold
swaps and sizing close the grade for less. The top is synthesized at its
layout grade.

What must move
~~~~~~~~~~~~~~

Release 3.0's layouts timed at 606.0 ps (run record, The 1.65 GHz grade on
new layouts) miss in the tile's T1 to T2 multiplier stage (-15.8 ps), T2 to
T3 (-8.7 ps) and the accumulate loop (-2.2 ps), and at the top in the
``ro_ready`` enables (-13.4 ps) and the gates on the input pins (-7.7 ps).
The broadcast, row mux, memory paths, outputs and the gates' enables keep
slack.

The views check holds each slow view's minimum period to 606.0 ps. Release
3.0's tile view gives 626.1 ps, 4.3 ps over what the timer's worst register
path needs, so the tile's register paths need about +4.5 ps of the timer's
slack, not zero. Release 3.0's top view gives 612.3 ps on a register path
whose AO332x1 has two inputs on one net, which the view times about 12 ps
slower than the timer, so that path must gain at least 6.3 ps in the view.

Area
~~~~

The outline is fixed. The tile's 57 rows (4,271.6 um2) were at 69.4%
against the target of 68% and the check's band to 70%, about 24 um2 of
room, and a 58th row breaks the 4,450 um2 cap. The top's rows were at 62.7%,
about 112 um2 from the band's edge. Release 1.2's step to 1.55 GHz closed a
miss of the same size with 60 um2 more tile cells, which this step can't
pay.

* Threshold swaps come first, since the kit's flavors share footprints.
  Cells within 40 ps of setup slack take SLVT, least slack first, ahead of
  repair at placement and after the tree (31.5%) and in the routed ECO
  (32%), a register counted by its data pin too. The specification's cap
  is 32% of the cells, the tree's included.
* Setup repair after the tree and on global routes changes only the cells
  of the failing ends. Sizing every cell together there took the routed
  tile to 70.1 to 70.2% in every trial.
* ``t1_operands`` is the multiplier's narrowest cut (18 bits a lane), so no
  logic moves ahead of it, and T2 to T3 has no neighbour with slack. No
  flop is added.
* Every fix is kept in a ledger of area and SLVT cells (run record, Area
  and SLVT ledger). The final tile holds 2,959.3 um2 (69.3%), 6.9 um2 less
  than release 3.0's, with 32.0% SLVT against 25.3%.

No added stage
~~~~~~~~~~~~~~

A STORE runs through the same tile pipeline as a MOPA, so a stage anywhere
from issue through the tile to the staging would move the locked bench's
``latency`` case by an edge and the store wait bound from 10 to 11 edges.
Closure comes from within the existing stages.

IR drop
~~~~~~~

The static drop grows with the switching current. The tile's 0.42% at
1.55 GHz was expected near 0.45 to 0.49% at 1.65 GHz, against the locked
0.5%. The first routed trial read 0.47%, and a later one 0.55% on VSS beside
the east trunk buffer, where the drop lies in the via stacks that join the
0.018 um rails to the M5 straps. Straps of 0.216 um in place of 0.12 um
take twice the cuts in each stack (six, four and four in V2, V3 and V4),
and the final tile drops 0.34%. The wider straps stand at the same pitch
and offset, so the top's grid and the tiles' pins keep their places.

Power
~~~~~

Sustained power scales with frequency: about 249 mW at 1.65 GHz from
release 3.0's figures, and more with the upsizing, against the 270 mW goal.
The release build drew 228.8, 242.6 and 256.9 mW at the three grades
against 240, 255 and 270 mW, and idles at 5.3, 5.3 and 5.2% of them less
the memories' allowance. The tile's SLVT at 32.0% raises its leakage at TT
from 0.076 to 0.096 mW, 0.16 mW over the block.

Clocks
~~~~~~

The tree's design, the memories' clock lead, the gates and the spares are
release 3.0's. Insertion and skew at both levels are recorded against
release 3.0's, and the listed insertion targets stand.

Stop rule
~~~~~~~~~

If a level could not close at 606.0 ps in the fixed outline after three
well-founded attempts, the highest frequency at which both levels close
with every other target met would be recorded with its limiting paths and
the ledger, and the 1.65 GHz configurations would stay open. The new
layouts replace release 3.0's only if they pass every target of its four
configurations.

Known limitations
-----------------

* Both staging SRAMs give a write priority over a read. The load staging
  makes room for its reads with read turns (Load staging read turn), and
  the store staging with paced issue (Store pacing). With rows
  held, a STORE stream leaves ``ro_valid`` low with ``ro_ready`` high for at
  most 10 edges, against about 64 in release 2.0, and held rows leave one
  every two edges.
* The pacing has its costs while store rows are held. STOREs and STATUSes
  issue at most one every two edges, and a repeating group of commands of
  odd length loses one edge (STORE, INT8 MOPA, INT8 MOPA takes four edges
  instead of three). A low of ``ro_ready`` while a row is shown can cost two
  edges, so lows on a fixed even period cost rate by how they fall against
  the toggle: one low in 6 edges gives 1/3 or 1/2 a row an edge, where
  release 2.0 gives 1/2.
* The memory gates' and the tiles' gate's enables are exact or supersets
  of the need, so they cost no rate. The staging gates open on every edge
  with a row arriving or rows waiting, also where the row-out port or issue
  then holds the read back.
