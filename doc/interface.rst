Figwort-MMA interface
=====================

Figwort-MMA accumulates outer products of two 256-bit vectors into a 1 KB
accumulator array (ZA) held in flops. It is driven by the core's vector unit
over three valid/ready interfaces on the block's south edge. This note gives
everything that can be seen at the ports, and is written so that a testbench
and a reference model can be built from it alone.

Ports
-----

All signals are synchronous to the rising edge of ``clk``. A transfer happens
on a rising edge at which valid and ready are both high.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - the one clock, 1.45 GHz (689.6 ps) in functional mode, or 1.55 or
       1.65 GHz (645.1 or 606.0 ps) in the 32-lane block's faster grades
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``op_valid``, ``op_ready``
     - in, out
     - 1
     - operand and command handshake
   * - ``op_col``
     - in
     - 256
     - column operand (``Zm``)
   * - ``op_row``
     - in
     - 256
     - row operand (``Zn``)
   * - ``op_col_pred``
     - in
     - 32
     - column predicate, one bit a byte
   * - ``op_row_pred``
     - in
     - 32
     - row predicate, one bit a byte
   * - ``op_cmd``
     - in
     - 24
     - command
   * - ``ld_valid``, ``ld_ready``
     - in, out
     - 1
     - row load handshake
   * - ``ld_data``
     - in
     - 256
     - row to be loaded
   * - ``ld_row``
     - in
     - 5
     - ZA row index of that row
   * - ``ro_valid``, ``ro_ready``
     - out, in
     - 1
     - row out handshake
   * - ``ro_data``
     - out
     - 256
     - stored row or status vector
   * - ``ro_tag``
     - out
     - 8
     - tag of the STORE or STATUS that produced the row
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, held low in functional mode; it may change only
       when the next two rising edges of ``clk`` are at least a cycle away
       from the change (at the 10 ns shift clock, any change between edges)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 38
     - scan chains: bits 0 to 31 are the tiles' (four per tile, tile p on
       bits 4p to 4p+3), bits 32 to 37 the top's own

Byte ``a`` of a vector is bits ``8a+7`` to ``8a``. Predicate bit ``a`` governs
byte ``a`` of its operand.

Accumulator array
-----------------

ZA is 32 rows of 256 bits, numbered 0 to 31. Software sees it through two
views.

* The 32-bit view has four tiles ZA0.S to ZA3.S, each 8 x 8 elements of
  32 bits. Row ``i`` of ZAk.S is ZA row ``4i+k``, and its element ``j`` is
  bits ``32j+31`` to ``32j``.
* The 64-bit view has eight tiles ZA0.D to ZA7.D, each 4 x 4 elements of
  64 bits. Row ``i`` of ZAk.D is ZA row ``8i+k``, and its element ``j`` is
  bits ``64j+63`` to ``64j``.

STORE and LOAD address ZA rows by their index 0 to 31, whatever view the
software has in mind.

After a reset the contents of ZA are undefined. Software must write every row
that it will read with ZERO or LOAD first. Reset does not clear ZA, because
its 8,192 flops have no reset, and a reset in the middle of an INT16 MOPA can
leave an element with some of its products added.

Commands
--------

Every operand transfer carries a 24-bit command in ``op_cmd``. The opcode is
in bits 23 to 21. Fields that a command does not use are ignored, and so are
the vectors and predicates of every command but MOPA.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Fields
   * - 0
     - NOP
     - none; completes with no effect
   * - 1
     - MOPA
     - bit 20 size (0 INT8 into 32 bits, 1 INT16 into 64 bits), bit 19 row
       operand signed, bit 18 column operand signed, bits 2 to 0 tile
       (bit 2 is ignored for INT8)
   * - 2
     - ZERO
     - bits 7 to 0 mask of 64-bit tiles
   * - 3
     - LOAD
     - none
   * - 4
     - STORE
     - bits 4 to 0 ZA row, bits 15 to 8 tag
   * - 5
     - STATUS
     - bits 15 to 8 tag
   * - 6
     - reserved
     - treated as NOP
   * - 7
     - CFG
     - bits 17 and 16 register, bits 15 to 0 data

