Figwort-MMA integration notes
=============================

Figwort-MMA is the widening integer outer-product accumulator of a core's
matrix extension, hardened in ASAP7 as one block, ``mma_top``, of
278 x 222.4 um. It runs on one clock of 1.45 GHz (689.6 ps), or 1.55 GHz
(645.1 ps) in its faster grade, on the same layout, talks to the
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
built with 32 multiplier lanes a tile. The block of release 2.1 is release
2.0's with the store pacing made in the top's metal (Row-out port), and its
tile is release 2.0's. For RTL simulation of the chip, the sources are those
listed in ``designs/mma_top_eco2.json``, which ``make eco2-sources`` writes
into ``build/mma_top_eco2/src/`` as release 2.0's RTL with the change's
patch applied, with the memory models in ``sim/``. ``designs/mma_top.json``
lists release 2.0's RTL, which has no pacing.

``make handoff`` builds the views of both levels from their final databases,
the block's (release 2.1) into ``build/mma_top_eco2/handoff/`` and the
tile's (release 2.0) into ``build/mma_tile/handoff/``. The views are build
products and are never committed. Each folder holds a ``manifest.txt`` that lists every file with
its size and SHA-256, names the database and the commit that the views come
from, and records the checks below. The build fails when a view is missing,
when a Liberty view's conditions are not those of its corner, when an output
arc or the minimum period is not faster at each faster corner, when the GDS
and the LEF disagree on the outline, or when a cell of the GDS other than the
SRAMs is empty.

.. list-table:: Block views, in ``build/mma_top_eco2/handoff/``
   :header-rows: 1
   :widths: 22 16 20 42

   * - File
     - Corner or mode
     - Made by
     - Read or checked by
   * - ``mma_top.gds``
     - all
     - ``make gds-mma_top_eco2``
     - The block's sign-off reads the same GDS (DRC, the GDS against the
       database, the LVS trace). It holds the tile's layout merged in.
   * - ``mma_top.lef``
     - all
     - ``make abstract-mma_top_eco2``
     - The views check builds its parent from the pins (Timing views). The
       manifest holds its size to the GDS.
   * - ``mma_top_slow.lib``
     - SS, 0.63 V, 100 C
     - ``make abstract-mma_top_eco2``
     - The views check times it against the block's own timing (Timing
       views). The manifest checks its conditions and its clock-to-output
       against the other corners.
   * - ``mma_top_typical.lib``
     - TT, 0.70 V, 25 C
     - ``make abstract-mma_top_eco2``
     - The manifest, as for SS.
   * - ``mma_top_fast.lib``
     - FF, 0.77 V, 0 C
     - ``make abstract-mma_top_eco2``
     - As for SS.
   * - ``mma_top.v``
     - all
     - ``make finish-mma_top_eco2``
     - ``make equiv-mma_top_eco2`` proves a netlist written from the same
       database equal to the patched RTL. Sign-off proves its own netlist of
       the final DEF equal to the synthesized one.
   * - ``mma_top.spef``
     - every corner
     - ``make finish-mma_top_eco2``
     - The block's Liberty views are timed on it. Sign-off extracts its own.
   * - ``mma_top_func.sdc``, ``mma_top_func_1550.sdc``, ``mma_top_shift.sdc``
     - ``func`` at 1.45 and 1.55 GHz, ``shift``
     - ``make handoff-mma_top_eco2``
     - Written from ``constraints/mma_top/``, which the block's sign-off
       reads in each mode, with ``GRADE`` unset and at 1550.
   * - ``mma_top_clock.txt``
     - SS, TT, FF
     - ``make handoff-mma_top_eco2``
     - The insertion delay under Clock.
   * - ``mma_top_spares.csv``
     - all
     - ``make handoff-mma_top_eco2``
     - No run of the project reads it. It is the list of spare cells for a
       metal-only change (Spare cells), with the spares that release 2.1
       uses marked ``used``, and the manifest checks that it lists spare
       cells.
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
   * - ``mma_tile_func.sdc``, ``mma_tile_func_1550.sdc``, ``mma_tile_shift.sdc``
     - ``func`` at 1.45 and 1.55 GHz, ``shift``
     - ``make handoff-mma_tile``
     - Written from ``constraints/mma_tile/``, which the tile's sign-off
       reads.
   * - ``mma_tile_clock.txt``
     - SS, TT, FF
     - ``make handoff-mma_tile``
     - The tile's insertion delay from its own clock pin.
   * - ``mma_tile_spares.csv``
     - all
     - ``make handoff-mma_tile``
     - No run of the project reads it. It is the list of the tile's spare
       cells for a metal-only change, and the manifest checks that it lists
       spare cells.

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
* The tile's constraints give minimum input delays after the mean clock
  arrival at the tile's registers: 20 ps on ``bc_rows`` and ``bc_valid``,
  25 ps on ``bc_row``, ``rst_n`` and ``scan_en``, 30 ps on the other
  ``bc_*`` pins, and -10 ps on ``scan_in``. They come from the block's
  shortest paths into the tiles at FF less a margin (implementation plan,
  Timing budgets). The tile's outputs and every port of the block keep
  minimum delays of zero.
