Design review
=============

The architecture plan was reviewed before design work by readers who had no
part in it and had only the requirements and the plan. They worked concrete
cases through it and reported faults that they could show. A second round of
cases, also from the plan alone, followed. The plan was fixed as the table
says. The last column names the test or run that covers each case. A case
whose cover has not run yet says so.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Two STOREs back to back with ``ro_ready`` high. If ``ro_ready`` is
       registered at the pin, the output register learns of the transfer one
       edge late, so row A is shown and taken twice, or the rate halves.
     - serious
     - ``ro_ready`` is the one input not registered at the pin. It drives the
       row-out register enables and the staging pop directly, with about
       390 ps.
     - bench runs ``test=burst`` (80 rows with ro_ready held high, one a
       cycle, no duplicate, then random ro_ready) and ``test=mix_control``;
       the path is timed in the top's sign-off, which passes
   * - S2
     - The CFG clock-gate override forces every gate open, then a MOPA into
       ZA0.S. Rows 1 to 3 of every tile load row 0's adder output, and the
       queue head and staging reload every cycle.
     - serious
     - Gates that act as write enables (array rows, queue head, staging) are
       never forced. The override reaches only pipeline-stage gates whose
       registers hold don't-care data when invalid.
     - bench run ``test=override`` (override set and cleared in mid-stream,
       all 32 rows stored bit-exact)
   * - S3
     - ``rst_n`` sampled low at E0 with ``op_valid`` high. Through a pin
       register and a two-stage tree ``op_ready`` falls only after E3, so three
       transfers are accepted and dropped. With a one-cycle reset a STORE row
       in a tile read register can reach the row mux after the top's tags
       were cleared.
     - serious
     - ``op_ready``, ``ld_ready`` and ``ro_valid`` take ``rst_n`` from the pin.
       Every reset branch has three register stages, so both levels leave reset
       on one edge. The transfer at E0 is discarded. The minimum reset length
       is one edge (Figwort-MMA interface, Reset).
     - bench runs ``test=reset`` with two seeds, the second from a random
       start, and the four-state reset check (see the reset cases below);
       sign-off's gate-level runs of every bench run from random starts,
       passed at both levels
   * - S4
     - The head waits on a LOAD with no staged row. Two entries pair into the
       SRAM and a STORE waits alone in the pairing buffer. When the load row
       arrives and the head drains, the STORE never issues, and the neighbor,
       waiting for that row, sends nothing more.
     - serious
     - The head fills in entry order from the SRAM, then the pairing buffer,
       then the input. An input bypasses only when both are empty.
     - bench run ``test=stall`` (the directed sequence with one to eight
       MOPAs behind the blocked LOAD, and random head stalls)
   * - S5
     - INT16 into ZA0.D with phases split by element needs 32 lane products
       for elements 0 and 1, but only 16 lanes sit under lanes 0 to 3. About
       460 to 580 wires would cross the middle of the tile.
     - serious
     - Phases are split by product. In each phase every 64-bit element adds
       two of its four halfword products using the lanes under its own two
       32-bit lanes, so no column data leaves its 64-bit slice.
     - INT16 cases in ``test=arith`` and the mixed runs, bit-exact; the tile's
       placement read for congestion at its middle (none found, tile placement
       record)
   * - S6
     - STORE (tag 1) then STATUS (tag 2). The STORE's row reaches staging about
       eight cycles after issue, while a STATUS built at issue is ready at once
       and overtakes it.
     - serious
     - STATUS travels the pipeline with the latency of a STORE and joins the
       row mux as a ninth source.
     - bench run ``test=order`` (STORE then STATUS back to back, tag order)
   * - S7
     - A tile sized at 68% of its first netlist ends at 73 to 84% once scan,
       the tree and repair are added. The planned stack also gave a 1.24:1
       outline.
     - serious
     - Utilization is counted on the final layout. The outline is sized from
       the scan netlist's area times the growth measured at the first
       placement and tree, and the aspect ratio is solved exactly.
     - the floorplan check on each placed and final layout; the final tile
       came out at 67.2% with a growth of 1.16, the top at 63.9% (listed
       as pending against 62%)
   * - S8
     - About 2.1 to 2.4 W/mm2 in the sustained run. A 2% share of the drop
       for the top is too little, since a comparable top read 2.7% with one
       feed point a bump.
     - serious
     - The 3% is shared as 2.5% at the top and 0.5% in a tile, with feed points
       spread over each bump's pad.
     - sign-off's ir check at each level (tile 0.42%, top 2.43%) and the
       hierarchy check's sum of the worst rails, 2.85% against 3%
   * - S9
     - With ``scan_en`` held at 1 the flow's timer passes no edge through a
       clock gate, so shift-mode hold behind the gates is never repaired.
     - serious
     - The flow's constraints leave ``scan_en`` free. Only the sign-off
       ``shift`` mode holds it at 1.
     - sign-off slack in ``shift`` at the fast corner (+6.6 ps at the tile,
       +3.4 ps at the top), and the scan-shift simulation through every chain
       of both levels
   * - M1
     - INT16 at 16 lanes writes its last phase at cycle 9, so the latency
       margin is one stage, not four.
     - minor
     - Latency is counted to the last phase.
     - bench run ``test=latency`` (idle STORE taken exactly at E9, and a
       STORE right behind each kind of command)
   * - M2
     - About 1,700 SRAM inputs need hold buffers for the macros' 50 ps hold,
       missing from the top's cell budget.
     - minor
     - Counted in the top's cells and channel widths.
     - top layout: about 1,600 hold buffers at the SRAM inputs in the last
       repair, rows at 63.9% (top back-end record)
   * - M3
     - The loop budget is about 530 ps, not 560, once the scan flop's
       clock-to-output and the 4:1 row select are counted.
     - minor
     - The first tile synthesis reads the T4 paths against 530 ps.
     - tile trial synthesis (about 518 ps of loop logic) and the tile's
       sign-off, setup +13.4 ps at SS
   * - M4
     - The 128-bit read-port fallback halves the row-out bypass rate.
     - minor
     - Stated in the plan. The fallback is not used unless M7 overflows.
     - top global route: M7 did not overflow, so the full read port stays

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An INT16 MOPA has written phase 0 when reset clears phase 1. The
       element holds half its products. The plan did not say whether ZA is
       cleared, kept or undefined, and a bench that starts from zeros hides it.
     - serious
     - ZA is undefined after reset until ZERO or LOAD writes each row
       (Figwort-MMA interface, Accumulator array). The model tracks defined
       rows, and the bench zeroes or loads every row after each reset.
     - bench runs ``test=reset``, which zero or load every row after each
       reset, and the model, which never compares an undefined bit;
       sign-off's gate-level runs from random starts
   * - R2
     - STATUS followed at once by a CFG that clears the counters. If CFG
       acts at issue and STATUS reads live counters at the row mux, STATUS
       returns cleared counts and counts later MOPAs.
     - serious
     - CFG writes and counter events travel a token pipeline with the
       latency of a STORE and act at the row-mux stage, where STATUS samples.
     - bench run ``test=order`` (STATUS right before and right after a CFG
       CLEAR and a CTRL write)