MOPA
~~~~

INT8 into ZAk.S (k is bits 1 and 0 of the tile field) adds to element
``(i, j)``, for ``i`` and ``j`` from 0 to 7::

    ZAk.S[i][j] += sum over b = 0..3 of
                   Pr[4i+b] * Pc[4j+b] * R8[4i+b] * C8[4j+b]

``R8[a]`` is byte ``a`` of ``op_row`` and ``C8[a]`` byte ``a`` of ``op_col``,
each taken as signed or unsigned by its own command bit. ``Pr`` and ``Pc`` are
the row and column predicate bits (0 or 1).

INT16 into ZAk.D (k is the whole tile field) adds to element ``(i, j)``, for
``i`` and ``j`` from 0 to 3::

    ZAk.D[i][j] += sum over b = 0..3 of
                   Pr[8i+2b] * Pc[8j+2b] * R16[4i+b] * C16[4j+b]

``R16[h]`` is halfword ``h`` (bits ``16h+15`` to ``16h``). Only the even
predicate bit of each halfword counts, and the odd one is ignored.

The product and the sum are exact, and the result wraps to 32 or 64 bits in
two's complement. There is no saturation. An inactive product contributes
zero, so an element none of whose products is active keeps its value.

ZERO
~~~~

Mask bit ``k`` writes zero to every row of ZAk.D, that is every ZA row ``r``
with ``r mod 8 = k``. A mask of all ones clears the whole array. A mask of
zero writes nothing.

LOAD
~~~~

LOAD takes the oldest row received on the load interface and not yet used,
and writes it to ZA row ``ld_row`` as given with that row. The n-th LOAD since
reset takes the n-th load row since reset. A LOAD waits at the head of the
queue until its row has arrived, and every later command waits behind it.

STORE
~~~~~

STORE sends ZA row ``r`` on the row-out interface with the command's tag. The
row holds every command ahead of the STORE and none after it.

STATUS
~~~~~~

STATUS sends a status vector on the row-out interface with the command's tag.
The vector holds eight 32-bit words, word ``w`` in bits ``32w+31`` to ``32w``.

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 0
     - MOPA commands counted
   * - 1
     - ZERO commands counted
   * - 2
     - LOAD commands counted
   * - 3
     - STORE commands counted
   * - 4
     - STATUS commands counted
   * - 5
     - CTRL in bits 1 and 0, bits 31 to 2 zero
   * - 6
     - multiplier lanes per tile (32 or 16)
   * - 7
     - block identifier, ``0x4D4D4131``

Each counter counts the commands of its opcode, whatever their fields, that
are ahead of the STATUS, from the last reset or counter clear, while CTRL bit 1
is set. A STATUS is not counted in its own vector. Counters wrap at 32 bits.

CFG
~~~

.. list-table::
   :header-rows: 1

   * - Register
     - Name
     - Effect of a write
   * - 0
     - CTRL
     - bit 0 clock-gate override, bit 1 counter enable; data bits 15 to 2 are
       ignored; reset value 2
   * - 1
     - CLEAR
     - every counter is set to zero; the data are ignored
   * - 2, 3
     - none
     - ignored

The clock-gate override holds the clock gates of the pipeline stages open,
and with them the memories' clock gates and the tiles' clock gate. It
changes power alone, never a result. The gates that write the array, the
queue head and the staging registers are not affected by it.

Ordering
--------

Commands complete in the order in which they were accepted. Every result is
that of executing the commands one at a time in that order. In particular:

* MOPA then STORE of a row that the MOPA writes: the STORE sends the updated
  row.