* The Liberty views do not depend on the grade. Each grade has its own
  functional SDC, which differs in the period and in the port budgets.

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
     - 477.6 (``scan_out[28]``)
     - 369.4 (``scan_out[28]``)
     - 311.6 (``scan_out[28]``)
   * - ``mma_top``, minimum period
     - 608.3
     - 514.7
     - 474.8
   * - ``mma_tile``, latest clock-to-output
     - 266.2 (``scan_out[3]``)
     - 197.1 (``scan_out[3]``)
     - 162.1 (``rd_data[255]``)
   * - ``mma_tile``, minimum period
     - 626.1
     - 456.8
     - 373.7

Clock
-----

``clk`` is the only clock. It runs at 689.6 ps in functional mode, or
645.1 ps in the 1.55 GHz grade, and at 10 ns for scan shift, and the block
assumes 20 ps of setup and 8 ps of hold uncertainty on it. The pin loads the
parent's driver with about 3 fF.

The block's clock distribution starts at ``clk`` on the south edge. A spine
buffer beside the pin drives a riser buffer for each tile at the top of the
south region, and each riser drives the wire up to its tile's clock pin. The
tiles' own trees add their insertion, and the block's registers wait for it
behind a chain of delay buffers, so that the registers of both levels are
clocked together. The tile pins come out within 11 ps of each other, and the
tiles' registers within about 1 ps of the block's mean at SS and about 15 ps
after it at FF (table below). The clock distribution is the same at both
grades.
The parent should balance its tree to the mean arrival at the block's
registers, because the port budgets count from that mean.

The SRAMs are not balanced with the registers. Every SRAM input needs 50 ps
of hold, which a register's clock-to-output at FF and a short wire do not
give, so each SRAM clock pin has a buffer chain of its own from an early
point of the tree and is clocked 44 to 66 ps ahead of the registers' mean
at SS. Reads out of the SRAMs gain the lead and writes into them lose it.

.. list-table:: Insertion delay from ``clk`` with an ideal edge at the pin, in ps (hand-off run)
   :header-rows: 1

   * - Corner
     - Mean at the block's registers
     - Range of those registers
     - SRAM clock pins
     - Tile clock pins
     - Tile's registers, mean
   * - SS 0.63 V 100 C
     - 226.3
     - 210.8 to 236.3
     - 160.6 to 182.0
     - 93.7 to 102.0
     - about 226
   * - TT 0.70 V 25 C
     - 179.4
     - 166.5 to 188.0
     - 129.8 to 144.0
     - 80.1 to 90.2
     - about 188
   * - FF 0.77 V 0 C
     - 155.8
     - 144.0 to 164.1
     - 114.8 to 125.7
     - 74.4 to 85.2
     - about 171

The register columns cover the 7,148 registers of the top level (its 84
spare flops among them), which are the ones that face the ports. Each
register and each macro clock pin is taken midway between its early and late
arrival, in one session a corner on the final database with propagated
clocks. The SRAM column covers the six ``clk`` pins of the fakeram7_64x256
macros and the ``rclk`` and ``wclk`` pins of the two register files. The last
column adds the tiles' own mean from their clock pin (128.4, 104.1 and
92.1 ps at SS, TT and FF from the tile's ``mma_tile_clock.txt``, with a
sharper edge at the pin than the riser gives) to the tile pins' mean (97.7,
84.3 and 78.7 ps, taken the same way). Sign-off drives ``clk`` through a
BUFx4 cell and reads means of 235.0 and 160.2 ps at SS and FF. The
difference is that cell's delay and slower edge.

