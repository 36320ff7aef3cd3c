Release 1.4 change: read turns in metal (eco1)
==============================================

Release 1.4 removes release 1.3's wait of LOADs behind a load stream, on
release 1.3's layouts, in the metal layers alone and at the top alone (plan,
First functional change). The change is one term and one register of the
load staging, made of seven spare cells of one group. The figures below come
from the build named in the README (section Release 1.4) unless a run below
says otherwise.

Base
----

``make eco1-base`` rebuilds release 1.3's top from the unchanged RTL and
scripts and stops unless its final DEF has the SHA-256 that
runs/spare_cells.rst gives. On the release build it printed::

    PASS build/mma_top/final.def is the base of runs/spare_cells.rst (7f1c93bd71d7c803)

The check fails on a record with a wrong hash, as seen on the real base
with the record's last digit changed::

    FAIL build/mma_top/final.def has SHA-256 7f1c93bd...c3ee67, not the base's 7f1c93bd...c3ee68

and ``make test-checks`` holds that case on a small DEF.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - e1
     - AO22 (``ld_ready``'s old data AND ``!read_turn``) on ``ld_ready``'s
       D pin, group r2c6
     - flow setup at the grade -26.6 ps: ``ld_valid`` through the 64-row
       compare, the OA331x1, the hold buffer ``hold11763`` (40 ps) and the
       AO22 (43 ps)
   * - e2
     - AO22 reads the hold buffer's input, the buffer left without load
     - -8.3 ps: the OA331x1 now drives 9 um to the group (73 ps)
   * - e3
     - AO22 on the OA331's C1, ANDed with the reset term, off the
       ``ld_valid`` path
     - flow setup +20.3 ps at the grade (the base's flow report +21.9 ps),
       the ``rst_n`` path through the AO22 +28.7 ps. Kept
   * - e4
     - first whole sign-off of e3's layout with a 13-run bench
     - the design check refused the bench, 13 runs of at most 12. The
       latency run now goes on with ``load_stream`` after a reset
   * - e5
     - a reader of the rule found a full staging that settles at one row
       and one LOAD in three edges (design review, row L1)
     - the turn also needs ``ld_ready`` high or the input register empty,
       one AOI21 of the same group. The bench's ``load_stream`` pins both
       full-staging cases, and fails on e3's RTL
   * - e6
     - e5's layout, whole sign-off without a row in runs/signoff.csv
     - 30 checks passed, record failed for want of a row. Every other figure
       is as in the release build

The stage
---------

The stage reads release 1.3's final database, finds each input net from the
load staging's named registers (``ld_ready``, ``read_landing``,
``stored_rows``, ``head_valid``, ``input_valid``), picks the spare group with
the least wire to those nets' drivers and to the OA331's C1 pin, the late
pins counting twice, and wires the term. From its log::

    ECO inputs: reset term net15627 of _38086_, stored_any _11549_, not read_landing _07052_, not head_free _21212_, not ld_ready _07063_, input_valid _11548_
    ECO group: r2c6 at (131.6, 42.6) um, weighted wire 91.4 um
    ECO clock: spare_r2c6_DFFHQNx1_0 on clock_leaf_42_clk, nearest sink 0.3 um

.. list-table:: Spares used, group r2c6 (staging, above the load SRAM)
   :header-rows: 1

   * - Spare
     - Function
   * - ``spare_r2c6_NAND2x1_0``
     - ``!(stored_any & !read_landing)``
   * - ``spare_r2c6_NOR2x1_0``
     - with ``!head_free``
   * - ``spare_r2c6_NAND2x1_1``
     - with ``read_turn_last``'s inverse
   * - ``spare_r2c6_AOI21x1_0``
     - ``read_turn``, with ``!ld_ready & input_valid``
   * - ``spare_r2c6_INVx1_0``
     - ``!read_turn``
   * - ``spare_r2c6_AO22x1_0``
     - reset term AND ``!read_turn``, into the OA331's C1
   * - ``spare_r2c6_DFFHQNx1_0``
     - ``read_turn_last``, clocked from ``clock_leaf_42_clk``

No other group is touched. The stage then routes, and a check compares every
net and every cell with the start (``scripts/check_eco_wiring.py``). 16 nets
changed: the seven new ones, three that lost a pin and were routed anew on
M2 to M4 (the reset term ``net15627`` and the group's two tie nets), and six
that gained a pin and kept their wires with a branch added (``_07052_``,
``_07063_``, ``_11548_``, ``_11549_``, ``_21212_`` and the clock leaf). The
seven new nets are routed on M2 to M4. ::

    layer     removed (um)  added (um)
    M2               10.54       45.38
    M3                9.11       34.40
    M4                9.32       15.59

    layers changed: M1 V1 M2 V2 M3 V3 M4
    PASS: 16 nets changed, all named by the change; no cell moved; nothing on M5 and up changed

The masks that change are therefore M1 to M4 and V1 to V3, seven in all. M1
changes only where new vias land on cell pins. Sign-off's frozen table holds
ports, pins, pin order, outline, placement, base layers, the clock tree and
every layer from M5 to M9, with the used spares as the only exception, and
passed with these figures::

    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=16

The change's picture (``make picture-mma_top_eco1``, runs/mma_top_eco1_change.png)
shows the used spares and the changed nets up to M4 around the group. Three
builds of the change (the release build, CI's on a clean clone and a
working build) gave byte-identical final DEFs, SHA-256
``e58eac0332a7ec9194bfc0dd16ccbafa35b3259af2a13595438207c3f243ce69``.

Base against change
-------------------

Sign-off of release 1.3's top (``mma_top``, ``mma_top_1550``) and of the
change (``mma_top_eco1``, ``mma_top_eco1_1550``), setup at SS and hold at SS
and FF. The worst path of each class is in runs/path_classes.txt.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - setup at 1.45 GHz
     - +50.4 ps
     - +50.2 ps
   * - setup at 1.55 GHz
     - +22.9 ps
     - +22.7 ps
   * - hold at SS
     - +21.4 ps
     - +21.4 ps
   * - hold at FF
     - +6.7 ps (``u_status.token_register``)
     - +5.4 ps (``op_row[178]``)
   * - flat timing across both levels, setup SS at 1.45 and 1.55 GHz, hold FF
     - +50.0, +22.5, +5.7 ps
     - +50.4, +22.9, +5.7 ps
   * - summed drop of both levels, 1.45 and 1.55 GHz
     - 2.59% and 2.76%
     - 2.59% and 2.76%
   * - power at TT, 1.45 and 1.55 GHz
     - 254.645 and 270.235 mW
     - 254.648 and 270.237 mW
   * - static drop, worst rail, 1.45 and 1.55 GHz
     - 2.168% and 2.312%
     - 2.168% and 2.312%
   * - control mutants killed, lines covered
     - 95%, 99.49%
     - 100%, 99.50%
   * - clock insertion and skew at SS
     - 255.9 ps, 24.1 ps
     - 255.9 ps, 24.1 ps
   * - registers
     - 7,063
     - 7,064
   * - wire
     - 881,186 um
     - 881,253 um

.. list-table:: Worst setup slack by path class at SS, ps (runs/path_classes.txt)
   :header-rows: 1

   * - Class
     - 1.3, 1.45 GHz
     - 1.4, 1.45 GHz
     - 1.3, 1.55 GHz
     - 1.4, 1.55 GHz
   * - broadcast to any tile
     - +159.4
     - +159.4
     - +114.9
     - +114.9
   * - row-read mux
     - +149.6
     - +149.6
     - +105.1
     - +105.1
   * - SRAM read
     - +156.3
     - +156.3
     - +111.8
     - +111.8
   * - SRAM write
     - +117.9
     - +117.8
     - +73.4
     - +73.3
   * - ``ro_ready`` enables
     - +50.8
     - +50.8
     - +23.3
     - +23.3
   * - gates on input pins
     - +58.0
     - +57.9
     - +30.5
     - +30.4
   * - input ports (``ld_valid`` to ``ld_ready``)
     - +54.1
     - +54.0
     - +26.6
     - +26.5
   * - output ports
     - +77.8
     - +77.9
     - +53.3
     - +53.4

In release 1.3 one control mutant survived, the 64-row compare stuck at 1,
which sign-off's own proof did not settle and the load-guard proof shows
unobservable. On the patched RTL sign-off proved the same mutant equivalent
(``mutants.csv``, number 94), so no control mutant survives. Of the draw's
mutants in the read turn, ``read_turn_last`` stuck at 1 was caught by the
override run and ``input_valid`` stuck at 1 in the turn's last factor by the
fill run.

The hold figure at FF moved because sign-off times each input port from the
register nearest the mean clock arrival, and the new register moved that
choice to a register whose clock arrives about 1.5 ps earlier at FF
(``u_broadcast.bc_row[99]``). Each of the 8,477 port paths in sign-off's
FF table lost 1.3 to 1.9 ps of hold (``op_row[178]`` went from +6.9 to
+5.4 ps). Of the 18,338 paths between registers none lost more than 0.2 ps.

Setup fell on the paths through the nets that gained a branch, by up to
10.8 ps, all with large margins: the load SRAM's write enable from
``stored_rows`` keeps +215.8 ps at 1.45 GHz, its address from
``input_valid`` +167.3 ps, and the ``ld_ready`` output +158.4 ps. Input
ports' setup moved by under 1 ps.

The spare flop adds one sink of about 1 fF to ``clock_leaf_42_clk``, whose 31
load-staging flops then see their clock 0.2 to 0.4 ps later at SS (282.2 to
283.5 ps before, 282.4 to 283.8 ps after, flow constraints at the grade). The
worst hold into them moved from +39.67 to +39.59 ps at FF and that out of
them stayed at +25.19 ps. The read-turn flop's data has +12.1 ps of hold at
FF and +201 ps of setup at SS on the flow's timing, and ``ld_ready``'s data
+26.6 ps of setup at the grade, its worst path now from ``rst_n`` through the
AO22.

Function
--------

The bench patch (``eco/mma_tb.patch``) restates the ``ld_ready`` check by
the interface note's read turns and keeps release 1.3's under
``+ld_rule=1.3``. Its ``load_stream`` case holds ``ld_valid`` high for 400
rows, fills the staging to 64 rows with the first LOAD just after the 64th
row, leaves a one-edge gap between two LOADs at full, and later streams
rows whose LOADs wait on rows in the SRAM.

.. list-table::
   :header-rows: 1

   * - Figure (``load_stream``)
     - Release 1.3 RTL, ``+ld_rule=1.3`` (``make load-stream-before``)
     - Release 1.4 (sign-off's bench)
   * - ``load_wait_max``, edges beyond the other issue rules
     - 63
     - 2
   * - ``load_rows_per_cycle``, rows per edge with a row offered
     - 0.46
     - 0.45
   * - workload, INT8 and INT16 MACs a cycle
     - 256 and 32
     - 256 and 32

``load_wait_max`` is the change's target (at most 3, sign-off goal). The
rows per offered edge fall a little. With rows streaming while LOADs wait on
the SRAM, each read turn costs the port one edge, where release 1.3 took a
row at every edge until the staging filled. Once the staging is full, both
phases of the case settle at one row and one LOAD every two edges, which
the bench checks. Release 1.3's RTL fails the bench's 1.4 rule at the first
read turn (``ld_ready 1 after edge 884, expected 0``), and the RTL without
the turn's last factor fails it at the full-staging case. The patched RTL's
mutants run under ``mma_top_eco1``, and the load-guard proof passes on the
patched copy with its bad inputs still failing (``make formal-eco1``).

Scan
----

The read-turn register is a spare DFFHQN, which has no scan input, so it
stays out of the chains. 31,775 of the block's 31,776 flops are scanned. The
register's state and the stuck-at faults of the four gates that feed it
(NAND2, NOR2, NAND2 and AOI21 of group r2c6) are not reached by scan, and
the AO22 and INV behind it are reached only through the register's own
value. This stays listed as open (signoff/pending, ``top_full_scan``).

Why the top's SLVT share rose in release 1.3
--------------------------------------------

Release 1.2's top had 9.4% SLVT cells and release 1.3's 12.3% (12.5%
without spares). We rebuilt release 1.2 from its tag (its final DEFs match
the hashes that its path-class record gives) and counted SLVT cells at each
stage of both builds with the flavor check.

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.2
     - Release 1.3, without spares
   * - synthesis
     - 1.8%
     - 0.9%
   * - place
     - 4.0%
     - 6.5%
   * - tree
     - 8.1%
     - 10.2%
   * - global route
     - 9.4%
     - 12.7%
   * - final
     - 9.4%
     - 12.5%

No SLVT setting changed between the tags, and the share caps (28% at
placement, 30% after) never bind, so the share is whatever the repairs take.
The gap opens at placement. Release 1.3's tile was laid out again for its
spares, and its Liberty views moved the tile's pin timing by up to about
30 ps (``scan_out`` up to 56 ps). The top's synthesis reads those views, so
release 1.3 started from a different and slower top netlist (-145.7 ps, TNS
-42.3 ns, against -137.7 ps and -33.1 ns). The placement's first setup repair
started at -303.8 ps on 1,266 ends against -252.6 ps on 1,042, and left 6.6%
SLVT against 4.3%. Of 861 more SLVT cells at the end, 924 are synthesized
logic cells that the repairs resized, around the memories and in the port
strip, on the queue slots, ``ro_data``, the load head data and the landing
registers. At global route release 1.3's hold repair met packed rows and put
in 55 hold buffers where release 1.2 put in 1,025, and won back setup with
1,750 threshold swaps. That adds about 0.4 point.

Trial builds of the top alone weigh the causes. The spares turned off in
release 1.3 gave 12.5%, the same as with them. With release 1.2's tile
views, four channels from 2.55 to 2.62 um gave 8.5 to 11.1% (mean 9.4%).
With release 1.3's tile views and no spares they gave 10.3 to 13.4% (mean
11.8%). The tile's new views are worth about 2.4 points on the mean, and
the rest lies within a scatter of about 1.5 points that small channel
changes bring. A cap that binds at placement would steady the share. Four
builds a set is a small sample, so both figures are rough.

What failed or went unchecked
-----------------------------

* e1, e2 and e4 above failed, and e5 replaced the rule that e3 was built on.
* ``load_rows_per_cycle`` is lower with the change, 0.45 against 0.46, in a
  stream that has room left while LOADs wait on the SRAM.
* The input ports' hold at FF fell by 1.5 ps with the port reference
  register (+5.4 ps worst).
* One flop is outside the scan chains.
* Where the bench cannot pin a LOAD's issue edge, it checks a low of
  ``ld_ready`` below the 64-row rule only as a single edge after a possible
  LOAD.
* The SLVT reading rests on four trial builds a set, which were not signed
  off.
