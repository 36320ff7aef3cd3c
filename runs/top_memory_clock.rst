Memory clock taps
=================

The eight memories need 50 ps of hold on every input at every corner, and
their clock pins were hung on the nearest register branch of the tree, so
they were clocked with their registers. A register's clock-to-output at FF
(about 35 ps) and a short wire fell short of that hold, and repair laid
about 1,300 to 1,600 hold buffers on the memories' data, address and enable
pins. The top's rows came out at 63.9% against 62%.

Each memory clock pin now has a branch of its own that reaches it about
45 ps ahead of the registers' mean at SS (``memory_clock_lead``). The branch
is a chain of BUFx12f, the first beside a buffer pin of the tree and one
more for every 50 um to the memory, so that the tree sees one more buffer
input and no long wire. The tree stage picks the tap whose estimated arrival
lands nearest the target, measures the lead at the memory, corrects its
estimate and tries other taps for up to eight rounds, and stops with an
error if any memory ends less than 25 ps ahead at SS. A first version hung a
buffer beside the memory on a far tap's net. The design review found that
this hung up to 137 um of new wire on tree nets, made 1,416 registers up to
15 ps later and gave leads of 11 to 31 ps at FF. The chains replaced it.

Before and after
----------------

Both runs are the top at the final outline (channels of 2.48 um, tile of
57 rows) from the same placement, with the same tile views, through the ECO
and finish stages, on 2026-12-24. Before is the earlier tree stage, which
hangs the memories on their nearest register branch. Timing is from the
flow's own extraction, with the memories' typical-only views and their
10% derate, so the memory figures are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - hold buffers, all
     - 10,211
     - 8,072
   * - hold buffers in chains that end at a memory pin
     - 1,297
     - 143
   * - standard-cell area of the top
     - 5,815 um2
     - 5,636 um2
   * - rows used in the south region
     - 64.3%
     - 62.3%
   * - memory clock lead at SS (FF)
     - about 0
     - 35 to 55 ps (28 to 44 ps)
   * - worst setup into a memory, SS
     - +39.0 ps (store staging)
     - +38.0 ps (store staging)
   * - worst setup out of a memory, SS
     - +109.9 ps (``u_row_w``)
     - +140.4 ps (``u_row_w``)
   * - worst hold into a memory, FF
     - +12.3 ps (``u_row_e``)
     - +32.6 ps (``u_cmd_file``)
   * - setup and hold of the block at the flow's last step
     - +37.7 ps, +3.5 ps
     - +39.1 ps, +6.7 ps

By memory, setup at SS into and out of each memory:

.. list-table::
   :header-rows: 1

   * - Memory
     - Into, before (ps)
     - Into, after (ps)
     - Out, before (ps)
     - Out, after (ps)
   * - ``u_load_sram``
     - +58.9
     - +86.2
     - +174.4
     - +292.4
   * - ``u_cmd_file``
     - +126.4
     - +95.1
     - +200.1
     - +288.8
   * - ``u_col_e``
     - +85.4
     - +64.8
     - +195.3
     - +302.7
   * - ``u_col_w``
     - +105.0
     - +49.6
     - +141.0
     - +235.8
   * - ``u_pred_file``
     - +124.1
     - +91.6
     - +129.8
     - +247.1
   * - ``u_row_e``
     - +112.1
     - +77.5
     - +112.1
     - +150.5
   * - ``u_row_w``
     - +87.0
     - +74.2
     - +109.9
     - +140.4
   * - ``u_store_sram``
     - +39.0
     - +38.0
     - +191.8
     - +285.5

The reads gain about the lead and more, since their capturing registers no
longer wait behind hold buffers, and the writes lose up to 55 ps but keep at
least 38 ps. Most of the remaining hold buffers sit between registers,
where the tree's 20 ps of skew and 5% of OCV on about 290 ps of insertion
delay leave short paths short. Their count moved by up to 2,000 between runs
that changed only the channel width, so it is not a figure of this change.

Utilization
-----------

Seven runs that changed only the channel between the tiles, from 2.41 to
2.49 um, ended between 5,557 and 5,754 um2 of standard cells, which is
about 0.7 points of utilization either way. The channel of 2.48 um gave
62.3%, inside half a point of the target; 2.44 um gave 61.2% and 2.49 um
62.7%. The run repeats exactly at a fixed thread count, so the outline is
held at 2.48 um.

Not checked here
----------------

The figures above are from the flow's extraction. The sign-off run of the
final layout is in the top's back-end record. The memories' clock pins are
not registers, so the skew reports leave them out; the tree stage prints
each memory's lead at SS and FF in its log.