Port budgets
------------

Every input and output is timed against the external delays below, counted
from the mean clock arrival at the block's registers. Sign-off takes a BUFx4
driver on each input and 8 fF on each output. At 1.45 GHz the parent's path
from its register to an input pin may take up to 276 ps, and from an output
pin to its register's setup up to 310 ps. At the 1.55 GHz grade the budgets
are 259 and 290 ps, the same share of the period. The minimum delays are
zero, so the block meets hold for any arrival at or after the clock edge, at
both grades. Skew between the parent's registers and the block's mean comes
out of the 20 ps and 8 ps of uncertainty. The derivation is in the
implementation plan, Timing budgets and 1.55 GHz grade.

The table gives release 2.0's top at both grades.

.. list-table:: Functional mode, worst slack in ps (top sign-off runs at both grades)
   :header-rows: 1

   * - Ports
     - Direction
     - External delay, max and min
     - Setup at SS, 1.45 GHz
     - Setup at SS, 1.55 GHz
     - Hold at FF
   * - ``op_valid``
     - in
     - 276 or 259, and 0
     - +73.3
     - +45.8
     - +46.2
   * - ``op_col``, ``op_row``, ``op_col_pred``, ``op_row_pred``, ``op_cmd``
     - in
     - 276 or 259, and 0
     - +106.3
     - +78.8
     - +7.6
   * - ``ld_valid``
     - in
     - 276 or 259, and 0
     - +87.6
     - +60.1
     - +31.6
   * - ``ld_data``, ``ld_row``
     - in
     - 276 or 259, and 0
     - +126.8
     - +99.3
     - +7.0
   * - ``ro_ready``
     - in
     - 276 or 259, and 0
     - +66.5
     - +39.0
     - +21.3
   * - ``rst_n``
     - in
     - 276 or 259, and 0
     - +164.6
     - +137.1
     - +30.2
   * - ``op_ready``, ``ld_ready``
     - out
     - 310 or 290, and 0
     - +100.6
     - +76.1
     - +94.9
   * - ``ro_valid``, ``ro_data``, ``ro_tag``
     - out
     - 310 or 290, and 0
     - +109.9
     - +85.4
     - +60.0
   * - ``scan_en``, ``scan_in``
     - in
     - 276 or 259, and 0; two cycles for setup
     - +419.6
     - +347.6
     - +23.7
   * - ``scan_out``
     - out
     - 310 or 290, and 0
     - +65.4
     - +40.9
     - +80.1

Each figure is the worst slack among the endpoints whose worst path starts
or ends at those ports, from sign-off's endpoint slacks.

The operand, load and reset inputs are registered at the pins, and every
output comes straight from a register. ``ro_ready`` is the exception. It is
used in the same cycle and drives the enables of the row-out registers and
the pop of the store staging, about 265 flops, which leaves it about 390 ps
inside the block after its 276 ps outside at 1.45 GHz, 370 ps at the grade.
It has the least setup slack of the functional ports. ``op_valid`` and
``ld_valid``, which reach the ready registers or the input clock gates in
the same cycle, come within about 7 and 21 ps of it, so the parent should
drive these three from registers near the block's south edge. ``rst_n``
reaches the ready and valid registers in the same cycle too, with about
60 ps more than ``ro_ready`` (views check run). Those paths end at registers
whose worst path starts at another input, so the table shows only its pin
register. The functional-mode path from the last tile chain to
``scan_out[31]`` has 1.1 ps less than ``ro_ready`` at 1.45 GHz, but it
carries no functional data. The interface note, Handshakes, gives what
``ro_ready`` does.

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

* inputs: a maximum of 276 ps (259 ps at the grade) + ``L`` late and a
  minimum of ``L`` early;
* outputs: a maximum of 310 ps (290 ps at the grade) - ``L`` late and a
  minimum of -``L`` early.

