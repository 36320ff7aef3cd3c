Figwort-MMA integration notes
=============================

Figwort-MMA is the widening integer outer-product accumulator of a core's
matrix extension, hardened in ASAP7 as one block, ``mma_top``, of
278 x 222.4 um. It runs on one clock of 1.45 GHz (689.6 ps), talks to the
core's vector unit over three valid/ready interfaces whose 1,210 signal pins
all lie on the south edge, and takes its supplies on M9. Inside, eight
instances of the hardened tile ``mma_tile`` form a stack over a south region
that holds eight SRAMs and the control. These notes give what the chip needs
to place, connect, clock, test and power the block. What the ports do is in
the Figwort-MMA interface note, and how the block was built is in the
Figwort-MMA implementation plan.

The figures below come from the runs listed under Runs at the end, so that
they can be brought up to date in one place.

Instantiation and views
-----------------------

The block is one hard macro, cell ``mma_top``, with no parameters. It is
built with 32 multiplier lanes a tile. For RTL simulation of the chip, the
sources are those listed in ``designs/mma_top.json``, with the memory models
in ``sim/``.

``make handoff`` builds the views of both levels from their final databases,
the block's into ``build/mma_top/handoff/`` and the tile's into
``build/mma_tile/handoff/``. The views are build products and are never
committed. Each folder holds a ``manifest.txt`` that lists every file with
its size and SHA-256, names the database and the commit that the views come
from, and records the checks below. The build fails when a view is missing,
when a Liberty view's conditions are not those of its corner, when an output
arc or the minimum period is not faster at each faster corner, when the GDS
and the LEF disagree on the outline, or when a cell of the GDS other than the
SRAMs is empty.

.. list-table:: Block views, in ``build/mma_top/handoff/``
   :header-rows: 1
   :widths: 22 16 20 42

   * - File
     - Corner or mode
     - Made by
     - Read or checked by
   * - ``mma_top.gds``
     - all
     - ``make gds-mma_top``
     - The block's sign-off reads the same GDS (DRC, the GDS against the
       database, the LVS trace). It holds the tile's layout merged in.
   * - ``mma_top.lef``
     - all
     - ``make abstract-mma_top``
     - The views check builds its parent from the pins (Timing views). The
       manifest holds its size to the GDS.
   * - ``mma_top_slow.lib``
     - SS, 0.63 V, 100 C
     - ``make abstract-mma_top``
     - The views check times it against the block's own timing (Timing
       views). The manifest checks its conditions and its clock-to-output
       against the other corners.
   * - ``mma_top_typical.lib``
     - TT, 0.70 V, 25 C
     - ``make abstract-mma_top``
     - The manifest, as for SS.
   * - ``mma_top_fast.lib``
     - FF, 0.77 V, 0 C
     - ``make abstract-mma_top``
     - As for SS.
   * - ``mma_top.v``
     - all
     - ``make finish-mma_top``
     - CI's equivalence run proves a netlist written from the same database
       equal to the RTL. Sign-off proves its own netlist of the final DEF
       equal to the synthesized one.
   * - ``mma_top.spef``
     - every corner
     - ``make finish-mma_top``
     - The block's Liberty views are timed on it. Sign-off extracts its own.
   * - ``mma_top_func.sdc``, ``mma_top_shift.sdc``
     - ``func``, ``shift``
     - ``make handoff-mma_top``
     - Written from ``constraints/mma_top/``, which the block's sign-off
       reads in each mode.
   * - ``mma_top_clock.txt``
     - SS, TT, FF
     - ``make handoff-mma_top``
     - The insertion delay under Clock.
   * - ``pins.csv``
     - all
     - committed as ``flow/top/pins.csv``
     - The pin placement reads it, and the floorplan check compares the
       final layout's pins with it.