Clock structure
---------------

The change that clocks the memories ahead of their registers was read by a
reader who had no part in it, with the requirements and the plan first.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Each memory's buffer stood beside the memory and hung on a far tree
       net, so up to 137 um of new wire loaded the tree. Of the registers,
       1,416 came up to 15 ps later, and a tapped net's slew reached 66.6 ps
       at TT against 60 ps.
     - serious
     - The branch is a chain of buffers, the first beside the tap and one
       more every 50 um, so the tree sees one buffer input and no long wire.
     - the top's sign-off run (clock slew at TT, skew and timing at SS, TT
       and FF) and the flat run across both levels
   * - C2
     - The lead was not controlled: a buffer and its wire took 27 to 34 ps
       against the 15 ps assumed, and the leads at FF were 11 to 31 ps.
     - serious
     - The tree stage measures each memory's lead, corrects its estimate and
       tries other taps for up to eight rounds, and stops with an error below
       25 ps at SS.
     - the tree stage's lead check, which prints each memory's lead at SS and
       FF in its log (35 to 55 ps and 28 to 44 ps on the final layout)
   * - C3
     - The plan said the tree balances the SRAM clock pins, and the channel
       between tiles changed with no reason given.
     - minor
     - The plan's Clocking section states the lead, and the channel has its
       own change and reason in the plan's outline.
     - plan, Clocking and RTL freeze and outline; the top's memory clock run
       record
   * - C4
     - A memory with no early tap within reach fell back silently, and a clock
       with no tree buffer gave a bare Tcl error.
     - minor
     - Taps are chosen over the whole tree by estimated arrival, and a clock
       without tree buffers stops the stage with its name.
     - the tree stage's log on the final layout

Clock distribution
------------------

The clock distribution built by script at both levels (the plan's Clocking
section) was read by a reader who had no part in it, with the requirements
and the plan alone, before the release runs.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The tree stage stops only below 25 ps of memory lead at SS, about
       19 ps at FF. With a 35 ps clock-to-output, 50 ps of hold and 8 ps of
       uncertainty the memory inputs miss hold by 4 ps before wire and OCV.
     - serious
     - None to the stop: it is a coarse check of the tap choice. Hold at
       every memory pin is repaired at SS and FF with the flow's margin and
       signed off at both corners with OCV, from the memory's own launching
       registers.
     - the top's sign-off run (hold at SS and FF); the hold report counts
       the hold cells on memory pins
   * - D2
     - The floor table's loads could not clock 3,089 flops: a root with two
       loads under three levels of eight reaches 1,024 flops, and the built
       tree has leaves of 32 and trunks of eleven taps.
     - medium
     - The floor is derived again from the counts that a fanout of 8 forces
       (387 leaf drivers, 49 and 7 above them and the root), with each
       stage's load and the wire, and the plan says where the built tree
       differs.
     - plan, Tile clock distribution
   * - D3
     - The tile tree has no balancing step, skew target or slew derivation. A
       tap beside the trunk is reached about 23 ps before the farthest one,
       and 77.6 um of trunk wire alone gives about 41 ps of slew. A 33-flop
       span could leave a leaf of one flop.
     - medium
     - The plan states the spread, the sign-off limits it is held to (port
       registers within 30 ps of the mean, 60 ps of clock slew at TT) and the
       slowest edge. Clusters are cut into near-equal counts, so 33 flops
       give 17 and 16. A trunk at the centre of its taps was built and read
       10.9 ps later on the mean, so the trunk stays at four fifths.
     - the tile's sign-off run (clock slew, port skew); the clock run record
   * - D4
     - Loop and pipeline paths launch and capture at different gate copies,
       often under different taps, so about 4.6 ps of clock OCV comes off the
       loop's 15 ps of headroom.
     - medium
     - Taps in pipeline order within each lane were built and measured: hold
       cells fell from 310 to 128, the worst setup stayed at +21.1 ps in
       the flow's final report, and the insertion rose by 4.8 ps. Setup is signed off
       with OCV and CRPR, so the taps stay in order of x.
     - the tile's sign-off run (setup at SS); the clock run record
   * - D5
     - The top's port budgets give no clock reference, and 288 ps of
       insertion plus 85 ps of clock-to-output would exceed 359.6 ps if the
       budget counted from the clock pin.
     - minor
     - None needed: every port budget counts from the mean clock arrival at
       the block's registers (Timing budgets), and sign-off holds the port
       registers within 30 ps of that mean.
     - the top's sign-off run (port skew and port slacks)
   * - D6
     - Stale figures: the tile's minimum input delays were measured on the
       old tree, the reason for leaving T0 ungated assumed a gate near the
       root, and the top's flop count and the wire over the stack differ
       between sections.
     - minor
     - The input minimum delays were measured again on the final layouts.
       The flop count reads 7,063 throughout and the wire 131.4 um. T0 stays
       ungated, because the RTL is frozen for this change.
     - the tile-budget run on the final layouts; plan

Reset and workload cases
------------------------