.. list-table:: ``L`` of the block, in ps (views check run)
   :header-rows: 1

   * - Corner
     - Late
     - Early
   * - SS 0.63 V 100 C
     - 250.8
     - 210.9
   * - FF 0.77 V 0 C
     - 170.2
     - 144.8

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
as above. Every port's worst setup and hold slack must agree within 2% of
the period, 13.8 ps at 1.45 GHz and 12.9 ps at the grade (``make views``
runs both), and the check also fails on a port that one side lacks or times
alone. Each port is a single capacitance in the views, so the parent's
driver sees none of the resistance of a long net at the pin. In release 1.1
repairs had moved some port buffers up to 76 um from their pins, and the
views differed by up to 14.0 ps there (``op_row_pred[6]``). From release
1.2 each port's buffer stands at its pin and the wire between them is kept.
Every port agrees within 1.5 ps in setup but ``rst_n`` at FF, where the
view is 4.8 ps pessimistic on over 200 ps of setup slack. In hold the
largest difference is at SS on ``ro_ready``, the one input that is not
registered at its pin, where the view is 3.9 ps pessimistic.

.. list-table:: The views against the level's own timing, worst difference in ps (views check runs, the same at both grades)
   :header-rows: 1

   * - Level
     - Corner
     - Setup
     - Hold
   * - ``mma_top``
     - SS
     - -1.5 (``ro_ready``)
     - -3.9 (``ro_ready``)
   * - ``mma_top``
     - FF
     - -4.8 (``rst_n``)
     - -0.3 (``ro_data``)
   * - ``mma_tile``
     - SS and FF
     - +0.8 (``rd_data``)
     - -1.1 (``rd_data``)

A difference is the view's slack less the level's own.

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

Load port
---------

The vector unit takes a load row only at an edge where it sees ``ld_ready``
high, as the handshake requires. ``ld_ready`` falls when 64 rows are held,
and also for single edges (read turns), never two running, after a LOAD has
taken the head row while other rows wait in the staging SRAM (interface
note, Load staging). The vector unit must therefore not count on ``ld_ready`` staying
high below 64 rows. In return, a LOAD whose row is held issues at most three
edges late under a stream of rows.

Release 2.0 has release 1.4's function on new layouts of both levels.
Release 1.4 added the read turn to release 1.3's top as one change in metal.
Builds from tag v1.3 and earlier have no read turn, so there ``ld_ready``
falls only when 64 rows are held and a LOAD waits until the stream pauses or
the staging fills.

The read turn's register ``u_load_stage.read_turn_last`` has no reset. It is
low from the edge after the staging's count of SRAM rows clears, within the
reset, so the reset rules hold as stated under Reset.

Row-out port
------------

Rows of STOREs and STATUSes leave in command order, each with its tag, and
a row is never shown twice. ``ro_ready`` is used in the same cycle, so while
it stays high and the store staging is empty, rows leave one an edge, and a
row can first be taken at the eighth edge after its command's issue. A row
that finds ``ro_valid`` high and ``ro_ready`` low, or rows already held,
goes into the store staging, and while the staging holds rows the block paces the issue
of STOREs and STATUSes to every second edge (interface note, Store
staging). The vector unit sees this as follows.

* After the staging first takes a row, ``ro_valid`` can stay low with
  ``ro_ready`` high and rows held for at most 10 edges, while the rows
  issued before the pacing began arrive. From the tenth edge after the
  staging first took the row, such a wait lasts at most 2 edges.
* Held rows leave one every two edges while ``ro_ready`` stays high.
* A low of ``ro_ready`` while a row is shown can cost two edges, since the
  next held row can only follow on the next edge of the pacing's parity.
  Lows on a fixed even period therefore cost rate by how they fall against
  the pacing, as the table gives. Random lows cost less than in release
  2.0 (0.46 against 0.405 a row an edge at 10% of edges).
* While rows are held, STOREs and STATUSes issue at most one every two
  edges, and commands behind a waiting STORE wait with it. A repeating
  group of odd length loses one edge: STORE, INT8 MOPA, INT8 MOPA takes
  four edges instead of three, and so does STORE, INT16 MOPA. Groups of
  even length and streams without STOREs lose nothing.
* ``op_ready`` stays high under a stream of single-cycle commands only while
  the store staging holds no rows. With STOREs paced, the operand queue can
  fill and ``op_ready`` fall.

