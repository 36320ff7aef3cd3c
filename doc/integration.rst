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
     - No run here reads it. The manifest holds its size to the GDS.
   * - ``mma_top_slow.lib``
     - SS, 0.63 V, 100 C
     - ``make abstract-mma_top``
     - No run here reads it. The manifest checks its conditions and its
       clock-to-output against the other corners.
   * - ``mma_top_typical.lib``
     - TT, 0.70 V, 25 C
     - ``make abstract-mma_top``
     - As for SS.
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
       slew), its Liberty views and its sign-off at all three corners.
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
   * - ``mma_top``, latest clock-to-output (``scan_out[15]``)
     - 486.4
     - 365.9
     - 300.6
   * - ``mma_top``, minimum period
     - 636.2
     - 500.6
     - 459.7
   * - ``mma_tile``, latest clock-to-output (``scan_out[3]``)
     - 297.1
     - 221.3
     - 179.7
   * - ``mma_tile``, minimum period
     - 667.2
     - 486.4
     - 396.6

Clock
-----

``clk`` is the only clock. It runs at 689.6 ps in functional mode and at
10 ns for scan shift, and the block assumes 20 ps of setup and 8 ps of hold
uncertainty on it. The pin loads the parent's driver with about 13 fF.

The block's tree clocks its own registers, the SRAMs and the eight tile clock
pins from ``clk``. It reaches each tile pin early, by about the insertion
delay that the tile's Liberty view states, and the tile's own tree adds the
rest. On the final layouts the tiles' registers come out roughly 20 to 55 ps
ahead of the block's mean at SS (the tile pins' arrival below plus the
tile's own mean). That skew stays inside the block, and the flat run across
both levels times it. The parent should balance its tree to the mean arrival
at the block's registers, because the port budgets count from that mean.

The SRAMs are not balanced with the registers. Every SRAM input needs 50 ps
of hold, which a register's clock-to-output at FF and a short wire do not
give, so each SRAM clock pin has a buffer chain of its own from an early
point of the tree and is clocked about 45 ps ahead of the registers' mean at
SS. The tree stage reads leads of 35 to 55 ps at SS and 28 to 44 ps at FF,
and on the final database the SRAM clock pins arrive 35 to 62 ps ahead of
the mean at SS and 23 to 39 ps ahead at FF (table below). Reads out of the
SRAMs gain the lead and writes into them lose it.

.. list-table:: Insertion delay from ``clk`` with an ideal edge at the pin, in ps (hand-off run)
   :header-rows: 1

   * - Corner
     - Mean at the block's registers
     - Range of those registers
     - SRAM clock pins
     - Tile clock pins
     - Liberty clock tree path, early and late
   * - SS 0.63 V 100 C
     - 245.6
     - 238.4 to 256.5
     - 183.7 to 210.2
     - 59.1 to 92.5
     - 179.4 and 263.4
   * - TT 0.70 V 25 C
     - 194.0
     - 185.9 to 203.2
     - 147.2 to 167.1
     - 50.9 to 74.6
     - 144.1 and 208.3
   * - FF 0.77 V 0 C
     - 167.5
     - 158.1 to 177.0
     - 128.4 to 144.7
     - 46.8 to 65.6
     - 126.0 and 181.1

The register columns cover the 7,063 registers of the top level, which are
the ones that face the ports. Each register and each macro clock pin is taken
midway between its early and late arrival, in one session a corner on the
final database with propagated clocks. The SRAM column covers the six
``clk`` pins of the fakeram7_64x256 macros and the ``rclk`` and ``wclk`` pins
of the two register files. Inside a tile, the registers see a mean of 132.6,
103.6 and 88.5 ps from the tile's clock pin at SS, TT and FF (the tile's
``mma_tile_clock.txt``). The last column is the ``min_clock_tree_path`` and
``max_clock_tree_path`` of the block's Liberty at 0 ps of input transition,
as the model gives them, and these cover the tiles' registers too. They grow
by 2 to 4 ps for 20 ps of transition at the pin. Sign-off drives ``clk``
through a BUFx4 cell and reads means of 274.8, 211.5 and 179.1 ps at SS, TT
and FF. The difference is that cell's delay.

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
     - +77.0
     - +22.5
   * - ``op_col``, ``op_row``, ``op_col_pred``, ``op_row_pred``, ``op_cmd``
     - in
     - 276 and 0
     - +96.2
     - +15.2
   * - ``ld_valid``
     - in
     - 276 and 0
     - +52.2
     - +13.5
   * - ``ld_data``, ``ld_row``
     - in
     - 276 and 0
     - +123.7
     - +13.4
   * - ``ro_ready``
     - in
     - 276 and 0
     - +43.6
     - +19.0
   * - ``rst_n``
     - in
     - 276 and 0
     - +70.7 or more
     - +16.7
   * - ``op_ready``, ``ld_ready``
     - out
     - 310 and 0
     - +111.2
     - +88.5
   * - ``ro_valid``, ``ro_data``, ``ro_tag``
     - out
     - 310 and 0
     - +91.6
     - +62.8
   * - ``scan_en``, ``scan_in``
     - in
     - 276 and 0, two cycles for setup
     - +472.8
     - +11.6
   * - ``scan_out``
     - out
     - 310 and 0
     - +86.2
     - +78.0

Each figure is the worst slack among the endpoints whose worst path starts
or ends at those ports, from sign-off's endpoint slacks. ``rst_n`` reaches
its pin register at +205.0 ps, and it also drives the ``op_ready``,
``ld_ready`` and ``ro_valid`` registers, whose worst setup paths start at
other ports (+70.7 ps and more).