.. list-table:: Tile views, in ``build/mma_tile/handoff/``
   :header-rows: 1
   :widths: 22 16 20 42

   * - File
     - Corner or mode
     - Made by
     - Read or checked by
   * - ``mma_tile.gds``
     - all
     - ``make gds-mma_tile``
     - Merged into the block's GDS. The block's sign-off reads it.
   * - ``mma_tile.lef``
     - all
     - ``make abstract-mma_tile``
     - The block's layout stages and its sign-off.
   * - ``mma_tile_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - SS, TT, FF
     - ``make abstract-mma_tile``
     - The block's synthesis (SS), its layout (SS and FF, TT for the clock
       slew), its Liberty views and its sign-off at all three corners. The
       views check times the SS and FF views against the tile's own timing.
   * - ``mma_tile.v``, ``mma_tile.spef``
     - all, every corner
     - ``make finish-mma_tile``
     - The tile's Liberty views are timed on the SPEF. Flat timing across the
       two levels uses sign-off's own netlist and parasitics of the tile
       instead.
   * - ``mma_tile_func.sdc``, ``mma_tile_shift.sdc``
     - ``func``, ``shift``
     - ``make handoff-mma_tile``
     - Written from ``constraints/mma_tile/``, which the tile's sign-off
       reads.
   * - ``mma_tile_clock.txt``
     - SS, TT, FF
     - ``make handoff-mma_tile``
     - The tile's insertion delay from its own clock pin.

Some points on the views:

* The GDS holds the layouts of the PDK's standard cells that the block uses
  (asap7sc7p5t, in its L, R and SL flavors).
* The netlist ``mma_top.v`` instantiates the tile as a cell. The tile is a
  separate view, ``mma_tile.v``, and so are its SPEF and Liberty. Both
  netlists hold every placed cell, fill, tap and decap cells included, so
  that they match the GDS.
* The SRAMs are the PDK's example memories (six fakeram7_64x256 and two
  fakeregfile_128x64). The PDK gives them an abstract and a typical Liberty
  view but no layout, so their cells in ``mma_top.gds`` are empty and must be
  replaced by real memories with the same pins and outline.
* Each Liberty view is an extracted model of the routed block with its
  parasitics and propagated clocks, written in a session with its corner
  alone and from constraints without a driving cell on the inputs. Its arcs
  start at the clock pin, so they include the block's insertion delay.
* The SPEF comes from the PDK's one set of extraction rules, so it serves
  every corner.
* The SDC files are the sign-off constraints written out with every port
  delay resolved. Their port delays name a reference register (see Port
  budgets), which the written files give by name, so they need none of the
  scripts that the source constraints call. Their driving cells name no
  library, so they can be read at any corner.
* The tile's constraints, and so its Liberty views, give ``bc_*``, ``rst_n``
  and ``scan_en`` a minimum input delay of 30 ps after the mean clock arrival
  at the tile's registers. The figure comes from the block's shortest paths
  into the tiles at FF (implementation plan, Timing budgets). The tile's
  other pins and every port of the block keep minimum delays of zero.

The manifests record the latest clock-to-output of each Liberty view at the
first point of its tables, and its minimum period. Both count from the
view's clock pin.

.. list-table:: Liberty views, in ps (hand-off run)
   :header-rows: 1

   * - View
     - SS 0.63 V 100 C
     - TT 0.70 V 25 C
     - FF 0.77 V 0 C
   * - ``mma_top``, latest clock-to-output
     - 498.1 (``scan_out[11]``)
     - 385.1 (``scan_out[28]``)
     - 330.0 (``scan_out[28]``)
   * - ``mma_top``, minimum period
     - 630.8
     - 531.1
     - 522.6
   * - ``mma_tile``, latest clock-to-output (``scan_out[0]``)
     - 286.7
     - 215.2
     - 177.0
   * - ``mma_tile``, minimum period
     - 666.2
     - 491.0
     - 401.7

Clock
-----

``clk`` is the only clock. It runs at 689.6 ps in functional mode and at
10 ns for scan shift, and the block assumes 20 ps of setup and 8 ps of hold
uncertainty on it. The pin loads the parent's driver with about 13 fF.