.. list-table:: Rows out an edge with rows held in a long STORE stream (interface note, Cost of the pacing)
   :header-rows: 1

   * - ``ro_ready``
     - Release 2.1, by the pacing's phase
     - Release 2.0
   * - low one edge in 6
     - 1/3 or 1/2
     - 1/2
   * - low one edge in 16
     - 7/16 or 1/2
     - 1/2
   * - toggling every edge
     - 2/7 or 1/2
     - 1/2

The pacing's two registers have no reset pin and take defined values within
the reset, so the rules under Reset hold as stated.

Releases 2.0 and earlier have no pacing. There, once a row is held, a stream
of back-to-back STOREs writes the staging SRAM at every edge and it never
reads, so ``ro_valid`` can stay low with ``ro_ready`` high for up to about
64 edges while rows are held.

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
     - 782
     - delayed 782 shifts, not inverted
   * - ``4p+1`` for tile ``u_tile<p>``
     - tile ``p``
     - 788
     - delayed 788 shifts, not inverted
   * - ``4p+2`` for tile ``u_tile<p>``
     - tile ``p``
     - 782
     - delayed 782 shifts, not inverted
   * - ``4p+3`` for tile ``u_tile<p>``
     - tile ``p``
     - 773
     - delayed 773 shifts, inverted
   * - 32
     - the block
     - 1,193
     - delayed 1,193 shifts, inverted
   * - 33
     - the block
     - 1,203
     - delayed 1,203 shifts, inverted
   * - 34
     - the block
     - 1,184
     - delayed 1,184 shifts, not inverted
   * - 35
     - the block
     - 1,187
     - delayed 1,187 shifts, inverted
   * - 36
     - the block
     - 1,209
     - delayed 1,209 shifts, inverted
   * - 37
     - the block
     - 1,172
     - delayed 1,172 shifts, not inverted