The requirements ask for the reset to be tested alone in mid-traffic, with an
access in the first cycle after it ends, and at its minimum length from a
random start, and for a sustained same-tile workload. The block has one clock
and one reset, so resets together and resets in each cycle of a transfer
between clocks do not apply. The table names the run that covers each case.
The counts come from the summary lines that each bench run prints.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Case
     - Run
     - What the run checks
   * - Reset alone, in mid-traffic
     - bench ``test=reset`` with seeds 3 and 4
     - Nine resets a run, each cut into a random stream once between a third
       and all of its segment's commands have been taken, about half of them
       timed to a row held on row out, which E0 then takes. ``op_valid`` and
       ``ld_valid`` stay high from E0 to En+4, and the command offered at E0
       is a STORE or STATUS, which would show as a spurious row if it were
       kept. ``op_ready``, ``ld_ready`` and ``ro_valid`` are checked low after
       every edge from E0 to En+3. A row taken at E0 is checked as delivered
       (3 and 4 such rows), and every later row is compared bit-exact with the
       model.
   * - Access in the first cycle after the reset
     - the same runs, and the power-up reset of every bench run
     - Both readies are checked high and ``ro_valid`` low after En+4. The
       command offered at En+5 must be taken there, after all ten resets of
       each ``test=reset`` run and after the power-up reset of the other ten
       runs. A load row offered at En+5 must be taken too, which happens
       after 6 of the 10 resets of each ``test=reset`` run and 5 power-up
       resets.
   * - Reset at its minimum length, one edge, from a random start
     - bench ``test=reset`` with seed 4; sign-off's gate-level runs; the
       four-state reset check
     - Every bench run begins with a power-up reset of one edge, and 7 of the
       10 resets of each ``test=reset`` run last one edge. The seed 4 run
       starts the RTL with random values in every flop and SRAM word (the
       simulator's random initialization), so its first one-edge reset must
       clear a random state. Sign-off repeats all twelve runs on the
       synthesized and final netlists from three random starts and from all
       ones. The four-state check starts from unknown values and requires the
       control outputs to be known after a one-edge reset.
   * - Sustained same-tile workload, INT8 and INT16 at back-to-back issue
     - bench ``test=workload``
     - 1,024 INT8 MOPAs into ZA1.S, then 512 INT16 MOPAs into ZA5.D, each
       window offered back to back behind 256 MOPAs into the same tile. Two
       STOREs around each window time it by their rows. The run fails below
       8 x lanes INT8 or lanes INT16 multiply-accumulates a cycle, so a single
       bubble fails it. It prints ``FIGURE int8_macs_per_cycle 256.00``,
       ``FIGURE int16_macs_per_cycle 32.00`` and ``FIGURE lanes 32``, the lanes
       read back by STATUS, and every row is compared bit-exact.

Speed grade
-----------

The plan's derivation of the 1.55 GHz grade (the sections on the grade, the
tile's minimum delays and the top's clock balance) was read by a reader who
had no part in it, with the requirements and the plan alone, after the first
grade layouts and before the release runs.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The first grade layout read 3.51% on VDD and 2.60% on VSS at the
       top, and 0.489% in the tile, about 4.0% summed; the same layout
       fails at 1.45 GHz too, and the fix was not yet measured. The tile's
       headroom was given as a share, not in points.
     - serious
     - The grid was changed where the drop peaks (M5 pairs in every channel
       between memories, clock cells under straps, M8 pairs at 6.0 um) and
       measured on both rails at both levels. The plan gives the tile's
       headroom in points.
     - the sign-off runs of all four configurations (drop on VDD and VSS);
       the summed-drop check at both grades
   * - G2
     - The loop budget left out the launch-capture skew and used 85 and
       25 ps where the path has 90.9 and 34.9 ps, so the stated 38 ps of
       margin was really 1.5 ps, and the gain on the grade layout was not
       explained.
     - medium
     - The budget is derived from the path's own clock-to-output, setup
       and skew (476.2 ps of logic at the grade), and the grade layout's
       gain is split into the logic's 66 ps and the 25 ps lost to skew,
       clock-to-output and setup.
     - plan, Loop budget; the tile's grade sign-off run (setup at SS)
   * - G3
     - An SLVT reserve for all 1,024 loop flops takes 5.5 points of share
       and would pass the flow's 30% limit from the tile's 26.4%.
     - medium
     - The reserve is limited to ends that fail, and none is used; the
       final share is reported.
     - the flavor check on the final layouts
   * - G4
     - A 5 ps margin on the tile's minimum delays is less than the top's
       balance tolerance of half a step, and a rebuilt top shortens paths at
       FF. Values for ``rd_*`` and ``scan_out`` did not follow the rule.
     - medium
     - The minimums are set by pin group, held to 30 ps, and the rule is
       stated for inputs only, the outputs' minimum being the top's hold
       requirement. The release layouts are measured again, and flat timing
       across both levels checks hold at every tile pin at both grades.
     - the tile-budget run and flat timing on the release layouts
   * - G5
     - Keeping the tile's port budgets at their share of the period takes
       15 to 17 ps from the tile's own paths, although the top has more
       than 200 ps to spare on its broadcast paths; the tile's port slacks
       are not given.
     - medium
     - The split keeps its shape at both grades, and the plan gives the
       tile's input and output port slacks at the grade with the top's
       broadcast and row-read slacks.
     - the path classes of both levels at the grade
   * - G6
     - The class table predicted +12 ps on the ``ro_ready`` enables, but
       the first grade layout read -54 ps there; memory writes, the other
       tile stages, the tile ports and the broadcast paths are missing.
     - medium
     - The table lists every class of both levels with the grade layouts'
       figures, and the first layout's miss is explained (no SLVT after
       placement at the top).
     - the path classes of both levels at the grade
   * - G7
     - The enable budget for the input-driven gates leaves out the input
       buffer, the wire from the pin and OCV, and does not say whether the
       ``ro_ready`` enables are clock gates.
     - minor
     - The budget counts the input buffer and the derate; the ``ro_ready``
       enables are register enables (a mux at each flop), not gates.
     - the top's grade sign-off run (clock-gating setup at SS)
   * - G8
     - Text: ``GRADE`` mixes a code and a frequency, 259 ps is a rounded
       share, and the reference of the port budgets is not stated in the
       grade section.
     - minor
     - The plan says that the budgets count from the registers' mean clock
       arrival and that 259 and 290 ps are the locked values.
     - plan

Spare cells
-----------

