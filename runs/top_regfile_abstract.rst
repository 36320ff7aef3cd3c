Register file abstract
======================

The two register files (``u_op_queue.u_pred_file`` and
``u_op_queue.u_cmd_file``, fakeregfile_128x64) have 210 signal pins on M4 at
their west edge. Each pin is 24 nm long and 24 nm wide, and the pins repeat
every 0.144 um. The kit's abstract starts its 88 M4 supply strips at
x = 0.048 um, 24 nm from the pin ends, and its M4 obstruction at 0.1 um. For
105 of the 210 pins a strip corner lies within the end-of-line keep-out of
the pin's east end, which reaches 48 nm ahead and 24.25 nm to each side on
M4. A via from M5 needs a 46 nm M4 pad, so it reaches past the pin end unless
its cut stands within 1 nm of the macro edge. The nearest M5 tracks are 19 nm
and 2 nm inside the two files' edges. The layout is made with a copy of the
abstract whose strips start at 0.1 um, and sign-off is given that copy.

Routing on the kit's view
-------------------------

We made one attempt to route against the kit's abstract unchanged. The runs
were made on 2026-12-24 in a copy of the build folder, from the floorplan to
the detailed route, with the Makefile's register file abstract set to the
kit's file by a variable of that run (the ``-o`` options keep the copied
tile views and netlist)::

    make BUILD=<copy> -o abstract-mma_tile -o synth-mma_top route-mma_top THREADS=4

With today's flow the kit's view left 416 markers after the router's last
round, and extraction refused the shorts among them. The router had dropped
vias from M5 onto 128 of the 376 connected pins, and their pads and
minimum-area patches reached the strips. Of the 407 markers at the two
files' edges (163 at ``u_pred_file`` and 244 at ``u_cmd_file``), 393 lie
between 0.024 and 0.1 um east of the edge, between a signal wire and a
supply strip or the obstruction.

.. list-table::
   :header-rows: 1

   * - Rule
     - Layer
     - At the file edges
     - Elsewhere
   * - metal spacing
     - M4
     - 129
     - 0
   * - short
     - M4
     - 107
     - 0
   * - end-of-line keep-out
     - M4
     - 69
     - 4
   * - end-of-line spacing
     - M4
     - 66
     - 2
   * - corner spacing
     - M4
     - 23
     - 0
   * - cut spacing
     - V4, V5, V6
     - 13
     - 0
   * - end-of-line keep-out and spacing
     - M2
     - 0
     - 3

The floorplan now blocks V4 over the pin edge of each register file. The
blockage runs the file's full height, from 24 nm west of the edge to the
start of the M4 obstruction. The router then enters every pin on M4 from the
west and ends the wire at the pin end, and no via lands on a pin. M4 needed
no blockage beside the pin ends, since the wire ends stayed inside the pins.

Results
-------

The detailed route with the blockage had no marker. Each run from the
floorplan to the detailed route took 2 to 3 minutes at 4 threads, the
detailed route itself 28 s. Both results were repeated exactly by a second
run.

.. list-table::
   :header-rows: 1

   * - Abstract
     - V4 blocked
     - Markers
     - Setup at route (ps)
     - Hold at route (ps)
     - Rows used
   * - copy
     - no
     - 0
     - +31.2
     - +1.2
     - 62.3%
   * - kit
     - no
     - 416
     - not extracted (+12.9 at global route)
     - not extracted (0.0 at global route)
     - 62.8%
   * - kit
     - yes
     - 0
     - +11.3
     - +4.0
     - 62.8%

The kit's view changes the run from placement on (31,309 cells placed
against 31,216), and global route read the same figures with and without
the blockage. The worst setup path at route is an input port path
(``ld_data[41]`` to ``u_load_stage.input_data[41]``, +11.3 ps), not a
register file path. On the register files' own paths the kit's view with
the blockage lost nothing in setup, and about 3 ps of hold into the files at
FF.

.. list-table::
   :header-rows: 1

   * - Register file paths at route
     - Copy (ps)
     - Kit, V4 blocked (ps)
   * - setup into ``u_pred_file``, SS
     - +116.2
     - +129.0
   * - setup out of ``u_pred_file``, SS
     - +131.2
     - +140.3
   * - setup into ``u_cmd_file``, SS
     - +128.8
     - +134.0
   * - setup out of ``u_cmd_file``, SS
     - +192.3
     - +199.2
   * - hold into ``u_pred_file``, FF
     - +18.7
     - +15.2
   * - hold into ``u_cmd_file``, FF
     - +21.4
     - +18.7

Decision
--------

The kit's own view routes clean with the V4 blockage, so the copy and its
generator are gone. The layout and sign-off read the kit's abstract
unchanged, and the floorplan always draws the blockage. Note that the kit's
view itself puts strip corners within the keep-out of 105 pin ends, so the
wire on such a pin ends where the pin ends, beside a strip corner. The
router's checker counts no marker there, and the sign-off runs of the final
layout judge the routing and the macros with the kit's view (see the top's
back-end record).
