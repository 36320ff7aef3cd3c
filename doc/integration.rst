Figwort-MMA integration notes
=============================

Figwort-MMA is the widening integer outer-product accumulator of a core's
matrix extension, hardened in ASAP7 as one block, ``mma_top``, of
278 x 222.4 um. It runs on one clock of 1.45 GHz (689.6 ps), or in its
faster grades at 1.55 GHz (645.1 ps) or 1.65 GHz (606.0 ps), all three on
one layout. It talks to the core's vector unit over three valid/ready
interfaces whose 1,210 signal pins all lie on the south edge, and takes its
supplies on M9. Inside, eight
instances of the hardened tile ``mma_tile`` form a stack over a south region
that holds eight SRAMs and the control. These notes give what the chip needs
to place, connect, clock, test and power the block. What the ports do is in
the Figwort-MMA interface note, and how the block was built is in the
Figwort-MMA implementation plan.

The figures below come from the runs listed under Runs at the end, so that
they can be brought up to date in one place. Figures of the block and its
tile are those of release 5.0's layouts unless they are marked as release
3.0's, and the derivative's are those of release 4.0.

Instantiation and views
-----------------------

The block is one hard macro, cell ``mma_top``, with no parameters. It is
built with 32 multiplier lanes a tile. Release 5.0 lays out both levels
anew so that one set of final layouts closes at 1.65 GHz and is signed off
at 1.45, 1.55 and 1.65 GHz (The 1.65 GHz grade). The outline, the tile's 57
rows, the pin file, the memories, clocks, modes, function and every cycle of
the interface are release 3.0's, and so is the RTL, so the new block takes
the old one's place in the chip's floorplan unchanged. ``make hash-mma_tile``
and ``make hash-mma_top`` rebuild a level and hold its final DEF to the
SHA-256 in the run record's Final layouts by hash. Release 3.0 brought the
clock gates on the memories and on the tiles (Clock gates) and the store
pacing in RTL, which release 2.1 had made in metal. For RTL simulation of
the chip, the sources are those listed in ``designs/mma_top.json``, with the
memory models in ``sim/``.

``make handoff`` builds the views of both levels from their final databases,
the block's into ``build/mma_top/handoff/`` (``make handoff-mma_top``) and
the tile's into ``build/mma_tile/handoff/``. The views are build products
and are never committed. Each folder holds a ``manifest.txt`` that lists
every file with its size and SHA-256, names the database and the commit that
the views come from, and records the checks below. The hand-off stage's
stamp holds the commit, so the views are written again at every new commit
and name it. The build fails when a view is missing, when a Liberty view's
conditions are not those of its corner, when an output arc or the minimum
period is not faster at each faster corner, when a functional SDC does not
carry its grade's period, when the GDS and the LEF disagree on the outline,
or when a cell of the GDS other than the SRAMs is empty.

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
     - ``make equiv-mma_top`` proves the same final database equal to the
       RTL. Sign-off proves its own netlist of the final DEF equal to the
       synthesized one.
   * - ``mma_top.spef``
     - every corner
     - ``make finish-mma_top``
     - The block's Liberty views are timed on it. Sign-off extracts its own.
   * - ``mma_top_func.sdc``, ``mma_top_func_1550.sdc``,
       ``mma_top_func_1650.sdc``, ``mma_top_shift.sdc``
     - ``func`` at 1.45, 1.55 and 1.65 GHz, ``shift``
     - ``make handoff-mma_top``
     - Written from ``constraints/mma_top/``, which the block's sign-off
       reads in each mode, with ``GRADE`` unset, at 1550 and at 1650.
   * - ``mma_top_clock.txt``
     - SS, TT, FF
     - ``make handoff-mma_top``
     - The insertion delay under Clock.
   * - ``mma_top_spares.csv``
     - all
     - ``make handoff-mma_top``
     - No run of the project reads it. It is the list of spare cells for a
       metal-only change (Spare cells), and the manifest checks that it
       lists spare cells.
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
   * - ``mma_tile_func.sdc``, ``mma_tile_func_1550.sdc``,
       ``mma_tile_func_1650.sdc``, ``mma_tile_shift.sdc``
     - ``func`` at 1.45, 1.55 and 1.65 GHz, ``shift``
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

.. list-table:: Liberty views, in ps (release 5.0's release build: the block's hand-off manifest, the tile's views read as the manifest reads them)
   :header-rows: 1

   * - View
     - SS 0.63 V 100 C
     - TT 0.70 V 25 C
     - FF 0.77 V 0 C
   * - ``mma_tile``, latest clock-to-output
     - 270.6 (``rd_data[94]``)
     - 203.1 (``rd_data[223]``)
     - 167.7 (``rd_data[223]``)
   * - ``mma_tile``, minimum period
     - 603.9
     - 449.8
     - 365.0
   * - ``mma_top``, latest clock-to-output
     - 492.4 (``scan_out[29]``)
     - 377.6 (``scan_out[28]``)
     - 318.6 (``scan_out[28]``)
   * - ``mma_top``, minimum period
     - 571.3
     - 478.2
     - 441.4

Release 3.0's tile gave 266.2, 197.1 and 162.1 ps of clock-to-output and
626.1, 456.8 and 373.7 ps of minimum period, and its block 492.1, 372.8 and
308.6 ps and 612.3, 482.7 and 442.0 ps.

Clock
-----

``clk`` is the only clock. It runs at 689.6 ps in functional mode, or
645.1 ps and 606.0 ps in the 1.55 and 1.65 GHz grades, and at 10 ns for
scan shift, and the block assumes 20 ps of setup and 8 ps of hold
uncertainty on it. The pin drives one spine buffer, which loads the
parent's driver with 2.3 to 2.9 fF at TT (release 3.0's typical Liberty
view).

The block's clock distribution starts at ``clk`` on the south edge. A spine
buffer (BUFx24) at the pin drives the wire up to the tiles' clock gate
(Clock gates), which stands in the middle of the south region's north edge,
4 um below the row of riser buffers, and drives only the eight risers. Each
riser drives the wire up to its tile's clock pin. The tiles' own trees add
their insertion, and the block's registers wait for it behind a chain of
delay buffers that starts at the spine buffer, so that the registers of both
levels are clocked together. The tree stage of release 5.0's top reaches
the tile pins within 8.4 ps of each other at SS (150.2 to 158.6 ps, in its
own estimate). The clock distribution is the same at every grade. The
parent should balance its tree to the mean arrival at the block's
registers, because the port budgets count from that mean.