The plan's Spare cells section was read by a reader who had no part in it,
with the requirements and the plan alone, after the first layouts with spares
and before the release runs.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - On the 2.60 um channels the spares' 77 um2 take the top from 62.3% to
       about 63.2% of its rows, and the plan gives no new channel. Its
       utilization costs (1.1 and 1.5 points) are shares of cell area, not of
       the rows (0.8 and 0.9 points).
     - serious
     - The channel is 2.55 um, which gives the south region two more rows
       (74.56 um). The plan states the costs as points of the rows and the
       top's quantum of one row, about 0.9 points.
     - the release build's utilization at both levels
   * - H2
     - The row mux and broadcast registers stand in the band, which gets no
       group, and a group in the middle half of the top grid row can leave a
       band cell 33.5 um from any group.
     - medium
     - The top row's groups stand in the quarter of their area next to the
       band.
     - ``make spares-mma_top`` (broadcast and row mux cells within about
       20 um)
   * - H3
     - The tile has no rule for where a group stands, so one may take the
       loop's rows, a congested spot or a tree buffer's place under the
       straps, and groups are not held in place, so later placement can
       scatter them.
     - medium
     - Both levels choose windows by wire demand and then fill, and the
       groups are held in place once legalized (a first build had moved them
       by up to 22 um). No keep-out is named for the loop: on the release
       layout its worst path ends beside a group and lost 7.6 ps, and it
       still meets by +32.9 ps at the grade. Open as a weakness.
     - ``make spares-mma_tile``, the tile's drop and insertion at sign-off
       (0.42%, 137.9 ps), the loop's class in the path classes
   * - H4
     - Joining a spare flop to a leaf delays all the leaf's flops by about
       2 ps, and the plan checks only the new flop. The 15 ps buffer delay is
       an SS figure, about 5 ps at FF.
     - medium
     - The plan gives the shift at both corners, its effect on the leaf's
       paths, the levels' hold slack and the buffer delay at FF.
     - plan (no metal-only change has been made)
   * - H5
     - "Two groups within reach" fails at the strip's ends and the die's
       corners, and the top regions' largest change is left to the
       integration notes.
     - medium
     - The plan gives the reach measured on the release 1.3 layouts, by
       share of cells, and the groups of each top region.
     - ``make spares-mma_tile spares-mma_top`` and the spare map
   * - H6
     - A used spare flop has no reset and no scan, which the reach does not
       count.
     - medium
     - A flop that needs a reset takes a gate of the group, counted in the
       reach. The flop stays out of the chains, and its cone's faults go
       untested by scan.
     - plan
   * - H7
     - The gate count (28 to 42) counted the flops as gates, and the group's
       two inverters cannot serve a mux, a true-polarity retimed bit and a
       polarity fix at once.
     - minor
     - Counts corrected (12 gates and 2 flops a group). The inverters stay at
       two: a retimed bit's inversion is taken in the gate that reads it.
     - plan
   * - H8
     - The plan's reason for keeping spare flops out of scan is wrong (the
       chains are laid again after the tree), the queries that must leave
       spares out are not named, nor is the naming.
     - minor
     - DFFHQNx1 has no scan input; the naming and the queries that select
       spares by it are stated.
     - the scan check (chains of scan flops alone) and the flow check's bad
       case without a clock
   * - H9
     - Cell fill is used in place of congestion at the top.
     - minor
     - Windows are chosen by wire demand first. The demand at placement
       cannot foresee the tree and hold repair, so the global routes are read
       for overflow under the groups.
     - the run record's congestion reading
   * - H10
     - The Floorplan section still gave 2.48 um channels and a 75.12 um
       south region, and the band's height is not stated.
     - minor
     - Updated to 2.55 and 74.56 um, with the band of 5.4 um.
     - plan
   * - H11
     - Leakage is given for the tile only.
     - minor
     - Both levels' spare leakage at TT is given.
     - plan

Release 1.4 load staging change
-------------------------------

The interface note's Load staging section and the plan's First functional
change (since renamed Load staging read turn) were read by a reader who had no part in them, with the requirements
and the plan alone, before the change was laid out. The reader also ran the
note's rules in a cycle model of their own, 3,000 random runs.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The 64th row is taken at ``F`` and a LOAD takes the head row at
       ``F+1`` while that row is still in the input register. ``F+1`` is a
       turn, the SRAM writes, ``F+2`` reads, and at ``F+3`` a row is taken
       and the staging is full again with a row in the input register. The
       staging repeats this every three edges, one row and one LOAD in three,
       against the note's settled two. A single edge without a LOAD in a
       full stream enters the same cycle (479 of the 3,000 runs).
     - serious
     - A read turn also needs ``ld_ready`` high or the input register empty,
       where a turn gains nothing. One AOI21 of the same group takes it.
     - ``load_stream`` run of the release 1.4 bench, with LOADs that begin
       the edge after the staging fills and a one-edge LOAD gap at full
   * - L2
     - The layout bullet moved ``ld_ready``'s data pin to the AO22, which
       drops the 64-row compare. Row 65 would overwrite an unread row.
     - serious
     - The stage moves the OA331's C1 pin from the reset term to the AO22.
       The bullet says so.
     - sign-off's equiv and rtl checks of the change, and the bench
   * - L3
     - A read turn depends on a LOAD's issue edge, which no port shows and
       which the load staging leaves open by up to three edges, so
       ``ld_ready`` cannot be predicted after every edge from the ports.
     - medium
     - The note says how a bench judges it. It replays the staging where
       every LOAD's issue edge is pinned (by a STORE of the loaded row), and
       elsewhere checks that a low below the 64-row rule lasts one edge and
       follows a possible LOAD.
     - release 1.4 bench, every run
   * - L4
     - Rerouting the clock leaf and the input nets whole would change the
       tree's wiring, move ``head_free``'s path to the SRAM read, and lose
       any shape that they have on M5 to M7 (``head_free`` has some).
     - medium
     - Nets that only gain a pin keep their wires and gain a branch. Only
       the new nets and those that lost a pin are routed anew, on M2 to M4.
     - the change stage's wiring check and sign-off's frozen table
   * - L5
     - The change's sign-off has no targets of its own.
     - minor
     - Its configurations carry a goal on ``load_wait_max`` of at most three
       edges.
     - sign-off's goals check of ``mma_top_eco1`` and ``mma_top_eco1_1550``
   * - L6
     - Known limitations still said that the note does not allow
       ``ld_ready`` to fall for single edges.
     - minor
     - The bullet is limited to release 1.3's load staging and the store
       staging.
     - plan
   * - L7
     - ``read_turn_last`` has no reset and no scan, against the note's reset
       rule and the full-scan target, and the checks select spares by name,
       so nothing reports it.
     - minor
     - The note names the register as the reset rule's exception and shows
       that ``ld_ready`` still rises after ``En+4``. The unscanned flop is
       listed as an open item.
     - bench's reset runs on the patched RTL, and the README's open items
   * - L8
     - The plan did not say that ``stored_rows`` counts the rows in the
       SRAM, and the note's example left out the second turn at ``E+2``.
     - minor
     - Both are stated.
     - the bench's replay, which counts turns on every run

Release 2.0 new base
--------------------