The operand, load and reset inputs are registered at the pins, and every
output comes straight from a register. ``ro_ready`` is the exception. It is
used in the same cycle and drives the enables of the row-out registers and
the pop of the store staging, about 265 flops, which leaves it about 390 ps
inside the block after its 276 ps outside. It has the least setup slack of
all ports, so the parent should drive it from a register near the block's
south edge. The interface note, Handshakes, gives what it does.

In shift mode the budgets are 2,000 ps at every port against the 10 ns
clock.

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

.. list-table:: Chains (placement logs of both levels)
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - Flops in
     - Flops a chain
     - ``scan_out`` against ``scan_in``
   * - ``4p``, ``4p+1``, ``4p+2`` for tile ``u_tile<p>``
     - tile ``p``
     - 772
     - delayed 772 shifts, not inverted
   * - ``4p+3`` for tile ``u_tile<p>``
     - tile ``p``
     - 773
     - delayed 773 shifts, inverted
   * - 32 to 36
     - the block
     - 1,177
     - delayed 1,177 shifts, inverted
   * - 37
     - the block
     - 1,178
     - delayed 1,178 shifts, not inverted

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
     - 2.17% (15.2 mV)
     - 2.5%
   * - Block grid, VSS
     - 2.43% (17.0 mV)
     - 2.5%
   * - Tile grid, VDD and VSS
     - 0.46% (3.2 mV) and 0.45% (3.2 mV)
     - 0.5%
   * - Both levels, the worst rail of each
     - 2.89% (0.46% + 2.43%)
     - 3%
   * - Power on the workload, TT
     - 242.9 mW
     -
   * - of which the eight tiles
     - 153.1 mW (19.13 mW each)
     -
   * - of which the eight SRAMs
     - 65.2 mW (estimate)
     -
   * - of which the top level's own cells
     - 24.7 mW
     -

The top's power comes from sign-off's run of the bench's sustained same-tile
workload (``test=workload``), at 0.69 ns and TT, with activity from a run
without cell delays, so glitch power is left out. Each tile counts with the
19.13 mW of the tile's own workload run, which keeps the tile busy every
cycle. The figure is therefore above what the block's workload draws, where
a tile is idle part of the time. The SRAMs' 65.2 mW are the 41.2 mW that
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
``u_tile0`` lowest. A channel of 2.48 um lies below each tile, for routing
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
     - 278 x 75.12 um
     - 62.3% of the rows beside the macros
     - 62%
   * - tile, ``mma_tile``, eight
     - 278 x 15.93 um, 57 rows
     - 68.2%
     - 68%
   * - channel, eight
     - 2.48 um high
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
IR drop, which lies at the register files on both rails.

.. list-table:: SRAM paths, worst slack in ps, estimates (top sign-off run)
   :header-rows: 1

   * - Path
     - Check
     - Slack
   * - ``ro_ready`` to the store staging's ``ce_in``
     - setup at SS
     - +59.5
   * - ``u_op_queue.stored_words`` to ``u_col_w`` ``addr_in``
     - setup at SS
     - +94.0
   * - ``u_row_w`` ``rd_out`` to the queue head (``u_op_queue.g_slot``)
     - setup at SS
     - +128.1
   * - ``u_op_queue.input_cmd`` to ``u_cmd_file`` ``wdata_in``
     - hold at FF
     - +18.7

Because the SRAMs are clocked ahead of their registers (see Clock), the
paths into them lose the lead in setup and gain it in hold, and the paths
out of them gain it in setup.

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
* The block's own Liberty and LEF views are read by no run in this project.
  They are checked only by the manifest. A chip-level run is the first to use
  them.
* The Liberty views are of the functional mode. Shift mode is timed in the
  block's sign-off alone.
* The tile's Liberty views are timed with a minimum input delay of 30 ps
  behind ``bc_*``, ``rst_n`` and ``scan_en``, so they prove hold at those
  pins only for arrivals at least 30 ps after the tile's mean register clock.
  The block's sign-off reads these views, and the project's flat run across
  both levels, with the tiles' own netlists and parasitics, proves hold
  across the boundary (+6.7 ps at FF, own checks run). On the final layouts
  the shortest path into a tile arrives 60.5 ps after that clock at FF
  (``bc_rows``).

Runs
----

The figures above come from these runs. The layouts of both levels were
built at commit 27bb213; no later commit up to the release changes a layout
script, constraint or RTL file, and a clean rebuild at commit f33dfa1 gave
byte-identical final DEFs and the same sign-off figures.

.. list-table::
   :header-rows: 1

   * - Run
     - What it is
   * - tile sign-off run
     - The tile's whole sign-off in ``make signoff`` on a clean checkout of
       commit f33dfa1 with an empty build folder, 24 December 2026, SIGNOFF
       PASS (``runs/mma_tile_signoff.txt``, ``runs/signoff.csv``).
   * - top sign-off run
     - The top's whole sign-off in the same ``make signoff``, reading the
       tile's views and its passing run, SIGNOFF PASS
       (``runs/mma_top_signoff.txt``, ``runs/signoff.csv``). Port and SRAM
       slacks are from its endpoint slacks in functional mode.
   * - own checks run
     - The project's own checks in the same ``make signoff``: scan shift
       through all 38 chains, the four-state reset check, flat timing across
       both levels (+28.4 ps of setup at SS and +6.7 ps of hold at FF in both
       modes), the summed IR drop (2.89% against 3%) and the load staging
       guard proof.
   * - hand-off run
     - ``make handoff`` on the build of the same clean checkout, after the
       release runs of both levels (SIGNOFF PASS at the release bars,
       ``runs/release.txt``), with the scripts of commit f33dfa1 that
       ``manifest.txt`` names.