The block's clock distribution starts at ``clk`` on the south edge. A spine
buffer beside the pin drives a riser buffer for each tile at the top of the
south region, and each riser drives the wire up to its tile's clock pin. The
tiles' own trees add their insertion, and the block's registers wait for it
behind a chain of delay buffers, so that the registers of both levels are
clocked together. The tile pins come out within 10 ps of each other, and the
tiles' registers within about 2 ps of the block's mean at SS and 15 ps at FF
(table below).
The parent should balance its tree to the mean arrival at the block's
registers, because the port budgets count from that mean.

The SRAMs are not balanced with the registers. Every SRAM input needs 50 ps
of hold, which a register's clock-to-output at FF and a short wire do not
give, so each SRAM clock pin has a buffer chain of its own from an early
point of the tree and is clocked about 45 ps ahead of the registers' mean at
SS. Reads out of the SRAMs gain the lead and writes into them lose it.

.. list-table:: Insertion delay from ``clk`` with an ideal edge at the pin, in ps (hand-off run)
   :header-rows: 1

   * - Corner
     - Mean at the block's registers
     - Range of those registers
     - SRAM clock pins
     - Tile clock pins
     - Tile's registers, mean
   * - SS 0.63 V 100 C
     - 238.5
     - 223.3 to 248.3
     - 170.3 to 193.5
     - 102.6 to 111.9
     - about 236
   * - TT 0.70 V 25 C
     - 187.6
     - 172.9 to 197.8
     - 138.8 to 153.3
     - 87.0 to 94.9
     - about 196
   * - FF 0.77 V 0 C
     - 162.2
     - 147.6 to 172.5
     - 123.7 to 133.9
     - 79.8 to 87.5
     - about 177

The register columns cover the 7,063 registers of the top level, which are
the ones that face the ports. Each register and each macro clock pin is taken
midway between its early and late arrival, in one session a corner on the
final database with propagated clocks. The SRAM column covers the six
``clk`` pins of the fakeram7_64x256 macros and the ``rclk`` and ``wclk`` pins
of the two register files. The last column adds the tiles' own mean from
their clock pin (129.2, 104.8 and 92.9 ps at SS, TT and FF from the tile's
``mma_tile_clock.txt``, with a sharper edge at the pin than the riser gives)
to the tile pins' mean. Sign-off drives ``clk`` through a BUFx4 cell and
reads means of 247.0 and 166.6 ps at SS and FF. The difference is that
cell's delay and slower edge.

Port budgets
------------

Every input and output is timed against the external delays below, counted
from the mean clock arrival at the block's registers. Sign-off takes a BUFx4
driver on each input and 8 fF on each output. The parent's path from its
register to an input pin may take up to 276 ps, and from an output pin to its
register's setup up to 310 ps. The minimum delays are zero, so the block
meets hold for any arrival at or after the clock edge. Skew between the
parent's registers and the block's mean comes out of the 20 ps and 8 ps of
uncertainty. The derivation is in the implementation plan, Timing budgets.

.. list-table:: Functional mode, worst slack in ps (top sign-off run)
   :header-rows: 1

   * - Ports
     - Direction
     - External delay, max and min
     - Setup at SS
     - Hold at FF
   * - ``op_valid``
     - in
     - 276 and 0
     - +50.2
     - +33.2
   * - ``op_col``, ``op_row``, ``op_col_pred``, ``op_row_pred``, ``op_cmd``
     - in
     - 276 and 0
     - +91.0
     - +9.3
   * - ``ld_valid``
     - in
     - 276 and 0
     - +47.7
     - +25.3
   * - ``ld_data``, ``ld_row``
     - in
     - 276 and 0
     - +91.9
     - +9.1
   * - ``ro_ready``
     - in
     - 276 and 0
     - +40.0
     - +20.8
   * - ``rst_n``
     - in
     - 276 and 0
     - +47.7 or more
     - +24.8
   * - ``op_ready``, ``ld_ready``
     - out
     - 310 and 0
     - +120.9
     - +74.1
   * - ``ro_valid``, ``ro_data``, ``ro_tag``
     - out
     - 310 and 0
     - +71.2
     - +55.8
   * - ``scan_en``, ``scan_in``
     - in
     - 276 and 0, two cycles for setup
     - +439.3
     - +18.6
   * - ``scan_out``
     - out
     - 310 and 0
     - +67.8
     - +67.5