* LOAD then MOPA on the loaded row: the MOPA adds to the loaded value.
* Two STOREs: their rows leave in command order, as do STOREs and STATUS.
* CFG in a stream: it acts after every command ahead of it and before every
  command behind it. A STATUS right after a CFG that clears the counters reads
  zero counts, and a STATUS right before it reads the counts from before.
* Load rows may arrive before or after their LOAD commands, in any
  interleaving with operand transfers. Only their order among themselves
  matters.

Throughput and latency
----------------------

With ``LANES`` multiplier lanes a tile, one INT8 MOPA issues every
``32/LANES`` cycles and one INT16 MOPA every ``64/LANES`` cycles, back to
back into the same tile with no bubble. These cycles are the MOPA's phases.
ZERO, LOAD, STORE, STATUS, CFG and NOP issue in one cycle each. The operand
queue accepts one entry a cycle while it has room, so ``op_ready`` stays high
under a sustained stream of single-cycle commands while the store staging
holds no rows. The block is built at two sizes, which differ only in the
figures below and the latencies that follow from them.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mma_top``
     - ``mma_top_l16``
   * - ``LANES``
     - 32
     - 16
   * - phases of an INT8 MOPA
     - 1
     - 2
   * - phases of an INT16 MOPA
     - 2
     - 4
   * - INT8 multiply-accumulates a cycle (``8 * LANES``)
     - 256
     - 128
   * - INT16 multiply-accumulates a cycle (``LANES``)
     - 32
     - 16
   * - STATUS word 6
     - 32
     - 16

Latency is counted in rising edges from the edge ``E0`` at which a command is
accepted. In the first five rows the queue is empty and nothing else is in
flight. In the last four a STORE is accepted at ``E0``, one edge after the
commands named, which were accepted one an edge into an idle block, and its
row is transferred with ``ro_ready`` high.

.. list-table::
   :header-rows: 1

   * - Event
     - ``mma_top``
     - ``mma_top_l16``
   * - command leaves the queue (issue)
     - ``E1``
     - ``E1``
   * - ZERO or LOAD writes ZA
     - ``E6``
     - ``E6``
   * - last phase of an INT8 MOPA writes ZA
     - ``E6``
     - ``E7``
   * - last phase of an INT16 MOPA writes ZA
     - ``E7``
     - ``E9``
   * - STORE or STATUS row first shown with ``ro_valid`` high
     - after ``E8``, transferred at ``E9`` if ``ro_ready`` is high
     - the same
   * - STORE row behind an INT8 MOPA
     - ``E9``
     - ``E10``
   * - STORE row behind an INT16 MOPA
     - ``E10``
     - ``E12``
   * - STORE row behind an INT16 MOPA and an INT8 MOPA
     - ``E10``
     - ``E13``
   * - STORE row behind eight INT8 MOPAs
     - ``E9``
     - ``E17``

A command updates ZA at most ten cycles after it leaves the queue.

Behind other commands a command issues one edge after the last phase of the
command ahead of it, with these exceptions:

* A LOAD waiting for its row issues two edges after the row's transfer.
* LOADs whose rows have gone into the load staging SRAM issue at most one
  every two edges. Load staging gives the bound on their wait while load
  rows keep arriving.
* A STORE or STATUS waiting for a store staging slot issues two edges after
  the row-out transfer that frees one.
* While the store staging holds rows, a STORE or STATUS issues only at an
  edge that the pacing toggle allows, so it and the commands behind it can
  wait one edge more (see Store staging).
* The queue SRAM path adds no edge.

A STORE or STATUS row can first be taken at the eighth edge after its issue
edge, or later if rows ahead of it are still waiting on the row-out
interface. Rows that find the store staging empty leave one a cycle while
``ro_ready`` is high, and rows that wait in it leave as Store staging
describes.

Handshakes
----------