The SRAMs are not balanced with the registers. Every SRAM input needs 50 ps
of hold, which a register's clock-to-output at FF and a short wire do not
give, so each SRAM clock has a branch of its own from an early point of the
tree, which ends at the memory's clock gate beside the macro. With the gate
included, the tree stage puts the macro clock pins 34.3 to 52.9 ps ahead of
the registers' mean at SS and 25.0 to 42.0 ps at FF (tree-stage log of the
release build, against 37.7 to 56.5 and 27.5 to 44.7 ps in release 3.0).
Reads out of the SRAMs gain the lead and writes into them lose it.

.. list-table:: Mean clock arrival at the registers, in ps, with sign-off's BUFx4 driver on ``clk`` (release sign-off run at 1.45 GHz and tile sign-off run, release 5.0's release build)
   :header-rows: 1

   * - Corner
     - Mean at the block's registers
     - Range of those registers
     - Tile's registers, mean from its clock pin
   * - SS 0.63 V 100 C
     - 257.1 (release 3.0: 250.3)
     - 244.7 to 266.3
     - 137.8 (133.8)
   * - TT 0.70 V 25 C
     - 201.8 (198.5)
     - 191.8 to 210.5
     - 111.6 (108.2)
   * - FF 0.77 V 0 C
     - 173.4 (172.4)
     - 164.5 to 182.3
     - 98.5 (95.5)

The parent's budgets count from these means (Port budgets). The block's
registers lie 21.6 ps apart at SS by sign-off's skew figure (34.6 ps in
release 3.0), and the tile's 27.6 ps (27.8 ps). The tile's insertion rose
4.0 ps at SS with the heavier load of its registers' clock pins (The
1.65 GHz grade).

The table below gives the insertion with an ideal edge at ``clk``, which
the hand-off clock script writes into ``mma_top_clock.txt``.