Each figure is the worst slack among the endpoints whose worst path starts
or ends at those ports, from sign-off's endpoint slacks. ``rst_n`` reaches
its pin register at +182.7 ps, and it also drives the ``op_ready``,
``ld_ready`` and ``ro_valid`` registers, whose worst setup paths start at
other ports (+47.7 ps and more).

The operand, load and reset inputs are registered at the pins, and every
output comes straight from a register. ``ro_ready`` is the exception. It is
used in the same cycle and drives the enables of the row-out registers and
the pop of the store staging, about 265 flops, which leaves it about 390 ps
inside the block after its 276 ps outside. It has the least setup slack of
all ports, so the parent should drive it from a register near the block's
south edge. The interface note, Handshakes, gives what it does.

In shift mode the budgets are 2,000 ps at every port against the 10 ns
clock.

Timing views
------------

The Liberty views count every arc from the clock edge at ``clk``, while the
port budgets count from the block's registers. A parent that times the block
from its views therefore moves each budget by the clock arrival, behind the
``clk`` pin, at the register that the constraints take for the mean (``L``),
late for the maximum delays and early for the minimum ones. Counted from the
clock edge at ``clk``, the port delays are:

* inputs: a maximum of 276 ps + ``L`` late and a minimum of ``L`` early;
* outputs: a maximum of 310 ps - ``L`` late and a minimum of -``L`` early.

.. list-table:: ``L`` of the block, in ps (views check run)
   :header-rows: 1

   * - Corner
     - Late
     - Early
   * - SS 0.63 V 100 C
     - 268.6
     - 227.3
   * - FF 0.77 V 0 C
     - 179.7
     - 153.2

These arrivals are taken with the BUFx4 driver that sign-off puts on
``clk``, and they lie above the mean of the Clock table because the driver
gives the pin a slower edge than the ideal one there. The views' delay arcs
are nominal, so the parent derates the block's cell for on-chip variation as
it does its other cells (5% in the check). The setup and hold arcs already
hold the block's derated paths inside, and a delay derate leaves them alone.

``make views``, which ``make own-checks`` runs, times both levels this way at
SS and FF and holds the views to the level's own timing. One session times
the level's routed netlist with its parasitics, its own constraints and
propagated clocks, the top with the tile's Liberty views as in its sign-off.
A second session reads the LEF and the Liberty view into a generated parent
that holds one instance, with the same constraints and the port delays moved
as above. Every port's worst setup and hold slack must agree within 13.8 ps,
2% of the period, and the check also fails on a port that one side lacks or
times alone. The views cannot carry much better than that. Each port is a
single capacitance in them, so the parent's driver sees none of the
resistance of a long net at the pin, and the delays inside are tabulated for
a clean ramp there. On the ports whose net at the pin is long (15 to 26 fF,
most of ``scan_in`` bits 8 to 23 and five ``op_row_pred`` bits) this came to
up to 12.7 ps at SS on the release 1.0 layout. On the release 1.1 layout it
comes to 14.0 ps on ``op_row_pred[6]`` and 13.9 ps on ``scan_in[8]``, so the
check fails on those two ports, and the block's pending list carries them.
Every other port agrees within the tolerance.

.. list-table:: The views against the level's own timing, worst difference in ps (views check run)
   :header-rows: 1

   * - Level
     - Corner
     - Setup
     - Hold
   * - ``mma_top``
     - SS
     - -14.0 (``op_row_pred[6]``)
     - +13.1 (``op_row_pred[6]``)
   * - ``mma_top``
     - FF
     - -8.7 (``scan_in[8]``)
     - +7.9 (``op_row_pred[6]``)
   * - ``mma_tile``
     - SS and FF
     - +0.8
     - -1.1