``op_ready`` and ``ld_ready`` are driven from registers. After each edge,
``op_ready`` is high exactly when the operand queue holds fewer than 128
entries, counting the transfers and the issue of that edge. ``ld_ready`` is
high exactly when the load staging holds fewer than 64 rows not yet taken by
a LOAD (the 64-row rule), except after a read turn of the load staging, when
it is low (see Load staging). A STORE or STATUS holds one of the 64 slots
of the store staging from its issue edge to the edge after its row is taken.
It waits at issue while all 64 are held, so ``op_ready`` can fall while
``ro_ready`` is held low.

``ro_valid``, ``ro_data`` and ``ro_tag`` are driven from registers and hold
their values while ``ro_valid`` is high and ``ro_ready`` is low. ``ro_ready``
is used in the same cycle, unregistered, so back-to-back rows leave one a
cycle while it is held high. A row is never shown twice.

Load staging
------------

Load rows wait in the load staging until their LOADs take them. A row taken
at an edge spends the next cycle in an input register. At the edge that ends
that cycle it moves to the head register if no other row is held behind the
head register and the head register is free, and otherwise it is written
into the staging SRAM. The head register holds the oldest row, which the next
LOAD takes at its issue edge. The head register is free in a cycle when it is
empty or when a LOAD takes its row at the edge that ends the cycle. The SRAM
has one port. At each edge it writes the row in the input register, or, with
the input register empty and the head register free, reads the oldest row
that it holds. A read row reaches the head register at the next edge, and no
other read starts until it has.

A write has the SRAM ahead of a read, and while rows arrive one an edge the
input register is never empty. Under the 64-row rule alone the SRAM would
then read only when the arrivals pause or the staging is full. The staging
therefore lowers ``ld_ready`` for single edges, the read turns, so that the
input register drains. An edge ``E`` is a read turn when, in the cycle that it
ends, the head register is free, at least one row is in the SRAM, no SRAM
read is in flight, the edge before ``E`` was not a read turn, and
``ld_ready`` is high or the input register is empty. ``ld_ready`` is low
after a read turn. After any other edge it follows the 64-row rule. The
last condition leaves out the one case in which a turn gains nothing: with
``ld_ready`` low and a row in the input register, that row is written at
``E`` and no row follows it, so the input register is empty for the next
edge anyway. From this follows:

* ``ld_ready`` falls below the 64-row rule only after a read turn, so only
  after a LOAD has taken the head row while rows remain in the SRAM. It never
  falls for two edges running for this reason. With no LOAD taking rows the
  head register stays full, and ``ld_ready`` follows the 64-row rule alone.
* Once the head register is free with rows in the SRAM, the SRAM read starts
  within two edges, also under a stream of one row an edge. At the first
  read turn ``E`` the row taken at ``E`` is written at ``E+1``, no row is
  taken at ``E+1``, and the read starts at ``E+2``. ``E+2`` is itself a read
  turn, since the head register is still free and the read is not yet in
  flight, so under a stream ``ld_ready`` is low after ``E`` and ``E+2`` and
  high after ``E+1``.