The scan flop of the PDK (SDFH) has only an inverted output and stores the
inverse of its selected input, so every link of a chain inverts. A chain of
odd length therefore delivers its input inverted. The 38 chains hold all
32,148 flops of the block, of which 372 are spare flops (36 in each tile and
84 in the block's own chains). Every flop is in a chain. Release 2.1 uses two
of the block's spare flops as the store pacing's registers, in chain 35,
and changes no chain's order or length. The project's
scan-shift simulation shifts through every chain of the final netlists with
these lengths and polarities (own checks run), and the scan check on both
layouts counts every flop against the chains and fails on any outside them.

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

.. list-table:: Static IR drop and power (tile and top sign-off runs at both grades)
   :header-rows: 1

   * - Figure
     - 1.45 GHz
     - 1.55 GHz
     - Limit
   * - Block grid, VDD
     - 2.03% (14.2 mV)
     - 2.17% (15.2 mV)
     - 2.5%
   * - Block grid, VSS
     - 1.80% (12.6 mV)
     - 1.91% (13.4 mV)
     - 2.5%
   * - Tile grid, VDD
     - 0.36% (2.5 mV)
     - 0.39% (2.7 mV)
     - 0.5%
   * - Tile grid, VSS
     - 0.39% (2.8 mV)
     - 0.42% (2.9 mV)
     - 0.5%
   * - Both levels, the worst rail of each
     - 2.43%
     - 2.59%
     - 3%
   * - Power on the workload, TT
     - 252.2 mW
     - 267.7 mW
     -
   * - of which the eight tiles
     - 159.7 mW (19.97 mW each)
     - 170.6 mW (21.32 mW each)
     -
   * - of which the eight SRAMs
     - 65.2 mW (estimate)
     - 67.9 mW (estimate)
     -
   * - of which the top level's own cells
     - 27.3 mW
     - 29.2 mW
     -

The top's power comes from sign-off's run of the bench's sustained same-tile
workload (``test=workload``) at each grade's period and TT, with activity
from a run without cell delays, so glitch power is left out. Each tile
counts with the power of the tile's own workload run at the same grade,
which each top configuration names (19.97 mW at 1.45 GHz and 21.32 mW at
1.55 GHz). That run keeps the tile busy every cycle, so the figure is above
what the block's workload draws. The SRAMs' figures are what their Liberty
views give on the run's activity and 3 mW for each of the eight. The summed
drop is the project's own hierarchy check on the sign-off runs of each grade
(own checks run).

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
``u_tile0`` lowest. A channel of 2.55 um lies below each tile, for routing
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
     - 278 x 74.56 um
     - 62.3% of the rows beside the macros (61.3% without the spare cells)
     - 62%
   * - tile, ``mma_tile``, eight
     - 278 x 15.93 um, 57 rows
     - 69.4% (68.7% without the spare cells)
     - 68%
   * - channel, eight
     - 2.55 um high
     -
     - at most 10 um

The tile's utilization is that of its sign-off run. The south region's is
the floorplan check's on the same top layout, standard cells over the rows
beside the macros and their halos.

Spare cells
-----------

Both levels carry groups of spare cells for metal-only changes, all LVT. A
top group has two NAND2x1, two NOR2x1, two INVx1, a BUFx2, a BUFx4f, an
AOI21x1, an OAI21x1, an XOR2x1, an AO22x1 (a 2:1 mux with one of the
inverters) and two SDFHx1 scan flops. A tile group has the same but one
INVx1 and no BUFx4f. Each group has two TIELOx1 cells. A spare is named
``spare_GROUP_CELL_N`` and its ties ``spare_GROUP_tie_N`` with nets
``spare_GROUP_tie_N_lo``. Every gate input is on a tie net and every gate
output is open. A spare flop has only its data on a tie net. Its clock is on
an ungated leaf of the register tree, its scan enable on ``scan_en``'s tree
and its scan input and output in a chain, like any flop of the level.
``make handoff`` writes each level's list, ``LEVEL_spares.csv``, with every
spare's group, cell and place from the final layout, and each spare flop's
scan chain (the ``scan_in`` bit) and position in it, counted from
``scan_in``. The plan's Spare cells section gives the mix's reasons and the
reach.

.. list-table:: Spare map (release 2.0 layouts, ``make spares-mma_tile spares-mma_top``)
   :header-rows: 1

   * - Level and region
     - Groups
     - Logic cells farthest from a group
   * - tile, each lane
     - ``laneL_0``, ``laneL_1`` (L = 0 to 7), about 16 um apart
     - 16.3 to 18.9 um
   * - tile, control group
     - ``control_0``, ``control_1``
     - 15.3 um
   * - top, pin registers (port strip)
     - ``r0c0`` to ``r0c5``, ``r0c9`` to ``r0c13``
     - 25.1 um
   * - top, queue
     - ``r1c0``, ``r1c2``, ``r1c4``, ``r1c10``, ``r1c12``, ``r2c0``,
       ``r2c2``, ``r2c4``, ``r2c7``, ``r2c10``, ``r2c12``, and ``r3c0`` to
       ``r3c13`` in the quarter of the grid's top row next to the band
     - 25.5 um
   * - top, staging
     - ``r0c6`` to ``r0c8``, ``r1c6``, ``r1c7``, ``r2c6``
     - 25.0 um
   * - top, broadcast and row mux (band)
     - reached from the top row's groups
     - 18.7 um and 19.4 um
   * - top, issue and status
     - reached from the staging and queue groups around it
     - 18.6 um
   * - top, all other logic (buffers, tree and repair cells)
     - 
     - 26.2 um

The top's groups ``rRcC`` stand in row R (0 at the port strip, 3 under the
band) and column C (0 at the west edge) of a 14 x 4 grid of areas of about
19.9 x 17.3 um. The areas of rows 1 and 2 in columns 1, 3, 5, 11 and 13 lie
mostly under the memories and hold under 5 um2 of cells, and those in
columns 8 and 9, beside the register files, have no window clear of the
memories' halos, so these 14 areas hold no group. Every logic cell of the
tile lies within 20 um of a group (18.9 um at worst) and every one of the
top within 30 um (26.2 um). The spare map of each level, printed by its
check, also lists each spare flop's chain, position and the chain's length.

Release 2.1 uses six spares of the top, in two groups, for the store
pacing (implementation plan, Store pacing in metal). Every other spare of
both levels is free. The hand-off list of the top marks the six ``used`` in
its state column, and the spare map counts them under its used spares (one
in ``r1c7``, five in ``r3c7``). The two flops keep their clock leaf, scan
enable and place in their chain.