A difference is the view's slack less the level's own. On the long nets the
views are pessimistic in setup and optimistic in hold. At SS the ports that
differ in hold by more than the 8 ps of hold uncertainty have at least 61 ps
of hold slack (``op_row_pred[4]``), and at FF ``op_row_pred[6]``, the
closest, has 56.7 ps.

Reset
-----

``rst_n`` is synchronous and active low, and it is timed like the other
inputs. A single rising edge that samples it low resets the whole block, so
the minimum length is one cycle. It passes through three register stages on
every branch. If ``E0`` is the first edge that samples it low and ``En`` the
last, ``op_ready``, ``ld_ready`` and ``ro_valid`` are low after ``E0``, the
readies rise after ``En+4``, and the first transfer can happen at
``En+5``. The accumulator array keeps no reset value. The interface note,
Reset, gives the whole rule.

Scan
----

The block has full scan on mux-D flops, with 38 chains on ``scan_in`` and
``scan_out`` and one enable, ``scan_en``. Bits 0 to 31 are the tiles'
chains, four for each tile, and bits 32 to 37 are the block's own.

.. list-table:: Chains (tree-stage logs of both levels)
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - Flops in
     - Flops a chain
     - ``scan_out`` against ``scan_in``
   * - ``4p`` for tile ``u_tile<p>``
     - tile ``p``
     - 781
     - delayed 781 shifts, inverted
   * - ``4p+1`` for tile ``u_tile<p>``
     - tile ``p``
     - 788
     - delayed 788 shifts, not inverted
   * - ``4p+2`` for tile ``u_tile<p>``
     - tile ``p``
     - 770
     - delayed 770 shifts, not inverted
   * - ``4p+3`` for tile ``u_tile<p>``
     - tile ``p``
     - 750
     - delayed 750 shifts, not inverted
   * - 32
     - the block
     - 1,184
     - delayed 1,184 shifts, not inverted
   * - 33
     - the block
     - 1,183
     - delayed 1,183 shifts, inverted
   * - 34
     - the block
     - 1,179
     - delayed 1,179 shifts, inverted
   * - 35
     - the block
     - 1,182
     - delayed 1,182 shifts, not inverted
   * - 36
     - the block
     - 1,177
     - delayed 1,177 shifts, inverted
   * - 37
     - the block
     - 1,158
     - delayed 1,158 shifts, not inverted

The scan flop of the PDK (SDFH) has only an inverted output and stores the
inverse of its selected input, so every link of a chain inverts. A chain of
odd length therefore delivers its input inverted. The 38 chains hold 31,775
flops. The project's scan-shift simulation shifts through every chain of the
final netlists with these lengths and polarities, and passes (own checks
run).

Shift runs at 100 MHz (10 ns) with ``scan_en`` high, and ``scan_en`` must be
low in functional mode. It reaches every flop and clock gate of both levels
through buffer trees and needs more than a cycle at 1.45 GHz, so the block
times it with two cycles for setup. It may change only when the next two
rising edges of ``clk`` are at least a functional cycle away from the change.
At the 10 ns shift clock any change between edges meets that. ``scan_in``
reaches only the first flop of each chain, which captures it in shift alone,
and its paths to the far tiles also get two cycles in functional mode.

Power
-----

The block's supply pins are the M9 straps of its mesh, 2 um wide and running
the full height of the block, a VDD strap at x = 2 + 6k um and a VSS strap at
x = 5 + 6k um for k = 0 to 45. The abstract also shows the ends of the lower
supply wires at the east and west edges, which need no connection. The IR
figures assume a bump array of each rail at 40 um pitch in both directions,
the VSS array offset by half a pitch in both and running on past the block's
edges, with the straps under each bump's 16 um pad fed at five points along
each strap. That is 35 VDD bumps and 48 VSS bumps, at 400 and 540 feed
points.

The specification allows 3% of static drop on each rail, shared as 2.5% in
the block's own grid and 0.5% in a tile, because the two drops add. Each
SRAM is counted with the specification's 3 mW on top of what its typical
Liberty view gives.