The plan's sections on the new base were reviewed twice by readers who had
no part in them, each with the requirements and the plan alone. The first
read the plan before the layout work, and its rows are N1 to N5. The second
read the changed sections once they were written (Load staging read turn,
Spare cells with its subsections, Threshold share, and the balance in Top
clock distribution), and its rows are M1 to M10. The second reader saw a
step that was dropped before the release build (moving groups off
overflowing cells after the global route), which rows M1 and M2 concern.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - The top's overflow rule cannot be applied when the groups are
       placed. Groups are sited after the first global placement, and
       overflow appears only after the tree, the hold repair and the global
       route. A literal rule empties the port strip and leaves the pin
       registers about 47 um from a group.
     - serious
     - The port strip's groups get placement room held around them. A group
       may stand on an overflowing cell only as some pin register's one
       group within 30 um, and the reach checks stop the build.
     - the count of groups on overflowing cells (own check
       ``spare-overflow-mma_top``) and the reach figures in the run record
   * - N2
     - Dont-touch spares cannot be clocked or stitched, since the tree and
       the scan stage must reconnect a spare flop's clock and scan input.
     - medium
     - Spare flops are created with their clock, scan enable and a free scan
       input, only their data tied, and are dont-touch only once the chains
       are laid.
     - the scan-shift simulation through every chain, and the scan check's
       count of spare flops
   * - N3
     - Most tile flops are on gated leaves, and an ungated spare flop for
       such a bit needs a hold mux that takes a group's gates.
     - medium
     - A later change may move a spare flop's clock pin to a gated leaf of
       the same lane, as an exception of its frozen table.
     - the integration notes' rules for taking a spare flop
   * - N4
     - The loop keep-out can break the tile's 20 um reach: groups are about
       15 um apart with under 2 um of margin, and a group pushed off its
       window leaves a cell about 22 um away.
     - medium
     - Only near-critical loop paths are kept out, and the build stops when
       an area gets no window in its middle half or no group.
     - the reach check at placement, the tile's spare check and the loop's
       slack in the run record
   * - N5
     - The plan's die-area ranges disagreed with the locked goals, and the
       tile has about 22 um2 left for wider scan spare flops.
     - minor
     - The plan gives the locked ranges, and the tile's spare mix is fitted
       to its rows with the outline unchanged.
     - sign-off's ``die_area_um2`` goals and the tile's utilization
   * - M1
     - The move of groups off overflowing cells after the global route had
       no legal place in a port strip that overflows along most of its
       length, and a longer move would push cells that were just repaired.
     - serious
     - The move was dropped (it was tried and left the count at 7). Groups
       keep their placement room, and the global route's layout is held to
       the overflow rule by an own check.
     - ``spare-overflow-mma_top``
   * - M2
     - The move did not hold reach: a group serving the die's corner alone
       could move out of a pin register's 30 um.
     - medium
     - Dropped with the move. The reach is checked after the global route's
       repairs and stops the build.
     - the reach check in the global route stage
   * - M3
     - The tile's window rule alone does not guarantee the 20 um reach: with
       groups at the outer corners of their middle halves a cell can lie
       21 um from both neighbours, and the tile's areas were not defined.
     - medium
     - The areas are defined (two a lane span, two in control, the tile's
       full height). The reach is measured once the groups are legalized and
       stops the build beyond 20 um.
     - the reach check at placement and ``spares-mma_tile``
   * - M4
     - The loop keep-out is applied once, when the groups are sited, and
       later repairs can still put loop cells beside a group; whether its
       1 um is edge to edge was not said.
     - medium
     - The plan says edge to edge and that later repairs are not held off.
     - the loop's slack on the final layout in the run record
   * - M5
     - The branch trim can leave tile pins 17 to 28 ps apart if the global
       route's error on a branch is 40 ps, and the second round never trims
       branches again.
     - medium
     - None in this release; the branch trim is release 1.3's. The
       extracted tile pins are measured in each build.
     - the tile pins' spread in the eco stage's balance report and flat
       hold timing
   * - M6
     - A spare flop moved to a gated leaf for a bit that needs a reset gets
       no clock edge during reset, since the T1 to T3 gates stay closed while
       reset holds the valids low.
     - medium
     - The plan allows the gated leaf only for a bit that needs no reset. A
       bit with both needs keeps its ungated leaf and takes a hold mux and a
       reset gate (four gates).
     - the integration notes' rules for taking a spare flop
   * - M7
     - The threshold cap's protected classes were unclear as to grade, the
       cap would send clock cells (which have no setup slack) to LVT first,
       and a sentence on loop flops contradicted the loop budget.
     - medium
     - The margins are cited as release 1.4's at the grade, cells that
       drive clock nets are never swapped, and the sentence is gone.
     - the SLVT share and clock figures in the run record
   * - M8
     - The top's utilization is not re-solved: wider spare flops and the
       read turn leave it about 62%, inside the scatter of earlier runs.
     - medium
     - No channel change. The utilization is reported against the 62%
       target with and without spares.
     - the run record's utilization rows
   * - M9
     - The fine trim's choice of the setting nearest 2 ps ahead could put
       the registers behind the tiles, the case cited against release 1.3.
     - minor
     - The trim keeps the setting nearest 2 ps ahead that is not behind the
       tiles, unless every setting is.
     - the eco stage's trim report
   * - M10
     - Figures of the spare map were off: ten gates a tile group give 20 to
       30 gates in reach of two or three groups, not 22 to 33, and the top's
       share was called a share of cells where it is one of cell area.
     - minor
     - The figures are corrected, and the spare map's counts come from the
       layout.
     - ``spares-mma_tile`` and ``spares-mma_top`` maps

Release 2.1 store pacing change
-------------------------------

The checks that this section names with ``eco2`` ran on release 2.1's
changed top and retired with it. Release 3.0 has the pacing in its RTL, and
its bench and ``four-state`` cover it there.

The plan's Second functional change was read by a reader who had no part
in it, with the requirements, the plan and release 2.0's RTL. Its rows are
P1 to P3. Once the interface note's Store staging section was written, a
second reader had only the requirements and an excerpt of the note (the
sections Throughput and latency and Store staging), to judge whether a
testbench and a reference model could be built from them alone. Its rows
are R1 to R8. The excerpt was cut at the neighbouring headings, so the
Handshakes and Reset sections were missing, which R5 and R6 partly concern.
The Fix column of those rows says how the full note answers them.