* The read row is in the head register after ``E+3``, so a LOAD whose row is
  already held issues at most three edges later than the other rules allow
  (one edge after the last phase of the command ahead, and two edges after
  its row's transfer). Under a stream, LOADs that each find their row in the
  SRAM issue one every four edges at the slowest.
* Read turns are never adjacent, so while fewer than 64 rows are held and
  ``ld_valid`` stays high, the port takes a row at least every two edges.
  With a LOAD waiting for every held row, the staging settles into an
  alternation of one SRAM write and one read, in which the port takes one
  row and one LOAD issues every two edges, also when the staging was full
  before the LOADs began.

Releases 1.3 and earlier differ only in having no read turn, so a LOAD whose
row was in the SRAM waited there until the load stream paused or the staging
held 64 rows.

The read turn's condition counts the rows in the SRAM alone. The 64-row rule
counts every row received and not yet taken by a LOAD, wherever it is held.
A LOAD's issue edge shows at the ports only through its effects, a
STORE of the loaded row for example, so a testbench replays the staging by
these rules where it can pin every LOAD's issue edge, and elsewhere checks
that a low below the 64-row rule lasts one edge and follows an edge at
which a LOAD may have taken the head row while a newer row was held.

Store staging
-------------

Rows of STOREs and STATUSes leave the block through the store staging. A move
of a ZA row to the vector unit is a STORE, since no other command sends a ZA
row out. Every STORE or STATUS holds a slot from its issue edge (see
Handshakes), so the staging never holds more than 64 rows.

A row reaches the staging at its arrival edge, seven edges after its issue
edge, and nothing can hold it on the way. A row that arrives with the staging
empty and the row-out registers free (``ro_valid`` low, or ``ro_ready`` high)
is loaded into the row-out registers, so it can first be taken at the eighth
edge after issue. Any other row is written into the staging SRAM. The SRAM has
one port, and a write has it ahead of a read. A read starts at an edge at
which the SRAM holds a row, no row arrives, no read is landing and the row-out
registers are free, and its row is loaded into the row-out registers at the
next edge. The staging holds rows while its SRAM holds a row or a read is
landing.

Pacing
~~~~~~

An edge can issue a STORE or STATUS only when the pacing toggle is high in
the cycle that the edge ends, or the staging held no rows in the cycle before
that one. Issue sees the staging a cycle late because the flag reaches it
through a register. The toggle is a register on the ungated clock of issue,
with no enable, and it inverts at every edge of ``clk``. A reset holds it low
after the edges ``E3`` to ``En+3`` (see Reset) and it is high after
``En+4``, so while rows are held STOREs and STATUSes can issue at ``En+5``,
``En+7`` and every second edge after. After scan shift its value is the one
shifted in until the next reset, and either value gives the bounds below.

With the staging empty, STOREs and STATUSes issue one an edge as in release
2.0, and their rows pass straight through one an edge. Rows issued under the
rule arrive at edges of one parity, so every edge between two of them can
start a read, and held rows leave one every two edges while ``ro_ready`` is
high, whatever commands come between the STOREs. Results, order, tags and
every other rule are unchanged.

A reset empties the staging, frees every slot and drops every row issued,
held or shown, except a row taken at ``E0``. The flag's register has no reset
pin and is low after ``E4``, one edge after the staging is emptied, so pacing
starts again only when a row is held after the reset.

Waits on the row-out port
~~~~~~~~~~~~~~~~~~~~~~~~~

An edge is a wait when, in the cycle that it ends, ``ro_valid`` is low,
``ro_ready`` is high and a row is held. A row is held in every cycle after
its arrival edge until it is taken, except while it is in the row-out
registers. With ``ro_valid`` low these are exactly the rows in the
SRAM and the one landing from a read. A wait run is a series of consecutive
edges that are all waits. The testbench's ``store_stream`` run reports the
longest as ``FIGURE store_wait_max``, which sign-off reads as
``bench_store_wait_max``.

The issue edge is not seen at the ports. It is at least one edge after the
command is accepted, or later under the rules of Throughput and latency. A
row that goes straight to the row-out registers shows its issue edge exactly,
since ``ro_valid`` is high after its arrival edge. A testbench that cannot
pin an issue edge counts with the earliest that these rules allow. That can only
add waits, so the figure it measures is never below the true one.

Let ``X`` be an edge at which a row is written into the SRAM of an empty
staging, which is the arrival edge of a row that finds no row held and
``ro_valid`` high with ``ro_ready`` low. Each wait run belongs to the last
``X`` before it, and with the pacing:

* every wait run that starts before ``X+10`` ends by ``X+11``, so no run is
  longer than 10 edges (``X+2`` to ``X+11``);
* every wait run that starts at ``X+10`` or later lasts at most 2 edges.

A run that starts at ``X+8`` or ``X+9`` can still last 4 or 3 edges, so the
2-edge bound holds only from ``X+10``.

The first bound comes from rows issued before issue saw a held row, which
are not paced. The row-out registers are full with ``ro_ready`` low at ``X``,
so the first wait can come at ``X+2``. Rows issued at ``X-6`` to ``X+1``
arrive at ``X+1`` to ``X+8``, and each of them blocks a read. Issue first
sees the held row in the cycle that ends at ``X+2``, and if the toggle allows
that edge, its row arrives at ``X+9``. The read starts at ``X+10`` and its
row is loaded at ``X+11``. The bound is thus the seven edges of the row path,
one for the flag's register and two for the read.

For the second, take a run that starts at edge ``t`` after ``X+9``. At
``t-1`` the row-out registers were free, no read was landing, and only rows
issued under the pacing arrive. If no row arrived at ``t-1``, a read started
there and its row is loaded at ``t``. Otherwise no row arrives at ``t``, the
read starts at ``t`` and its row is loaded at ``t+1``.

Cost of the pacing
~~~~~~~~~~~~~~~~~~

The pacing slows issue while rows are held. A STORE or STATUS that reaches
the head at an edge that the toggle forbids waits one edge, and every command
behind it waits too. A repeating group of commands that takes an odd number
of edges loses one edge a group, and a group of even length loses nothing.
A STATUS in a MOPA stream costs at most one edge.

.. list-table::
   :header-rows: 1

   * - Group, repeated while rows are held
     - ``mma_top``
     - ``mma_top_l16``
   * - STORE, INT8 MOPA
     - 2 edges
     - 4 edges instead of 3
   * - STORE, INT8 MOPA, INT8 MOPA
     - 4 edges instead of 3
     - 6 edges instead of 5
   * - STORE, INT16 MOPA
     - 4 edges instead of 3
     - 6 edges instead of 5

The pacing also changes the row-out rate while rows are held. Held rows leave
at edges of one parity. An edge with ``ro_ready`` low and ``ro_valid`` high
delays the row shown by one edge, and when a paced row arrives at the next
edge the next read is delayed as well, so the edge costs two. An edge with
``ro_ready`` low and ``ro_valid`` low costs nothing. Under a periodic
``ro_ready`` pattern of even period the cost therefore depends on how the
pattern falls against the toggle. Without the pacing, a long STORE stream
with rows held fills the 64 slots and runs at the rate that freed slots
allow. Rows out an edge in a long STORE stream with rows held at every edge,
for the two phases of the toggle:

.. list-table::
   :header-rows: 1

   * - ``ro_ready``
     - Pacing
     - No pacing
   * - toggling every edge
     - 2/7 or 1/2
     - 1/2
   * - low one edge in 6
     - 1/3 or 1/2
     - 1/2
   * - low one edge in 16
     - 7/16 or 1/2
     - 1/2
   * - low one edge in 7
     - 3/7
     - 0.37
   * - low at 10% of edges, at random
     - 0.46
     - 0.405

Held rows leave only at every second edge, so a wait run of 2 edges can occur
where release 2.0, running on its slots, waits 1 (``ro_ready`` low for 100
edges in the table below).

Releases 2.0 and earlier have no pacing. There, a stream of back-to-back
STOREs writes the SRAM at every edge once a row is held, so ``ro_valid`` can
stay low with ``ro_ready`` high for up to about 64 edges while rows are held.

Cycle model
~~~~~~~~~~~

``model/store_pacing.py`` models issue, the row mux delay, the staging and
the row-out registers, with and without the pacing, from these rules. It
checks that no row is lost, shown twice or reordered, that the port-level
and the internal definitions of a held row give the same waits, and that both
bounds hold, in the cases of the table and 2,000 random runs. With
``--explore`` it also searches every reachable state under any ``ro_ready``
sequence, any mix of commands and empty queue heads. The search finds a
longest run of 10 edges, onset runs ending at ``X+11`` and later runs of 2
edges, so every bound is reached. It exits non-zero on a failure, and
``--bound-without-pacing`` holds the rule of release 2.0 to the bounds, which
fails.

The table below and the rates of the section above come from
``python3 model/store_pacing.py --explore``, at 32 lanes. With
``--lanes-package rtl/mma_lanes_pkg_l16.sv`` the model runs at 16 lanes,
where the search reaches the same three bounds. The steady row-out rates are
taken over edges 2,000 to 6,000 of an endless STORE stream, and the MOPA
rates over 96 edges of a repeating mix that starts with 60 rows held. Each
case of the table starts with the staging empty, runs its ``ro_ready``
pattern from the first edge until every row has left, and is run with either
value of the toggle. Two figures are given where
the values differ, and one where they agree. Rows out counts rows taken at
edges with ``ro_ready`` high and a row held, over those edges, as
``FIGURE store_rows_per_cycle`` does. The periodic and random patterns
follow a low of 20 edges, and the command mixes run with single-edge drops at
eleven points and lows of 6 and 20 edges.

.. list-table::
   :header-rows: 1

   * - Case
     - Wait max, no pacing
     - Wait max, pacing
     - Rows out, no pacing
     - Rows out, pacing
   * - STOREs, ``ro_ready`` low for one edge
     - 64
     - 10
     - 0.42
     - 0.49
   * - STOREs, single-edge drops at several points
     - 20
     - 10
     - 0.40
     - 0.49
   * - STOREs, ``ro_ready`` low for 20 edges
     - 45
     - 2
     - 0.44
     - 0.50
   * - STOREs, ``ro_ready`` low for 100 edges
     - 1
     - 2
     - 0.50
     - 0.50
   * - STOREs, ``ro_ready`` toggling every edge
     - 1
     - 1
     - 0.86
     - 0.62 or 0.98
   * - STOREs, ``ro_ready`` low one edge in 6
     - 5
     - 5
     - 0.59
     - 0.41 or 0.60
   * - STOREs, ``ro_ready`` low one edge in 16
     - 15
     - 10
     - 0.52
     - 0.47 or 0.53
   * - STOREs, ``ro_ready`` low at 10% of edges
     - 14
     - 2
     - 0.44
     - 0.50
   * - STORE alternating with INT8 MOPA, ZERO or an empty head
     - 2
     - 2
     - 0.50
     - 0.49
   * - STORE with INT16 MOPA, two INT8 MOPAs or two NOPs
     - 2
     - 2
     - 0.35
     - 0.46 or 0.48
   * - STORE and STATUS alternating
     - 20
     - 10
     - 0.44
     - 0.49
   * - STOREs one an edge, ``ro_ready`` high
     - 0
     - 0
     - none held
     - none held

Reset
-----

``rst_n`` is synchronous. Let ``E0`` be the first rising edge that samples it
low and ``En`` the last.

* An operand or load transfer at ``E0`` is discarded with the rest of the
  state in flight. A row taken on the row-out interface at ``E0`` has been
  delivered. ``op_ready``, ``ld_ready`` and ``ro_valid`` are low after ``E0``.
* Every control register of the block is reset at the edges ``E3`` to
  ``En+3``. The reset passes through three register stages, the same number on
  every branch. Three registers have no reset pin and take defined values
  from their data inputs within the reset. The load staging's record of the
  last read turn (``read_turn_last``) is low from the edge after the
  staging's count of SRAM rows clears, so it never delays the rise of
  ``ld_ready``. Issue's copy of the store staging's held flag and the store
  pacing toggle follow the rules of Store staging.
* ``op_ready`` and ``ld_ready`` rise after ``En+4``. The first transfer can
  therefore happen at ``En+5``.
* The minimum reset length is one edge: ``rst_n`` low at a single rising edge
  clears the whole block. Queues, staging, counters and CTRL return to their
  reset values. ZA is left undefined.
* From power-up the outputs are undefined until ``E0``, and follow these
  rules from then on.