.. list-table:: Spares used by release 2.1
   :header-rows: 1

   * - Spare
     - Group
     - Function
     - Chain (``scan_in`` bit), position
   * - ``spare_r1c7_NAND2x1_0``
     - ``r1c7``, staging
     - the store staging holds rows
     - 
   * - ``spare_r3c7_SDFHx1_1``
     - ``r3c7``, queue
     - register of that flag beside issue
     - 35, 118
   * - ``spare_r3c7_AO22x1_0``
     - ``r3c7``, queue
     - slot free, paced
     - 
   * - ``spare_r3c7_INVx1_0``
     - ``r3c7``, queue
     - pacing toggle, from the flop's QN
     - 
   * - ``spare_r3c7_NOR2x1_0``
     - ``r3c7``, queue
     - the toggle's next value, low in reset
     - 
   * - ``spare_r3c7_SDFHx1_0``
     - ``r3c7``, queue
     - pacing toggle register
     - 35, 125

On the global route of release 2.0's top, 12 of the 42 groups stand on
cells that overflow by one or two tracks. Two of them (``r2c7``, ``r3c8``)
are some pin register's only group within 30 um, and ten (``r0c2``,
``r0c3``, ``r0c5``, ``r0c7``, ``r0c8``, ``r1c4``, ``r1c10``, ``r2c6``,
``r3c4``, ``r3c5``) are not, so the own check ``spare-overflow-mma_top``
fails. This is listed under Known limitations.

A metal-only change starts from the release's final databases, rebuilt from
its commit. Two clean builds give byte-identical final DEFs, whose hashes
are in the run record of the new base, and release 2.1's changed top
records its own in its run record. Neither of release 2.1's groups stands
on an overflowing cell. The change follows these rules.

* A gate is taken by moving its inputs from the tie nets to the changed nets
  and connecting its output. The other gates of its group stay tied.