With the trigger registered, the bench's ``store_stream`` run measures
``store_wait_max`` as 10 edges on the patched RTL and 64 on release 2.0's
(``store-stream-before``), with ``store_rows_per_cycle`` 0.48 and 0.47, in
the release build's sign-off runs and own checks. Before the trigger was
registered it measured 8 edges on the patched RTL. Its known limits are
named in the rows that they touch. The run does not require the pacing.
Release 2.0's RTL passes every functional check of it, and only the goal
``bench_store_wait_max`` (at most 10 edges) fails it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - STOREs one an edge into an empty staging with ``ro_ready`` high, and
       ``ro_ready`` low for one cycle, so one row goes into the SRAM. The
       rows already issued arrive back to back and leave no cycle for a
       read, so ``ro_valid`` stays low with ``ro_ready`` high for 8 to 9
       edges. Nothing at issue can stop rows issued before the row was
       held, so the plan's three edges cannot hold at the onset.
     - serious
     - Two bounds, from the edge ``X`` at which the SRAM of an empty
       staging takes a row: runs that start before ``X+10`` end by
       ``X+11`` (10 edges at most, with the trigger registered), and later
       runs last at most 2 edges. The goal is at most 10 edges, against 64
       before the change.
     - ``store_stream`` with single-edge drops of ``ro_ready`` and its goal
       ``bench_store_wait_max``, and the model's search. Few ``ro_valid``
       edges are predicted exactly in ``store_stream``, so the bench counts
       with the earliest issue edges. Its stream reaches 10 edges, the
       bound.
   * - P2
     - STORE alternating with INT16 MOPA puts rows three edges apart. With
       a row held, each arrival blocks a read and the landing blocks the
       next cycle, so held rows leave one every three edges and the SRAM
       never drains. Spacing STOREs two edges apart does not help.
     - serious
     - While rows are held, STOREs and STATUSes issue only at edges allowed
       by a register that toggles every edge. It is a spare scan flop with
       no reset pin, so its data term holds it low through reset.
     - ``store_stream``'s mixed spacing (MOPAs of both sizes, ZEROs, NOPs
       and STATUSes) and its STORE and INT16 MOPA stretch, the model's
       cases and search, and ``four-state-eco2``, which passed on the
       patched RTL with the registered trigger. The command pattern of
       ``store_stream`` is fixed, and the bench allows a STORE one edge late
       where a row may have been held two edges before its issue, so it
       does not check the toggle's phase.
   * - P3
     - With one row held, ``stored_rows`` is zero in the cycle its read
       lands, which is the cycle that must still hold the next STORE back.
     - minor
     - The pacing trigger is the staging's not-empty term, which counts a
       landing read as a held row. It reaches issue through a register.
     - the model's one-held-row case and search, whose held row includes
       the landing read, and ``store_stream``'s one-held-row stretch
   * - R1
     - The bound could not be checked at the ports: the issue edge, the
       arrival and the staging's rows are internal, a run was not defined,
       and the held row's start could be read as issue plus 7 or plus 8.
       "Later runs at most 2 edges" alone is false, since paced and
       unpaced arrivals mixing near ``X+7`` give 3.
     - serious
     - The note defines a wait edge, a held row (every cycle after the
       arrival edge until the transfer, outside the row-out registers) and
       a wait run (consecutive wait edges), says how a testbench counts
       with the earliest issue edge, and states the bounds from ``X``. A
       run from ``X+8`` or ``X+9`` can last 4 or 3 edges.
     - the model, which compares the port-level and internal held rows and
       checks both bounds from ``X`` in its cases, random runs and search.
       The bench checks only the longest run against the goal. The 2-edge
       bound from ``X+10`` is not covered at the bench.
   * - R2
     - The rate cost was given only for ``ro_ready`` toggling. An edge
       with ``ro_ready`` low and ``ro_valid`` high costs two edges when a
       paced row arrives next, so one low edge in 6 gives 1/3 against 1/2,
       and one in 16 gives 7/16. Random drops favour the pacing.
     - serious
     - The note states the cost as a rule, with steady rates for both
       phases of the toggle against no pacing.
     - the model's steady rates and periodic cases. Not covered at the
       bench: the periodic ``ro_ready`` patterns are not in
       ``store_stream``, whose rate is one figure over the whole run.
   * - R3
     - The toggling row of the table could not be reproduced. The model
       set ``ro_ready`` high once its pattern ended, so the wait of 2 and
       the rates came from the drain, and the rates depended on the window.
     - minor
     - The model holds each pattern until every row has left, the note
       states the window and the metric, and the table is regenerated. The
       toggling wait is 1 with and without the pacing.
     - the model's cases, printed by ``--explore``
   * - R4
     - The toggle's phase was not defined (which value allows issue, in
       which cycle, after reset), nor its clock. The requirements' "stores
       and moves" had no move command.
     - minor
     - The note says that an edge can issue a paced STORE when the toggle
       is high in the cycle it ends, that it is low after ``E3`` to
       ``En+3`` and high after ``En+4``, and that it is on the ungated
       clock of issue with no enable. A move is a STORE.
     - ``four-state-eco2`` for the value after reset, and the model, which
       uses the same rule. The phase after reset is not checked by the
       bench.
   * - R5
     - The 64-slot limit was not defined: what holds a slot, when it is
       taken and freed.
     - minor
     - The full note's Handshakes and Throughput sections said that a
       STORE or STATUS waits at issue for a slot and issues two edges after
       the transfer that frees one. Handshakes now also says that a slot is
       held from the issue edge to the edge after the row is taken.
     - the bench's slot rule (a STORE or STATUS accepted while its slot is
       held has its issue edge open above), and the model's slot counter
       and its 100-edge low, which fills all 64 slots
   * - R6
     - No reset rule for the pacing, and in the excerpt none at all.
     - minor
     - The full note's Reset section gives ``E0``, the reset edges and the
       ready rise. The Store staging section now says that a reset empties
       the staging, frees every slot, drops every row but one taken at
       ``E0``, and restarts the toggle at a fixed edge.
     - the bench's reset runs in mid-traffic and ``four-state-eco2``. Not
       covered: ``store_stream`` has no reset in mid-stream, so no run
       resets while rows are held and paced.
   * - R7
     - Throughput said that STORE and STATUS issue in one cycle and that
       ``op_ready`` stays high, which the pacing breaks. Commands behind a
       paced STORE wait too: STORE, MOPA, MOPA takes 4 edges instead of 3,
       and a wait run can be 2 where release 2.0 waits 1.
     - minor
     - Throughput limits ``op_ready`` staying high to an empty store
       staging and says that commands behind a paced STORE wait. The note
       gives the issue cost as a rule (a group of odd length loses one
       edge), with the 2-edge wait case.
     - the model's MOPA rates while rows are held. Not covered at the
       bench, which allows a paced STORE to issue one edge late but does
       not measure the MOPA rate.
   * - R8
     - The note held the model's verification story and a one-off
       comparison harness that was not kept, and stated a rule twice.
     - minor
     - The note says only what the model checks and how to run it, the
       harness claim is gone, and the held rows' rate is stated once, in
       Store staging.
     - not applicable

Release 3.0 power recovery
--------------------------