.. list-table:: Insertion delay from ``clk`` with an ideal edge at the pin, in ps (hand-off clock script on release 5.0's release build)
   :header-rows: 1

   * - Corner
     - Mean at the block's registers
     - Range of those registers
     - SRAM clock pins
     - Tile clock pins
   * - SS 0.63 V 100 C
     - 248.2
     - 235.8 to 257.6
     - 196.5 to 217.3
     - 101.9 to 114.5
   * - TT 0.70 V 25 C
     - 196.1
     - 185.9 to 204.6
     - 151.2 to 170.2
     - 80.5 to 92.2
   * - FF 0.77 V 0 C
     - 169.2
     - 160.1 to 177.9
     - 126.1 to 145.6
     - 69.9 to 81.9

Release 3.0's gave means of 242.1, 193.1 and 168.4 ps, SRAM pins from 184.3
to 202.2 ps at SS and tile pins from 102.4 to 115.8 ps at SS.

The register columns of both tables cover the 7,153 registers of the top
level (its 84 spare flops among them), which are the ones that face the
ports. In the table above, each register and each macro clock pin is taken
midway between its early and late arrival, in one session a corner on the
final database with propagated clocks. The SRAM column covers the six
``clk`` pins of the fakeram7_64x256 macros and the ``rclk`` and ``wclk``
pins of the two register files, each behind its gate. Sign-off drives
``clk`` through a BUFx4 cell and reads means of 257.1 and 173.4 ps at SS and
FF (release sign-off runs). The difference is that cell's delay and slower
edge.

Clock gates
~~~~~~~~~~~

Every memory clock and the clock of the eight tiles pass through clock gates
at the top, behind ``mma_clock_gate``. Each gate takes its enable while
``clk`` is low and so passes or stops the next rising edge. Every enable is
a term of registers loaded at the edge before the one that it passes, and it
is timed against its own gate's clock pin, which the clock reaches ahead of
the registers. No enable comes from a port, and the tiles' clock pins are
inside the block.

.. list-table:: Clock gates of the top
   :header-rows: 1

   * - Clock
     - Gate
     - Enable
   * - ``u_col_w``, ``u_col_e``, ``u_row_w``, ``u_row_e``
     - ``u_op_queue.g_sram_clock[0]`` to ``[3]``, ``.u_gate``
     - ``read_now | pair_write``, the macros' own enable
   * - ``wclk`` of the predicate and command files
     - ``u_op_queue.u_pred_write_gate``, ``u_cmd_write_gate``
     - ``input_to_store``, the files' write enable
   * - ``rclk`` of the predicate and command files
     - ``u_op_queue.u_pred_read_gate``, ``u_cmd_read_gate``
     - ``read_now | read_landing``, the files' read enable
   * - load staging SRAM
     - ``u_load_stage.u_sram_gate``
     - ``input_valid | read_waiting``
   * - store staging SRAM
     - ``u_store_stage.u_sram_gate``
     - ``row_valid | read_waiting``
   * - all eight tiles
     - ``u_tile_gate``
     - ``|bc_valid | (tile_drain != 0)``

Every enable is also high while the CFG clock-gate override is set, and
``scan_en`` opens every gate.

.. list-table:: Enable slack of the clock gates, in ps (release sign-off runs, worst of each class among sign-off's endpoint slacks)
   :header-rows: 1

   * - Gates
     - Setup at SS, 1.45 GHz
     - Setup at SS, 1.55 GHz
     - Setup at SS, 1.65 GHz
     - Hold at FF
   * - memory gates
     - +148.9 (``u_load_stage.u_sram_gate``)
     - +104.4 (``u_load_stage.u_sram_gate``)
     - +65.3 (``u_load_stage.u_sram_gate``)
     - +123.1 (``u_load_stage.u_sram_gate``)
   * - tiles' gate
     - +146.7
     - +102.2
     - +63.1
     - +231.4

The worst memory enable starts at the load staging's count of held rows
(``stored_rows``). On release 3.0's layout the worst were +95.0 and +50.5 ps
at the queue's ``g_sram_clock[0]`` (from ``head_count``) and +101.7 and
+57.2 ps at the tiles' gate, at 1.45 and 1.55 GHz.

* A memory gate is a clock enable and nothing more. The macro's own enable
  still decides whether it is accessed, so a gate held open changes power
  and never a result.
* The queue's gates take the macros' and files' own enables, which come from
  registers. The staging macros' access waits in the same cycle on
  ``ro_ready`` and on issue's pop, too late for a gate, so their gates take a
  superset from registers: a row arriving (``input_valid``, ``row_valid``)
  or rows waiting in the SRAM with no read landing (``read_waiting``).
* The block takes a memory's read data only at the edge after the read. It
  does not depend on what a macro's outputs do at later edges, whether its
  gate is open or closed.
* The CFG clock-gate override (CTRL bit 0) opens every memory gate and the
  tiles' gate, with the pipeline-stage gates. It changes power alone. The
  gates that act as write enables (array rows, queue head, staging
  registers) never open with it.
* In shift, ``scan_en`` opens every gate, so the memories and the tiles see
  every shift edge. The memories' enables then follow the shifted state, so
  a shift can write the memories, whose contents are undefined after scan.
* In reset, the enables' registers are cleared at ``E3``, and so is the
  override with CTRL, so the memory gates close. The memories keep their
  contents, which no rule reads after reset.

The tiles have one gate for all eight, since the workload keeps every tile
busy and an idle block needs none of them. The ``bc_valid`` registers drive
the tiles' ``bc_valid`` pins, so the gate passes the edge ``E`` at which a
tile takes a broadcast, row read or ZERO. ``tile_drain`` is loaded with 5 at
every edge with a ``bc_valid`` and counts down, which holds the gate open
from ``E+1`` to ``E+5``: the T1 to T3 registers, the accumulate or read at
``E+4``, and ``rd_valid`` falling at ``E+5``. With no command in flight the
tiles' clocks stop. Through reset the count is loaded while ``rst_n`` or its
first register stage is low, so the gate is open from ``E1`` to ``En+6``.
Every tile's reset register then takes its copy low from ``E2`` and high at
``En+3``, as with a free clock, even for a one-edge reset. With an ideal
edge at ``clk``, the gate's clock pin sees the edge about 30 ps after the
pin at SS, behind the spine buffer, against about 245 ps at the
``bc_valid`` registers, so its enable has the period less about 240 ps
(arrival probe on release 3.0's layout, not repeated on release 5.0's).

Port budgets
------------

Every input and output is timed against the external delays below, counted
from the mean clock arrival at the block's registers. Sign-off takes a BUFx4
driver on each input and 8 fF on each output. At 1.45 GHz the parent's path
from its register to an input pin may take up to 276 ps, and from an output
pin to its register's setup up to 310 ps. The faster grades keep the same
share of the period: 259 and 290 ps at 1.55 GHz, and 243 and 273 ps at
1.65 GHz (242.5 and 272.4 ps, rounded up). The minimum delays are zero, so
the block meets hold for any arrival at or after the clock edge, at every
grade. Skew between the parent's registers and the block's mean comes out
of the 20 ps and 8 ps of uncertainty. The derivation is in the
implementation plan, Timing budgets, 1.55 GHz grade and A 1.65 GHz grade on
the same outline.

.. list-table:: Functional mode, worst slack in ps (release sign-off runs at the three grades, release 5.0's release build)
   :header-rows: 1

   * - Ports
     - Direction
     - External delay, max at 1.45, 1.55 and 1.65 GHz, and min
     - Setup at SS, 1.45 GHz
     - Setup at SS, 1.55 GHz
     - Setup at SS, 1.65 GHz
     - Hold at FF
   * - ``op_valid``
     - in
     - 276, 259 or 243, and 0
     - +76.6
     - +49.1
     - +26.0
     - +42.8
   * - ``op_col``, ``op_row``, ``op_col_pred``, ``op_row_pred``, ``op_cmd``
     - in
     - 276, 259 or 243, and 0
     - +98.1
     - +70.6
     - +47.5
     - +8.2
   * - ``ld_valid``
     - in
     - 276, 259 or 243, and 0
     - +62.5
     - +35.0
     - +11.9
     - +22.5
   * - ``ld_data``, ``ld_row``
     - in
     - 276, 259 or 243, and 0
     - +98.9
     - +71.4
     - +48.3
     - +10.0
   * - ``ro_ready``
     - in
     - 276, 259 or 243, and 0
     - +74.2
     - +46.7
     - +23.6
     - +16.2
   * - ``rst_n``
     - in
     - 276, 259 or 243, and 0
     - +69.8
     - +42.3
     - +19.2
     - +19.6
   * - ``op_ready``, ``ld_ready``
     - out
     - 310, 290 or 273, and 0
     - +136.2
     - +111.7
     - +89.6
     - +88.6
   * - ``ro_valid``, ``ro_data``, ``ro_tag``
     - out
     - 310, 290 or 273, and 0
     - +108.4
     - +83.9
     - +61.8
     - +62.5
   * - ``scan_en``, ``scan_in``
     - in
     - 276, 259 or 243, and 0; two cycles for setup
     - +384.2
     - +312.2
     - +250.0
     - +23.7
   * - ``scan_out``
     - out
     - 310, 290 or 273, and 0
     - +82.5
     - +58.0
     - +35.9
     - +77.2

Each figure is the worst slack among the endpoints whose worst path starts
or ends at those ports, from sign-off's endpoint slacks. Hold is the same at
every grade. On release 3.0's layouts the worst functional port was
``ro_ready`` at +37.6 and +10.1 ps at 1.45 and 1.55 GHz.

The operand, load and reset inputs are registered at the pins, and every
output comes straight from a register. ``ro_ready`` is the exception. It is
used in the same cycle and drives the enables of the row-out registers and
the pop of the store staging, about 265 flops, which leaves it about 390 ps
inside the block after its 276 ps outside at 1.45 GHz, and about 365 and
345 ps at the faster grades. ``op_valid`` and ``ld_valid`` reach the ready
registers and the input pipeline's clock gates in the same cycle.
``ld_valid`` has the least setup slack of the functional ports, at the load
input gate's enable, and sets the block's worst setup slack at every grade.
``rst_n``, whose worst path ends at ``ro_valid``'s register, lies 7.3 ps
above it, ``ro_ready`` 11.7 ps, at the store staging's count of held rows,
and ``op_valid`` 14.1 ps, at the operand input gate's enable. The parent
should drive these four from registers near the block's south edge. The
interface note, Handshakes, gives what ``ro_ready`` does.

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

* inputs: a maximum of 276 ps (259 and 243 ps at the 1.55 and 1.65 GHz
  grades) + ``L`` late and a minimum of ``L`` early;
* outputs: a maximum of 310 ps (290 and 273 ps) - ``L`` late and a minimum
  of -``L`` early.

.. list-table:: ``L`` of the block, in ps, release 3.0 (views checks of release 3.0's release build, the same at both of its grades; not re-measured on release 5.0's layout)
   :header-rows: 1

   * - Corner
     - Late
     - Early
   * - SS 0.63 V 100 C
     - 267.2
     - 226.3
   * - FF 0.77 V 0 C
     - 183.8
     - 156.4

These arrivals are taken with the BUFx4 driver that sign-off puts on
``clk``, and they lie above the ideal-edge mean of the Clock section because
the driver gives the pin a slower edge. The views' delay arcs are nominal,
so the parent derates the block's cell for on-chip variation as it does its
other cells (5% in the check). The setup and hold arcs already hold the
block's derated paths inside, and a delay derate leaves them alone.

``make views``, which ``make own-checks`` runs, times both levels this way
at SS and FF and holds the views to the level's own timing. One session
times the level's routed netlist with its parasitics, its own constraints
and propagated clocks, the top with the tile's Liberty views as in its
sign-off. A second session reads the LEF and the Liberty view into a
generated parent that holds one instance, with the same constraints and the
port delays moved as above. Every port's worst setup and hold slack must
agree within 2% of the period, 13.8, 12.9 and 12.1 ps at 1.45, 1.55 and
1.65 GHz (``make views`` runs all three), and the check also fails on a port that
one side lacks or times alone. Each port is a single capacitance in the
views, so the parent's driver sees none of the resistance of a long net at
the pin. In release 1.1 repairs had moved some port buffers up to 76 um from
their pins, and the views differed by up to 14.0 ps there
(``op_row_pred[6]``). From release 1.2 each port's buffer stands at its pin
and the wire between them is kept. On release 3.0's layouts every port of
the block agreed within 0.7 ps in setup but ``rst_n`` at FF, where the view
was 5.8 ps pessimistic on about 200 ps of slack. In hold every port agreed
within 0.4 ps but ``ro_ready``, the one input that is not registered at its
pin, where the view was 1.0 ps pessimistic at SS.

.. list-table:: The views against the level's own timing, worst difference in ps, release 3.0 (views checks of release 3.0's release build at 1.45 GHz; not re-measured on release 5.0's layouts)
   :header-rows: 1

   * - Level
     - Corner
     - Setup
     - Hold
   * - ``mma_top``
     - SS
     - -0.7 (``ro_data``)
     - -1.0 (``ro_ready``)
   * - ``mma_top``
     - FF
     - -5.8 (``rst_n``)
     - -0.2 (``op_col``)
   * - ``mma_tile``
     - SS and FF
     - +0.8 (``rd_data``)
     - -1.1 (``rd_data``)

A difference is the view's slack less the level's own. Release 3.0's checks
at 1.55 GHz gave the same worst differences at both levels, -5.8 ps in setup
and -1.0 ps in hold for the block, since both sides move by the same period.

Each Liberty view also gives a minimum period on ``clk``. The layout tool
writes it as the level's own register-to-register minimum at the view's
corner. This is the period less the worst setup slack between the level's
registers (at the block, its memories and tiles too), counted with the
20 ps of setup uncertainty and the 5% derates, and with clock reconvergence
pessimism removed. Paths from and to the ports are left out, because their
budgets are the parent's. The figure is taken with the slowest edge that the
view admits at ``clk`` (its ``max_transition``, 319.4 ps on release 5.0's
tile and on release 3.0's block) and with no driving cell.

The figure can therefore differ from the minimum period that OpenROAD's sta
reads on the same netlist and parasitics with the sign-off constraints. The
slow edge lengthens the clock paths from the pin, and the pessimism removal
cancels nearly all of it, since launch and capture share the first buffer on
both levels. The layout tool also times inputs of one gate that sit on the
same net as switching together, while sta times them one at a time. On
release 3.0's layouts 0.2 ps of the slow edge remained on the tile and none
on the block, and the block's worst register path ended in an AO332x1 whose
B2 and B3 pins share a net. That gate took 53.1 ps in the layout tool against
41.4 ps in sta, so the block's view read 8.2 ps over sta's figure. With both
effects taken out, the two timers agreed within 0.1 ps on both levels. This
comparison was not repeated on release 5.0's layouts. ``make views`` fails
when a level's slow view gives no minimum period, or one over the
functional period of any grade that the level is signed off at.

.. list-table:: Minimum period at SS, in ps (slow views, and sta on the same netlists and parasitics)
   :header-rows: 1

   * - Level
     - View
     - Timer
     - Period
   * - ``mma_tile``
     - 603.9
     - not measured
     - 689.6, 645.1 and 606.0
   * - ``mma_top``
     - 571.3
     - not measured
     - 689.6, 645.1 and 606.0
   * - ``mma_tile``, release 3.0
     - 626.1
     - 625.4
     - 689.6 and 645.1
   * - ``mma_top``, release 3.0
     - 612.3
     - 604.2
     - 689.6 and 645.1
   * - ``mma_tile_l16``
     - 621.2
     - 620.5
     - 689.6
   * - ``mma_top_l16``
     - 602.7
     - 602.6
     - 689.6

Release 5.0's tile view is the release build's. Its block view comes from
the views check of the development build, whose final DEFs are the release
build's, and sta was not run on release 5.0's layouts for this comparison.
Release 3.0's rows come from its release build, and the derivative's from
its development build, whose final DEFs equal release 4.0's release
build's.

The 1.65 GHz grade
------------------

Release 5.0's layouts are laid out at 1.65 GHz (606.0 ps) and signed off at
all three grades, under ``mma_tile`` and ``mma_top`` at 1.45 GHz,
``mma_tile_1550`` and ``mma_top_1550`` at 1.55 GHz and ``mma_tile_1650`` and
``mma_top_1650`` at 1.65 GHz. A grade changes only the period and the port
budgets. Uncertainty, derates, corners, shift mode and every cycle of the
interface are the same at all three. The parent picks a grade by the
functional SDC that it reads, while the GDS, LEF, netlists and Liberty views
serve every grade.

.. list-table:: The three grades (release sign-off runs of both levels; views: the tile's slow view of the release build, the block's from the views check of the development build)
   :header-rows: 1

   * - Figure
     - 1.45 GHz
     - 1.55 GHz
     - 1.65 GHz
   * - Period
     - 689.6 ps
     - 645.1 ps
     - 606.0 ps
   * - Block's port budgets, in and out
     - 276 and 310 ps
     - 259 and 290 ps
     - 243 and 273 ps
   * - Tile's port budgets: ``bc_*`` and ``rst_n``, ``rd_*``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - 460, 440, 700, 400 and 410 ps
     - 430, 412, 655, 374 and 384 ps
     - 404, 387, 615, 352 and 360 ps
   * - Minimum period of the slow views, tile and block
     - 603.9 and 571.3 ps
     - 603.9 and 571.3 ps
     - 603.9 and 571.3 ps
   * - Worst setup at SS, tile and block
     - +38.7 and +62.5 ps
     - +24.2 and +35.0 ps
     - +5.5 and +11.9 ps
   * - Worst hold at FF, tile and block
     - +7.0 and +8.0 ps
     - +7.0 and +8.0 ps
     - +7.0 and +8.0 ps
   * - Sustained power at TT, and the goal
     - 228.8 mW (240)
     - 242.6 mW (255)
     - 256.9 mW (270)
   * - Static IR drop, both levels
     - 1.92%
     - 2.05%
     - 2.18%
   * - Mean insertion at SS, tile and block
     - 137.8 and 257.1 ps
     - 137.8 and 257.1 ps
     - 137.8 and 257.1 ps
   * - Skew at SS, tile and block
     - 27.6 and 21.6 ps
     - 27.6 and 21.6 ps
     - 27.6 and 21.6 ps

The tile's worst setup path at 1.65 GHz runs from ``t1_operands`` to
``t2_product``, the multiplier's T1 to T2 stage, and the tile's worst at the
two slower grades is the input ``bc_row[55]``. The block's worst at every
grade is ``ld_valid`` (Port budgets). The block's sign-off checks the tiles'
clock pins against the tile view's 603.9 ps. Release 3.0's views gave
626.1 ps (tile) and 612.3 ps (block), over the 1.65 GHz period. Idle power
is 10.9, 11.5 and 12.1 mW without the memories' allowance at the three
grades, 5.3, 5.3 and 5.2% of the sustained figures less the allowance
(Power). Insertion and skew do not depend on the grade.

What changed against release 3.0:

* The tile takes SLVT ahead of sizing. Cells within 40 ps of setup slack
  take SLVT, least slack first, before repair at placement, after the tree
  and in the routed ECO, and setup repair after the tree and on global
  routes changes only the cells of the failing ends. The final tile has
  32.0% SLVT cells against 25.3%, 2,959.3 um2 of cells against 2,966.2 um2
  (69.3% of its rows against 69.4%) and 18,809 cells against 19,145.
* The tile's M5 straps are 0.216 um wide in place of 0.12 um, at the same
  pitch and offset, so the top's grid and the tiles' supply pins keep their
  places. Each rail's via stack has twice the cuts, and the tile's drop is
  0.34% at 1.65 GHz.
* The tile's registers load its clock tree more. 587 of its 3,125 flops
  are SDFHx4 against 278, and 849 are SLVT against 667, so their clock pins
  take 1,523 fF against 1,469 fF at SS (+54 fF, the kit's pin capacitances
  on sign-off's netlists). The tile's insertion at SS rose by 4.0 ps, from
  133.8 to 137.8 ps.
* The top is synthesized and laid out at 1.65 GHz with release 3.0's
  scripts on the new tile. Its south region is at 63.4% of its rows against
  62.7%, with 36,134 cells against 35,398. Its registers' mean insertion at
  SS is 257.1 ps against 250.3 ps, and its skew 21.6 ps against 34.6 ps.
* The RTL, the outline, the pin file, the memories, the clock tree's design
  and its gates, the number of scan chains and the spare groups are release
  3.0's.

Reset
-----

``rst_n`` is synchronous and active low, and it is timed like the other
inputs. A single rising edge that samples it low resets the whole block, so
the minimum length is one cycle. It passes through three register stages on
every branch. If ``E0`` is the first edge that samples it low and ``En`` the
last, ``op_ready``, ``ld_ready`` and ``ro_valid`` are low after ``E0``, the
readies rise after ``En+4``, and the first transfer can happen at
``En+5``. The tiles' clock gate is open from ``E1`` to ``En+6`` (Clock
gates), so the tiles take the reset on the same edges as with a free clock.
The accumulator array keeps no reset value. The interface note, Reset,
gives the whole rule.

Load port
---------

The vector unit takes a load row only at an edge where it sees ``ld_ready``
high, as the handshake requires. ``ld_ready`` falls when 64 rows are held,
and also for single edges (read turns), never two running, after a LOAD has
taken the head row while other rows wait in the staging SRAM (interface
note, Load staging). The vector unit must therefore not count on ``ld_ready`` staying
high below 64 rows. In return, a LOAD whose row is held issues at most three
edges late under a stream of rows.

Release 1.4 added the read turn to release 1.3's top as one change in metal,
and every release since has it in the RTL. Builds from tag v1.3 and earlier
have no read turn, so there ``ld_ready``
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
     - Releases 2.1 and 3.0, by the pacing's phase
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

.. list-table:: Chains (tree-stage logs of the release build)
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - Flops in
     - Flops a chain
     - ``scan_out`` against ``scan_in``
   * - ``4p`` for tile ``u_tile<p>``
     - tile ``p``
     - 806
     - delayed 806 shifts, not inverted
   * - ``4p+1`` for tile ``u_tile<p>``
     - tile ``p``
     - 775
     - delayed 775 shifts, inverted
   * - ``4p+2`` for tile ``u_tile<p>``
     - tile ``p``
     - 765
     - delayed 765 shifts, inverted
   * - ``4p+3`` for tile ``u_tile<p>``
     - tile ``p``
     - 779
     - delayed 779 shifts, inverted
   * - 32
     - the block
     - 1,206
     - delayed 1,206 shifts, not inverted
   * - 33
     - the block
     - 1,194
     - delayed 1,194 shifts, not inverted
   * - 34
     - the block
     - 1,179
     - delayed 1,179 shifts, inverted
   * - 35
     - the block
     - 1,205
     - delayed 1,205 shifts, inverted
   * - 36
     - the block
     - 1,194
     - delayed 1,194 shifts, not inverted
   * - 37
     - the block
     - 1,175
     - delayed 1,175 shifts, inverted

The scan flop of the PDK (SDFH) has only an inverted output and stores the
inverse of its selected input, so every link of a chain inverts. A chain of
odd length therefore delivers its input inverted. The 38 chains hold all
32,153 flops of the block, of which 372 are spare flops (36 in each tile and
84 in the block's own chains), as in release 3.0, but the new layouts split
them differently among the chains. Every flop is in a chain. The project's
scan-shift simulation shifts through all 38 chains of the final netlists
with these lengths and polarities and passes (scan-shift run), and the scan
check on both layouts counts every flop against the chains and fails on any
outside them. The clock gates of the memories and of the tiles open with
``scan_en``, so every chain shifts on a free clock (Clock gates).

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

.. list-table:: Static IR drop (release sign-off runs of both levels)
   :header-rows: 1

   * - Figure
     - 1.45 GHz
     - 1.55 GHz
     - 1.65 GHz
     - Limit
   * - Block grid, VDD
     - 1.62% (11.3 mV)
     - 1.73% (12.1 mV)
     - 1.84% (12.9 mV)
     - 2.5%
   * - Block grid, VSS
     - 1.41% (9.9 mV)
     - 1.50% (10.5 mV)
     - 1.59% (11.1 mV)
     - 2.5%
   * - Tile grid, VDD
     - 0.30% (2.1 mV)
     - 0.32% (2.2 mV)
     - 0.34% (2.4 mV)
     - 0.5%
   * - Tile grid, VSS
     - 0.28% (2.0 mV)
     - 0.30% (2.1 mV)
     - 0.32% (2.3 mV)
     - 0.5%
   * - Both levels, the worst rail of each
     - 1.92%
     - 2.05%
     - 2.18%
     - 3%

The block's worst drop lies beside the memories (Memories). The last row
adds the worst rail of the block's and the tile's release sign-off runs at
the same grade, as the project's hierarchy check does. The tile's M5 straps
are wider than in release 3.0 (The 1.65 GHz grade), and its drop fell from
0.39% to 0.30% at 1.45 GHz and from 0.42% to 0.32% at 1.55 GHz. The block's
grid is release 3.0's, and its drop at 1.45 GHz went from 1.55% to 1.62%.

The top's power comes from sign-off's run of the bench's sustained same-tile
workload (``test=workload``) at each grade's period and TT, with activity
from a run without cell delays, so glitch power is left out. Each tile
counts with the power of the tile's own workload run at the same grade,
which each top configuration names (20.82, 22.23 and 23.70 mW at 1.45, 1.55
and 1.65 GHz). That run keeps the tile busy every cycle, so the figure is
above what the block's workload draws. The SRAMs' figures are what their
Liberty views give on the run's activity and 3 mW for each of the eight,
24 mW in all whatever the activity.

Idle power is measured by ``make idle-power-mma_top`` at TT from a
simulation of the final netlists of both levels: after reset and a short
workload, with no command or row in flight and none offered, for 1,200
edges, each level at its own activity. The target is on the figures without
the memories' 24 mW: idle less 24 mW at most 10% of the sustained figure less
24 mW, at the same grade. Both are given with and without the allowance.

.. list-table:: Power at TT, in mW (release 5.0: release sign-off runs and the idle runs of the release build's own checks; release 3.0: its release sign-off runs and idle runs)
   :header-rows: 1

   * - Figure
     - 1.45 GHz
     - 1.55 GHz
     - 1.65 GHz
     - Release 3.0, 1.45 and 1.55 GHz
   * - Sustained workload
     - 228.8
     - 242.6
     - 256.9
     - 221.6 and 234.9
   * - of which the eight tiles
     - 166.6 (20.82 each)
     - 177.9 (22.23 each)
     - 189.6 (23.70 each)
     - 159.7 and 170.6
   * - of which the eight SRAMs (estimate)
     - 34.5
     - 35.2
     - 35.8
     - 34.5 and 35.1
   * - of which the top level's own cells
     - 27.7
     - 29.6
     - 31.5
     - 27.4 and 29.2
   * - Sustained workload, without the 24 mW
     - 204.8
     - 218.6
     - 232.9
     - 197.6 and 210.9
   * - Idle
     - 34.9
     - 35.5
     - 36.1
     - 34.5 and 35.1
   * - Idle, without the 24 mW
     - 10.9
     - 11.5
     - 12.1
     - 10.5 and 11.1
   * - Idle less 24 mW, share of sustained less 24 mW
     - 5.3%, against at most 10% (20.5 mW)
     - 5.3% (21.9 mW)
     - 5.2% (23.3 mW)
     - 5.3% and 5.3%, against at most 10% (19.8 and 21.1 mW)

The configurations' goals on the sustained figure are at most 240, 255 and
270 mW at 1.45, 1.55 and 1.65 GHz. The tile's own workload run draws 4.3%
more than release 3.0's at 1.45 and 1.55 GHz, and its leakage is 0.096 mW
against 0.076 mW. On release 3.0's layouts the memories' clock pins drew
8.5 mW at 1.45 GHz and 9.1 mW at 1.55 GHz under the workload (estimates), where
release 2.1's drew 39.0 mW. At idle and 1.45 GHz release 5.0's top level
draws 9.8 mW without the allowance: 5.0 mW in the clock tree up to its gates,
3.0 mW in the registers on the ungated clock, 0.6 mW in the gates and 1.0 mW
of memory leakage. The eight tiles draw 1.1 mW together, their leakage
alone, since their clock is stopped (0.9 mW on release 3.0's tiles, with
less SLVT). At 1.55 and 1.65 GHz the top level draws 10.4 and 11.0 mW at
idle (power breakdowns of the release build; release 3.0's top level drew
9.6 and 10.2 mW at 1.45 and 1.55 GHz).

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

.. list-table:: Floorplan (final layouts of the release build)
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
     - 63.4% of the rows beside the macros (62.5% without the spare cells)
     - 62%
   * - tile, ``mma_tile``, eight
     - 278 x 15.93 um, 57 rows
     - 69.3% (68.5% without the spare cells)
     - 68%
   * - channel, eight
     - 2.55 um high
     -
     - at most 10 um

Both figures are the finish stage's reports of the final layouts, standard
cells over the rows (at the top, the rows beside the macros and their
halos), with and without the spare cells. The tile holds 2,959.3 um2 of
cells, and the south region 5,562.9 um2. Release 3.0's layouts were at
69.4% (68.7%) in the tile and 62.7% (61.8%) in the south region. The tile's
sign-off run reads 69.3% too.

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

.. list-table:: Spare map, release 3.0 (``make spares-mma_tile`` and ``make spares-mma_top`` in release 3.0's release build; not re-measured on release 5.0's layouts)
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
     - ``r0c1`` to ``r0c5``, ``r0c9`` to ``r0c13``
     - 23.8 um
   * - top, queue
     - ``r0c0``, ``r1c0``, ``r1c2``, ``r1c4``, ``r1c10``, ``r1c12``,
       ``r2c0``, ``r2c2``, ``r2c4``, ``r2c7``, ``r2c10``, ``r2c12``, and
       ``r3c0`` to ``r3c13`` in the quarter of the grid's top row next to
       the band
     - 23.4 um
   * - top, staging
     - ``r0c6`` to ``r0c8``, ``r1c6``, ``r1c7``, ``r2c6``
     - 25.3 um
   * - top, broadcast and row mux (band)
     - reached from the top row's groups
     - 19.2 um and 20.7 um
   * - top, issue and status
     - reached from the staging and queue groups around it
     - 20.2 um
   * - top, all other logic (buffers, tree, gates and repair cells)
     - 
     - 25.9 um

Release 5.0's layouts keep the groups and their mix, 252 spare cells in the
tile and 672 in the top (finish-stage reports of the release build). The
top's groups ``rRcC`` stand in row R (0 at the port strip, 3 under the band)
and column C (0 at the west edge) of a 14 x 4 grid of areas of about
19.9 x 17.3 um. The areas of rows 1 and 2 in columns 1, 3, 5, 11 and 13 lie mostly
under the memories and hold under 5 um2 of cells, and those in columns 8 and
9, beside the register files, have no window clear of the memories' halos,
so these 14 areas hold no group. Every logic cell of the tile must lie
within 20 um of a group and every one of the top within 30 um. Release 3.0's
worst were 18.9 and 25.9 um. The spare map of each level, printed by its
check, also lists each spare flop's chain, position and the chain's length.
Release 5.0 uses no spare cell, so every spare of both levels is free.
Release 2.1 took six of the top's spares for the store pacing, which release
3.0 has in its RTL instead.

On the global route of release 5.0's top, 8 of the 42 groups stand on
cells past the router's adjusted capacity (own check
``spare-overflow-mma_top`` of the release build). One of them is the only
group within 30 um of some pin registers, which the rule allows. The other
seven (``r0c2``, ``r0c7``, ``r1c4``, ``r2c6``, ``r2c7``, ``r3c2``, ``r3c8``)
are no pin register's only group, so the check fails there; release 3.0's
top had 11 and ten. This is listed under Known limitations.

A metal-only change starts from the release's final databases, rebuilt from
its commit. ``make hash-mma_tile`` and ``make hash-mma_top`` check both
final DEFs against the hashes in the run record's Final layouts by hash. The
change follows these rules.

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
* Every clock of a tile, its ungated leaves included, stops while the top's
  tiles' gate is closed. A spare flop taken in a tile sees edges only while
  a command is in the tiles' pipelines, through reset and shift, and with the
  override set, and a change in the tile must hold to that. The top's
  ungated leaves run on every edge.
* A memory is clocked only at the edges that its gate's enable names. A
  change that adds an access to a memory must add it to the gate's enable
  too, and that term must come from registers, since the gate's enable is
  timed against a clock pin that leads the registers.
* The changed nets are routed again on the routed database, with every cell
  and its place held. A change in the tile serves all eight tiles, and the
  block's views and GDS are then rebuilt from the changed tile. Sign-off of
  such a change holds the base layers frozen against this release.

Memories
--------

The SRAMs have typical views alone. Their arcs therefore carry 10% of derate
in place of 5% at every corner, and every figure that rests on them is an
estimate: the SRAM path slacks, the SRAMs' share of the power and the worst
IR drop. That drop lies beside the memories, on VDD at ``_26895_`` in the
channel between ``u_row_w`` and the load staging SRAM, and on VSS at the
register ``u_op_queue.input_cmd[20]`` between the two register files
(release sign-off runs, at every grade).

Each macro clock pin is driven by its own clock gate, an ICGx8DC beside the
macro, sized for the example macros' 25 fF clock pins (Clock gates). A real
memory put in place of an example one sees clock edges only at the edges
that its gate passes, and must keep its contents and its read data while
its clock is stopped. One with a heavier clock pin needs its gate's size,
the pin's slew and the branch's lead over the registers checked again.

.. list-table:: SRAM paths, worst slack in ps, estimates (release sign-off runs)
   :header-rows: 1

   * - Path
     - Check
     - 1.45 GHz
     - 1.55 GHz
     - 1.65 GHz
   * - ``ro_ready`` to the store staging's ``we_in`` and ``ce_in``
     - setup at SS
     - +98.6
     - +71.1
     - +48.0
   * - registers to the queue's macros (``u_op_queue.read_landing`` to ``u_col_e``'s ``we_in``)
     - setup at SS
     - +149.8
     - +105.3
     - +66.2
   * - ``u_row_w`` ``rd_out`` to the queue head (``u_op_queue.g_slot``)
     - setup at SS
     - +144.5
     - +100.0
     - +60.9
   * - ``ro_ready`` to the store staging's ``we_in``
     - hold at FF
     - +26.5
     - +26.5
     - +26.5
   * - registers to the queue's macros (``u_op_queue.odd_row`` to ``u_row_e``'s ``wd_in``)
     - hold at FF
     - +18.4
     - +18.4
     - +18.4

Because the SRAMs are clocked ahead of their registers (see Clock), the
paths into them lose the lead in setup and gain it in hold, and the paths
out of them gain it in setup. Every figure is the worst of sign-off's
endpoint slacks in its class. On release 3.0's layout the three setup
classes gave +61.2, +104.5 and +119.7 ps at 1.45 GHz, and the two hold
classes +28.2 and +15.3 ps.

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

16-lane derivative
------------------

The derivative is a second hard macro, cell ``mma_top_l16``, with the same
ports, pin order, clock, modes and supplies as ``mma_top`` at half the
multiply rate (128 INT8 and 16 INT16 multiply-accumulates a cycle), at
1.45 GHz only. It holds eight ``mma_tile_l16`` tiles. Every view names its
cells ``mma_top_l16`` and ``mma_tile_l16``, so the views of both designs can
sit in one library. For RTL simulation its sources are those of
``designs/mma_top_l16.json``, read with the define ``MMA_L16``.

.. list-table::
   :header-rows: 1

   * - Item
     - ``mma_top_l16`` (release 4.0)
     - ``mma_top`` (release 5.0)
   * - Outline
     - 256.4 x 205.12 um (52,593 um2)
     - 278 x 222.4 um (61,827 um2)
   * - Tile
     - 256.4 x 12.96 um, 46 rows
     - 278 x 15.93 um, 57 rows
   * - Pin file
     - ``flow/top/pins_l16.csv``, 1,210 pins, 29.05 um a lane
     - ``flow/top/pins.csv``, 1,210 pins, 31.75 um a lane
   * - Macro row
     - mirrored pairs across four channels of 8.04 um
     - one row, a channel of 7.69 um before each memory
   * - Tiles' clock gates
     - one a tile, in its riser's place
     - one, below the risers
   * - Insertion at SS, tile and top
     - 129.1 ps and 249.8 ps
     - 137.8 ps and 257.1 ps
   * - Skew at SS, tile and top
     - 22.1 ps and 22.3 ps
     - 27.6 ps and 21.6 ps
   * - Memory clock lead at SS (tree stage)
     - 35.4 to 50.4 ps, 26.0 to 39.2 ps at FF
     - 34.3 to 52.9 ps, 25.0 to 42.0 ps at FF
   * - Power at TT, sustained workload, 1.45 GHz
     - 160.3 mW with the memories' 24 mW
     - 228.8 mW
   * - Power at TT, idle, 1.45 GHz
     - 34.6 mW, 10.6 mW without the memories' 24 mW (7.8%)
     - 34.9 mW, 10.9 mW (5.3%)
   * - Spare groups, tile and top
     - 18 and 47 (four of them in the shared channels)
     - 18 and 42

``make handoff`` writes the derivative's views into
``build/mma_tile_l16/handoff/`` and ``build/mma_top_l16/handoff/`` with the
same files, checks and manifest as release 3.0's, the pin file and the
spare list included. The spare list names the channel groups
``channel0`` to ``channel3``. The port budgets, the reset, the ports'
behaviour and the power grid's pins are release 3.0's. The IR figures take
release 3.0's bump array over the smaller die, with the feed points that
stand on a strap of their rail inside it (375 of VDD's 400 and 425 of VSS's
540).

The tile pins come 120.7 ps after the clock pin, 4.2 ps later than in
release 3.0, since each tile gate's clock pin loads the spine more than a
riser buffer. The derivative's figures are those of release 4.0's release
build at 67b57da, whose final DEFs are the development build's byte for
byte. ``make signoff`` holds the derivative's final DEFs to those hashes.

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
  boundary. On release 5.0's layouts every path has at least +7.0 ps of
  hold, and +62.0, +34.5 and +5.5 ps of setup at 1.45, 1.55 and 1.65 GHz
  (flat timing runs), against +7.6 ps of hold on release 3.0's. On release 3.0's layouts every tile input's
  shortest path lay at least 9.2 ps above its minimum (``bc_valid`` of
  ``u_tile0``, tile-budget run), more than the 5 ps margin that the
  minimums keep for skew between the levels, and this was not measured
  again on release 5.0's layouts.
* On release 5.0's top, 8 of the 42 spare groups stand on global-route
  cells past the router's adjusted capacity, seven of them not any pin
  register's only group in reach (r0c2, r0c7, r1c4, r2c6, r2c7, r3c2 and
  r3c8; own spare-overflow check of the release build; release 3.0: 11 and
  ten). The detailed route is clean, and a change that takes one of their
  cells may find the wiring around it crowded.

Runs
----

Release 5.0's layouts are new at both levels. Their figures above come from
the release build, one ``make signoff`` on a clean checkout of commit
c5c0562 with an empty build folder, and from the runs below on that build.
Its final DEFs have the SHA-256 hashes of the run record's Final layouts by
hash, ``e930132c150586a3c7fd5cb58c4f7a8e76f7530578fc14e0fa033bd4d8b508c6``
for the tile and
``d8e4f29e17a883e597335b32f3874cbe24dcae667f3800f99f4c61aa00f58bd3`` for the
top. Figures marked as release 3.0's come from release 3.0's layouts and
were not measured again on the new ones. The Row-out port section follows
the interface note.

.. list-table::
   :header-rows: 1

   * - Run
     - What it is
   * - release sign-off runs
     - The block's whole sign-off under ``mma_top``, ``mma_top_1550`` and
       ``mma_top_1650`` in the release build, each reading the tile's run at
       its grade. All three end in SIGNOFF PASS with 29 checks passed,
       with setup at SS of +62.5, +35.0 and +11.9 ps, hold of +8.0 ps at FF
       and +22.2 ps at SS, and 228.8, 242.6 and 256.9 mW of workload power
       against the goals of 240, 255 and 270 mW. The registers' mean
       insertion is 257.1 ps at SS, 201.8 ps at TT and 173.4 ps at FF, and
       the port skew 12.4 ps. Port, gate and SRAM slacks are from their
       endpoint slacks in functional mode, and the block's IR drop and power
       from their reports.
   * - tile sign-off runs
     - The tile's whole sign-off under ``mma_tile``, ``mma_tile_1550`` and
       ``mma_tile_1650`` in the same build, each SIGNOFF PASS with 27
       checks passed, with setup at SS of +38.7, +24.2 and +5.5 ps and hold
       of +7.0 ps at FF.
   * - tree-stage and finish-stage logs
     - The layout logs of both levels in the release build: the chains, the
       memories' clock lead and the tile pins' arrival from the tree stage,
       and the cells, areas and utilization from the finish stage.
   * - tile's Liberty views
     - The tile's slow, typical and fast views, written by the release
       build's abstract stage, read as the hand-off manifest reads them.
   * - views checks
     - ``make views-mma_tile``, ``views-mma_top`` and their ``-1550`` and
       ``-1650`` runs in the own checks of the release build, which pass
       and read minimum periods of 603.9 ps (tile) and 571.3 ps (block)
       from the slow views.
   * - idle runs and power breakdowns
     - ``make idle-power-mma_top`` in the own checks of the release build,
       at 1.45, 1.55 and 1.65 GHz, which pass at 5.3, 5.3 and 5.2%.
   * - spare map and overflow check
     - ``make spares-mma_tile``, ``spares-mma_top`` and
       ``spare-overflow-mma_top`` in the own checks of the release build:
       18 and 42 groups, none used, and 8 groups on overflowing cells, a
       pending failure.
   * - scan-shift run
     - ``make scan-shift-mma_tile`` and ``scan-shift-mma_top`` in the own
       checks of the release build, on netlists written from the final DEFs
       of both levels, which shift through all 38 chains (765 to 1,206
       flops) and pass.
   * - flat timing runs
     - ``make flat-timing``, ``flat-timing-1550`` and ``flat-timing-1650``
       in the own checks of the release build, on the sign-off runs of both
       levels at each grade, which pass with +62.0, +34.5 and +5.5 ps of
       setup and +7.0 ps of hold over their four mode and corner sessions.
   * - release 3.0's runs
     - Release 3.0's release build, one ``make signoff`` on a clean checkout
       of commit 8ff3fe1, and the runs on it: the hand-off views and the
       hand-off clock script, the arrival probe, the views checks, the idle
       runs and power breakdowns, the flat timing runs, the tile-budget run
       and the spare map and overflow check. Release
       4.0's release build (a clean ``make signoff`` at 67b57da) rebuilt
       release 3.0's final DEFs byte for byte and gave the same sign-off
       figures, from which the comparisons with release 3.0 are taken.