* A spare flop is taken by its data input and its output alone. Its clock,
  scan enable and scan input stay connected, so every chain still flushes
  and the level keeps full scan. Its output keeps driving the next scan input
  of its chain (or the chain's ``scan_out``) and gains the new loads. The
  scan-shift check of the changed layout must still pass with the chain
  lengths of the base.
* Where the new bit loads only with a clock gate's enable, the change may
  move the flop's clock pin from its ungated leaf to a gated leaf of the
  same lane (``GATE_leaf_N_clk`` in the tile), as an exception of its frozen
  table. The T1 to T3 gates are closed while reset holds the valids low, so
  this serves only a bit that needs no reset. A bit that needs both keeps
  its ungated leaf and takes a hold mux and a reset gate of its group.
* A used spare flop has no reset. A bit that must be defined after reset
  takes one of the group's NOR2 or NAND2 cells on the unit's synchronous
  reset.
* The changed nets are routed again on the routed database, with every cell
  and its place held. A change in the tile serves all eight tiles, and the
  block's views and GDS are then rebuilt from the changed tile. Sign-off of
  such a change holds the base layers frozen against this release.

Memories
--------

The SRAMs have typical views alone. Their arcs therefore carry 10% of derate
in place of 5% at every corner, and every figure that rests on them is an
estimate: the SRAM path slacks, the SRAMs' share of the power and the worst
IR drop. That drop lies at clock tree buffers beside the memories, on VDD at
``clkbuf_leaf_9_clk`` in the channel between ``u_row_w`` and the load
staging SRAM, and on VSS at ``clkbuf_leaf_25_clk`` between the two register
files.

.. list-table:: SRAM paths, worst slack in ps, estimates (top sign-off run)
   :header-rows: 1

   * - Path
     - Check
     - Slack
   * - ``ro_ready`` to the store staging's ``ce_in``
     - setup at SS
     - +77.3
   * - ``u_op_queue.read_landing`` to ``u_row_w``'s ``ce_in``
     - setup at SS
     - +133.3
   * - ``u_row_w`` ``rd_out`` to the queue head (``u_op_queue.g_slot``)
     - setup at SS
     - +103.8
   * - ``ro_ready`` to the store staging's ``we_in``
     - hold at FF
     - +26.2
   * - ``u_op_queue.odd_col`` to ``u_col_w``'s ``wd_in``
     - hold at FF
     - +26.3

Because the SRAMs are clocked ahead of their registers (see Clock), the
paths into them lose the lead in setup and gain it in hold, and the paths
out of them gain it in setup. The second and third figures are the SRAM
write and read classes of the same layout's path classes (path-class run),
and the others come from sign-off's endpoint slacks.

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

* Both staging SRAMs give a write priority over a read. The load staging's
  read turns and the store staging's paced issue keep a stream from
  holding off their reads (Load port, Row-out port), but the pacing costs
  rate while store rows are held: STOREs and STATUSes issue at most one
  every two edges, a repeating command group of odd length loses one edge,
  and ``ro_ready`` lows on a fixed even period can take the rows-out rate
  to 1/3 a row an edge (one low in 6). The wait with rows held is at most
  10 edges at the start of a stream and 2 edges later.
* The SRAM layouts are missing from the GDS and their timing and power are
  estimates, as above.
* The block's own Liberty and LEF views are timed here only in a generated
  parent with the block's own port constraints (Timing views). A chip-level
  run is the first to use them with a real parent.
* The Liberty views are of the functional mode. Shift mode is timed in the
  block's sign-off alone.
* The tile's Liberty views are timed with the minimum input delays given
  under Instantiation and views, so they prove hold at those pins only for
  arrivals that late after the tile's mean register clock. The block's
  sign-off reads these views, and the project's flat run across both levels,
  with the tiles' own netlists and parasitics, proves hold across the
  boundary (+7.3 ps at FF at both grades, own checks run). On the final
  layouts every tile input's shortest path lies above its minimum, by at
  least 3.4 ps (``rst_n`` of ``u_tile0``, tile-budget run). That is inside
  the 5 ps margin that the minimums keep for skew between the levels, and
  the flat run times that pin too.
* Ten of the top's 42 spare groups stand on global-route cells that
  overflow by one or two tracks without being any pin register's only group
  in reach (Spare cells). The detailed route is clean, and a change that
  takes one of their cells may find the wiring around it crowded.

Runs
----

The block of release 2.1 differs from release 2.0's only in the top's
metal. The Row-out port section follows the interface note, and the spares
of release 2.1 come from the change's run record. Every other figure above
comes from release 2.0's runs below, all on one clean build of commit
d0096ff. A second clean build gave byte-identical final DEFs at both levels
(run record of the new base), and the later commits up to b50d0a6 changed
only documents, records and layout pictures.

.. list-table::
   :header-rows: 1

   * - Run
     - What it is
   * - tile sign-off runs
     - The tile's whole sign-off under ``mma_tile`` and ``mma_tile_1550`` in
       ``make signoff`` on a clean checkout of commit d0096ff with an empty
       build folder, 25 December 2026, both SIGNOFF PASS
       (``runs/mma_tile_signoff.txt``, ``runs/signoff.csv``).
   * - top sign-off runs
     - The block's whole sign-off under ``mma_top`` and ``mma_top_1550`` in
       the same ``make signoff``, each reading the tile's views and its
       passing run at the same grade, both SIGNOFF PASS
       (``runs/mma_top_signoff.txt``, ``runs/signoff.csv``). Port and SRAM
       slacks are from their endpoint slacks in functional mode.
   * - own checks run
     - The own checks of the same ``make signoff``. All pass but one: scan
       shift through all 38 chains, the four-state reset check, flat timing
       across both levels (+58.0 ps of setup at 1.45 GHz and +23.3 ps at the
       grade, +7.3 ps of hold at FF), the summed IR drop (2.43% and 2.59%
       against 3%), the load staging guard proof, the views checks at both
       grades and the spare maps. ``spare-overflow-mma_top`` fails, with 12
       of the top's 42 groups on overflowing cells and 10 of them not a pin
       register's only group (Spare cells), so ``make signoff`` ends in that
       failure (``runs/base_2_0.rst``).
   * - hand-off run
     - ``make handoff`` on the same build from a clean checkout of commit
       b50d0a6, which wrote the tile's views. The block's views were up to
       date, since the views check of the own checks run had written them
       from the same final database, so their manifest names commit d0096ff
       with local changes (the figures file that ``make signoff`` writes).
       The release runs of all four configurations come from the same
       checkout, each SIGNOFF PASS at the release bars with the figures of
       the sign-off runs (``runs/release.txt``).
   * - views check run
     - The views checks of the own checks run, on the hand-off views.
   * - tile-budget run
     - ``make tile-budgets`` on the same sign-off runs (implementation plan,
       Timing budgets).
   * - path-class run
     - ``make path-classes`` on the same sign-off runs
       (``runs/path_classes.txt``).