The plan's section Power recovery on a new top was reviewed before its RTL
was written, with rows Q1 to Q5. Once the plan's Power recovery section was
written, one more reader had only the requirements and that section. Its
rows are S1 to S5. S2, S4 and S5 are not faults of the design as built,
which the rows show with the figure or rule that answers them. S1 was
partly borne out and moved the tiles' gate, and S3 was a figure left out
of the section.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - The idle target was below the memories' fixed allowance. Sign-off
       adds 3 mW to each memory in every power figure (24 mW), so idle
       power could not fall under 10% of the sustained figure with it.
     - serious
     - The target is on both figures less the 24 mW, and both are given
       with and without it.
     - ``idle-power-mma_top`` at both grades (own check of ``make
       signoff``), which failed on release 2.1's netlists (runs/power.rst)
   * - Q2
     - The staging macros' access depends on ``ro_ready`` from the pin in
       the same cycle, and the load staging's on issue's pop, so a gate
       enabled by the access missed its setup at the grade by an estimated
       6 to 11 ps.
     - serious
     - Each staging gate takes a registered superset of its access: a row
       arriving, or rows waiting with no read landing.
     - the memory gates' enable slack at both grades in runs/power.rst
       (path class memory clock gates), ``gate-proof`` (every access has
       its gate open), and the bench
   * - Q3
     - An ICGx1 cannot drive a 25 fF macro clock pin (about 186 ps and a
       371 ps slew at SS, over the pin's 227 ps limit), and a gate ahead of
       the memory branch would undo the memories' clock lead and put the
       50 ps macro hold back on about 1,700 inputs.
     - serious
     - The gate is an ICGx8DC beside the macro at the end of its branch,
       the tree stage follows the clock through it and measures the lead
       at the macro pin with the gate included.
     - sign-off's electrical check (slew at the macro pins) and hold at FF,
       the leads at SS and FF in the tree stage's log and the hold-cell
       count (runs/power.rst)
   * - Q4
     - The CFG override also opens the top's load-input and row-mux gates,
       so it cannot give the before figures.
     - minor
     - The before figures are release 2.1's, measured on its netlists.
     - runs/power_2_1.rst
   * - Q5
     - A gate on the tiles' clocks adds about 30 ps to the top's insertion
       unless it takes the place of a buffer.
     - minor
     - The tiles' gate takes the spine buffer's place.
     - the insertion in runs/power.rst and sign-off's clock figures
   * - S1
     - The tiles' gate stood in the spine buffer's place and drove the
       spine itself. The reader estimated about 1 mm of riser wire and a
       370 ps slew, and insertion later by up to 100 ps.
     - serious
     - The wire and slew estimate did not hold (the risers stand side by
       side 73 um above the pin, and every slew met Liberty's limits), but
       the gate did drive the whole spine wire, and the tile pins and the
       top's registers came about 25 ps later (sign-off's mean at SS 260.2
       ps against 235.0). The spine buffer is back at the pin, and the
       gate stands below the risers and drives only their short net.
     - sign-off's electrical and clocks checks, and the insertion in
       runs/power.rst (250.3 ps at SS with the gate below the risers)
   * - S2
     - Memory hold at FF with 5% OCV: a register wired straight to a macro
       with about 20 ps of clock-to-output misses the 50 ps hold by 20 to
       28 ps, so the lead alone does not keep hold cells off the inputs.
     - serious (as reported)
     - None needed in the design. The lead reduces the hold cells on the
       memory inputs, and hold repair adds the rest. The plan states the
       lead at SS and FF.
     - sign-off hold at FF, and the hold cells in chains that end at a
       memory pin (runs/power.rst)
   * - S3
     - The section left out the figure by which each memory gate's clock
       leads the registers, so no gate had a stated enable budget.
     - minor
     - The figure is in the plan, and each gate's enable slack at both
       grades is in runs/power.rst.
     - path class memory clock gates
   * - S4
     - ``read_waiting`` is low on the edge after a read, so either reads
       come at most one every two edges or a read at that edge finds the
       gate closed.
     - minor (as reported)
     - None needed. A staging reads only with no read landing, so its
       reads are at most one every two edges already, as the interface
       note's Load staging and Store staging sections give.
     - ``gate-proof`` (every access has its gate open) and the bench's
       ``load_stream`` and ``store_stream`` runs
   * - S5
     - A LOAD into an idle block might reach the tile on another valid
       than ``bc_valid`` and be dropped by the closed gate.
     - minor (as reported)
     - None needed. A LOAD reaches the tiles as a broadcast with
       ``bc_valid``, as MOPA, ZERO and STORE do.
     - ``gate-proof`` (tile gate), the bench's ``latency``, ``fill`` and
       ``workload`` runs

Release 4.0 16-lane derivative
------------------------------

The plan's section on the derivative was reviewed before its layout by one
reader with the plan, release 3.0 and the kit's memory LEFs, with rows D1 to
D6. Once the plan's section A 16-lane derivative was written, one more
reader had only the requirements and that section. Its rows follow D6.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The macro row was sized with the wrong register file. The kit's
       128x64 file is 8.36 x 33.6 um, so one row of eight at a width of
       about 252 um leaves channels of about 4.4 um (2.4 um of rows), and
       no single offset of the M5 strap pairs falls inside every channel,
       which release 3.0's IR drop relied on.
     - serious
     - Mirrored pairs face their pins across four shared channels of
       8.04 um at the derivative's 256.4 um, and the floorplan searches the
       M5 offset that keeps a pair farthest inside every channel (1.188 um,
       at least 2.02 um inside). One row at 256.4 um would leave 4.99 um
       channels, where the best offset leaves a pair 0.39 um across an
       edge.
     - the first placement's record and the floorplan's log (run record,
       The 16-lane derivative's layouts), and the derivative's IR drop in
       sign-off
   * - D2
     - The locked bench and cases can't run the derivative: the benches
       name ``mma_top`` and ``mma_tile``, and the cases are the 32-lane
       set.
     - serious
     - The bench takes its DUT and case folder from the define
       ``MMA_L16``; the derivative has its own lanes package, design
       descriptions and cases, generated at 16 lanes; release 3.0's cases
       stay byte for byte.
     - the twelve bench runs on both designs' RTL and netlists in sign-off,
       the tile bench on both tiles, and a byte comparison of release 3.0's
       regenerated cases (34 files, no difference)
   * - D3
     - Only M7 runs north over the tiles, about 400 tracks a lane against
       296 crossings over the bottom tile.
     - minor
     - The first global route was read lane by lane: 695 vertical edges
       over the bottom tile one track past the router's adjusted capacity,
       none past the full capacity, and the detailed route was clean. The
       fallback read port was not needed.
     - the first and final global routes' congestion by lane (run record)
   * - D4
     - The pin count and lane span were misstated.
     - minor
     - The pin file has 1,210 pins at a lane span of 29.05 um; 136 pins at
       the three-track minimum need 26.1 um.
     - the pin file check of the floorplan check on the derivative
   * - D5
     - The tile's area was scaled by the logic ratio alone.
     - minor
     - Sizes are counted by part, the tile's rows first: the growth over
       the scan netlist is 1.16 (a first layout grew 1.175 at 45 rows and
       70.4%), and 46 rows give 67.6%.
     - the utilization check at both levels (67.6% and 62.7%)
   * - D6
     - The die-area goals are caps, not the outline.
     - minor
     - The plan says so; the outline follows from the utilization targets,
       3,323 um2 and 52,593 um2 against caps of 3,450 and 55,000 um2, and
       the top's cap allows a width of about 262 um.
     - sign-off's die-area goals and the utilization check
   * - R1
     - The section did not say how a row is updated over the two or four
       phases at 16 lanes, what a row read or load meets mid-product, or
       whether the ten-cycle latency still holds.
     - serious (as reported)
     - None needed in the design, which keeps the order of commands at
       16 lanes; the section now says so, and the interface note gives the
       phases and latencies for both builds (INT16 last phase at ``E9``).
     - the derivative's bench runs ``order``, ``latency``, ``mix_compute``
       and ``mix_control`` on its RTL and netlists, with the 16-lane cases
   * - R2
     - The top's floor left out the gates' load on the spine, so the
       target of 235 ps lay below the floor, and the miss had no pending
       row and no stated cost.
     - serious
     - The floor now counts the gates' 28 fF (about 10 ps), about 239 ps,
       and the target is 240 ps. The miss (249.8 ps) is a pending row, and
       the section names the row-out paths as its cost.
     - sign-off's clock latency and setup at SS, and signoff/pending
   * - R3
     - The section gave no sign-off results for the derivative.
     - minor
     - The results stand in the README and the run record, which the
       section points to.
     - the README's table and the run record
   * - R4
     - The M5 pair margin was taken as unreachable, and a 5.4 um pitch
       puts alternate pairs off the M5 routing tracks.
     - minor (partly borne out)
     - A pair is two 0.12 um straps 0.072 um apart, 0.312 um in all, which
       gives the 2.02 um margin. The straps stand off the routing tracks as
       release 3.0's do; sign-off's DRC passes on them.
     - the floorplan's log and sign-off's drc and ir checks
   * - R5
     - CI's and make signoff's budgets with four levels were not given.
     - minor
     - CI runs the derivative's levels beside release 3.0's; its time is
       recorded with the release.
     - the landing's CI time
   * - R6
     - One tile row was overstated eightfold, and the growth of 1.16 is
       below the 1.175 measured.
     - serious (as reported)
     - Corrected to 0.27 um a tile, 2.16 um and about 550 um2; the section
       says that 1.16 was set by the result and what margin 46 rows leave.
     - the utilization check at both levels
   * - R7
     - Submodules keep release 3.0's names with other contents, which can
       clash in one library.
     - minor
     - The hand-off netlists are flat, which the section now says. The
       derivative has its own coverage and mutant runs.
     - the derivative's sign-off coverage and mutants, and the hand-off
       manifests
   * - R8
     - The cell ceiling and die-area goals were not derived.
     - minor
     - None in the design. They are the specification's locked limits; the
       plan says that the die-area goals act as caps.
     - sign-off's size and goals checks
   * - R9
     - The floor's driver counts differ from the built tree's.
     - minor
     - The section says that the floor assumes a fanout of 8 at every
       level.
     - the derivative tile's sign-off clock latency, 129.1 ps
   * - R10
     - Lanes 3 and 4 do not sit above their queue memories.
     - minor (as reported)
     - The section now gives which lanes stand over which channel; the
       middle lanes' operand paths cross the south region as in release
       3.0.
     - the top's setup at SS in sign-off
   * - R11
     - What takes M7 tracks over the tiles and what the global route
       tolerates were not said.
     - minor
     - The section names the M7 strap pairs and says that the stage fails
       only past the full capacity, with the final counts in the run
       record.
     - the groute stage and the run record

Release 5.0 1.65 GHz grade
--------------------------

The plan's section on the grade was reviewed before any layout by two
readers, with the plan, release 3.0's and 4.0's records, the scripts, the
constraints and the RTL. Their rows are E1 to E5, all serious.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The views check fails at 606.0 ps on paths that the plan did not
       list. Release 3.0's views give 626.1 ps (tile) and 612.3 ps (top);
       the top's is set by a register path through an AO332x1 with two
       inputs on one net, which the view times about 12 ps slower than the
       timer.
     - serious
     - The views' minimum periods are a target. The tile's register paths
       aim at about +4.5 ps of sign-off slack, and the views check ran on
       the first routed layouts at 606.0 ps.
     - ``views-mma_tile-1650`` and ``views-mma_top-1650`` in ``make
       signoff``: 603.9 ps (tile) and 571.3 ps (top) on the development
       build
   * - E2
     - The tile's area can't pay for the step in the fixed outline: about
       24 um2 of room, a 58th row breaks the cap, and release 1.2's step
       cost 60 um2.
     - serious
     - Trial layouts at 606.0 ps first, with a ledger of area and SLVT by
       fix. Threshold swaps ahead of sizing, repair of failing ends only,
       no flop added.
     - the run record's trials and ledger (run record, The 1.65 GHz grade
       on new layouts), and the utilization and die-area checks: the final
       tile at 69.3%
   * - E3
     - An added pipeline stage fails the locked bench's ``latency`` case
       and the store wait goal.
     - serious
     - No stage is added; the RTL is unchanged.
     - the locked bench's twelve runs on RTL and netlists in sign-off, and
       ``bench_store_wait_max`` at 10
   * - E4
     - The tile's IR-drop share is nearly used: earlier layouts scale to
       0.48 to 0.49% at 1.65 GHz, against the locked 0.5%.
     - serious
     - The drop was read on the first routed trial at 1.65 GHz (0.47%),
       and on a later one at 0.55%; the straps widened to 0.216 um double
       the cuts in each rail's via stack.
     - the tile's ``ir`` check at every grade and ``hierarchy-figures-1650``:
       0.34% on the final tile at 1.65 GHz
   * - E5
     - One layout grade for all levels would lay the derivative out at
       606.0 ps, and its hashes could not hold.
     - serious
     - The layout grade is a setting of each design: 1650 for the 32-lane
       levels, 1550 for the derivative.
     - ``hash-mma_tile_l16`` and ``hash-mma_top_l16`` in CI and ``make
       signoff`` (runs, Final layouts by hash)