.. list-table:: Static IR drop and power (tile and top sign-off runs)
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Block grid, VDD
     - 2.42% (17.0 mV)
     - 2.5%
   * - Block grid, VSS
     - 2.43% (17.0 mV)
     - 2.5%
   * - Tile grid, VDD and VSS
     - 0.43% (3.0 mV) and 0.34% (2.4 mV)
     - 0.5%
   * - Both levels, the worst rail of each
     - 2.86% (0.43% + 2.43%)
     - 3%
   * - Power on the workload, TT
     - 246.5 mW
     -
   * - of which the eight tiles
     - 154.5 mW (19.32 mW each)
     -
   * - of which the eight SRAMs
     - 65.3 mW (estimate)
     -
   * - of which the top level's own cells
     - 26.7 mW
     -

The top's power comes from sign-off's run of the bench's sustained same-tile
workload (``test=workload``), at 0.69 ns and TT, with activity from a run
without cell delays, so glitch power is left out. Each tile counts with the
19.32 mW of the tile's own workload run, which keeps the tile busy every
cycle. The figure is therefore above what the block's workload draws, where
a tile is idle part of the time. The SRAMs' 65.3 mW are the 41.3 mW that
their Liberty views give on the run's activity and 3 mW for each of the
eight. The summed drop is the project's own hierarchy check on the two
sign-off runs (own checks run).

Placement
---------

The outline is 278 x 222.4 um, a 1.25:1 rectangle. Every signal pin is on M7
at the south edge, 0.6 um deep. The pins follow the vector unit's byte-lane
order: for each 32-bit lane in turn, and each byte in it, the column, row,
load and out bytes together with their predicate bits, lanes ascending west
to east. Command, handshake, clock, reset and scan pins sit between lanes 3
and 4. ``pins.csv`` gives every pin's name, direction, lane, byte, layer and
position along the edge, and the block should be placed with that edge facing
the vector unit.

The LEF obstructs every layer from M1 to M9 over the whole outline, since the
block's own wiring uses M1 to M7 and its mesh M8 and M9. The parent must route
nothing over the block and reaches the signal pins from the south on M7. The
supply pins lie inside the M9 obstruction, and the bumps above connect to
them.

Inside, the south region along the pin edge holds the pin registers, the
SRAM row and the control, and the eight tiles stack above it with
``u_tile0`` lowest. A channel of 2.65 um lies below each tile, for routing
only.

.. list-table:: Floorplan (final layouts)
   :header-rows: 1

   * - Region
     - Size
     - Utilization
     - Target
   * - block, ``mma_top``
     - 278 x 222.4 um (61,827 um2)
     -
     -
   * - south region
     - 278 x 73.76 um
     - 62.9% of the rows beside the macros
     - 62%
   * - tile, ``mma_tile``, eight
     - 278 x 15.93 um, 57 rows
     - 67.0%
     - 68%
   * - channel, eight
     - 2.65 um high
     -
     - at most 10 um

The tile's utilization is that of its sign-off run. The south region's is
the floorplan check's on the same top layout, standard cells over the rows
beside the macros and their halos.

Memories
--------

The SRAMs have typical views alone. Their arcs therefore carry 10% of derate
in place of 5% at every corner, and every figure that rests on them is an
estimate: the SRAM path slacks, the SRAMs' share of the power and the worst
IR drop, which lies at the register files on VSS and at the clock buffers
beside the command register file on VDD.

.. list-table:: SRAM paths, worst slack in ps, estimates (top sign-off run)
   :header-rows: 1

   * - Path
     - Check
     - Slack
   * - ``ro_ready`` to the store staging's ``ce_in``
     - setup at SS
     - +60.1
   * - ``u_op_queue.side_ready`` to the load staging's ``ce_in``
     - setup at SS
     - +86.8
   * - ``u_row_e`` ``rd_out`` to the queue head (``u_op_queue.g_slot``)
     - setup at SS
     - +139.4
   * - ``ro_ready`` to the store staging's ``we_in``
     - hold at FF
     - +22.7

Because the SRAMs are clocked ahead of their registers (see Clock), the
paths into them lose the lead in setup and gain it in hold, and the paths
out of them gain it in setup. The worst read path is not the worst path at
its register, so the endpoint slacks do not show it, and its figure is the
SRAM read class of the same layout's path classes (``runs/path_classes.txt``).

The register files are laid out and signed off with the PDK's own
fakeregfile_128x64 abstract, unchanged. Its 210 signal pins are 24 nm long
on M4 at the west edge, and its 88 M4 supply strips start at x = 0.048 um,
24 nm past the pin ends. The floorplan blocks V4 along the pin edge of each
register file, over the file's full height, from 24 nm west of the edge to
the start of the view's M4 obstruction at x = 0.1 um. The router therefore
enters every pin on M4 from the west, drops no via onto a pin, and leaves
no marker at the files. Note that in the PDK's view 105 of the 210 pin ends
have a strip corner within the end-of-line keep-out of M4. A real register
file put in its place should keep its supply clear of its pin ends.

Known limitations
-----------------

* Both staging SRAMs give a write priority over a read. A load stream of one
  row a cycle holds off every SRAM read until the load staging holds 64 rows,
  and LOADs wait meanwhile. Back-to-back STOREs while ``ro_ready`` is low can
  fill the store staging the same way, and the output then stalls for up to
  about 64 cycles. Nothing is lost and nothing deadlocks.
* The SRAM layouts are missing from the GDS and their timing and power are
  estimates, as above.
* The block's own Liberty and LEF views are timed here only in a generated
  parent with the block's own port constraints (Timing views). A chip-level
  run is the first to use them with a real parent.
* The Liberty views are of the functional mode. Shift mode is timed in the
  block's sign-off alone.
* The tile's Liberty views are timed with a minimum input delay of 30 ps
  behind ``bc_*``, ``rst_n`` and ``scan_en``, so they prove hold at those
  pins only for arrivals at least 30 ps after the tile's mean register clock.
  The block's sign-off reads these views, and the project's flat run across
  both levels, with the tiles' own netlists and parasitics, proves hold
  across the boundary (+7.2 ps at FF, own checks run). On the final layouts
  the shortest path into a tile arrives 26.8 ps after that clock at FF
  (``bc_rows``), 3.2 ps short of the 30 ps, so the tile's own hold check is
  that much optimistic at that pin.

Runs
----

The figures above come from these runs, all on one clean build of commit
10d354d. No later commit up to the release changes a layout script,
constraint or RTL file, and the build of that commit in the working checkout
gave byte-identical final DEFs.

.. list-table::
   :header-rows: 1

   * - Run
     - What it is
   * - tile sign-off run
     - The tile's whole sign-off in ``make signoff`` on a clean checkout of
       commit 10d354d with an empty build folder, 24 December 2026, SIGNOFF
       PASS (``runs/mma_tile_signoff.txt``, ``runs/signoff.csv``).
   * - top sign-off run
     - The top's whole sign-off in the same ``make signoff``, reading the
       tile's views and its passing run, SIGNOFF PASS
       (``runs/mma_top_signoff.txt``, ``runs/signoff.csv``). Port and SRAM
       slacks are from its endpoint slacks in functional mode.
   * - own checks run
     - The project's own checks in the same ``make signoff``: scan shift
       through all 38 chains, the four-state reset check, flat timing across
       both levels (+29.0 ps of setup at SS and +7.2 ps of hold at FF in both
       modes), the summed IR drop (2.86% against 3%), the load staging guard
       proof and the tile's views check pass. The block's views check could
       not run there, since ``make signoff`` built no hand-off views, and it
       now builds them first.
   * - hand-off run
     - ``make handoff`` on the build of the same clean checkout, with the
       release runs of both levels (SIGNOFF PASS at the release bars,
       ``runs/release.txt``).
   * - views check run
     - ``make views-mma_top`` on the hand-off run's views and layouts: FAIL on
       two ports by 0.1 and 0.2 ps over the tolerance (Timing views).
