Release 2.1 change: store pacing in metal (eco2)
================================================

Release 2.1 removes release 2.0's idle edges on the row-out port behind a
STORE stream, on release 2.0's layouts, in the metal layers alone and at the
top alone (plan, Store pacing in metal). While the store staging holds
rows, STOREs and STATUSes issue only at edges of one parity. The change is a
held flag, its register beside issue, a toggle and one term on the slot
check, made of six spare cells of two groups. Runs r1 to r6 ran on a
development build whose final DEFs are release 2.0's. The timing tables and
the checks come from the release build, one clean ``make signoff`` at commit
2d372cc, whose changed DEF is r6's byte for byte.

Base
----

``make eco2-base`` rebuilds release 2.0's top from the locked RTL and
scripts and stops unless its final DEF has the SHA-256 that
runs/base_2_0.rst gives. Every run below started from a base that printed::

    PASS build/mma_top/final.def is the base of runs/base_2_0.rst (827f6ad56ef1b34d)

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - r1
     - first stage: ``slot_free``'s wire destroyed and routed anew with the
       new nets
     - the wiring check failed: ``slot_free`` lost its M5 hop, the branched
       nets ``_07021_`` and ``_10806_`` got new wire on M5 to M7, and the
       neighbour ``net10691`` moved on M5
   * - r2
     - branched and new nets held to M2 to M4, ``slot_free`` trimmed to its
       kept branches
     - ``slot_free`` was still routed anew, because the incremental global
       route drops the wires of every net whose pins changed
   * - r3
     - ``slot_free``'s kept wires put back after the global route
     - ``slot_free`` keeps its M5 hop, but ``net10691`` still moved. Fixed
       by holding every routed net near the change as special wiring
       (below)
   * - r4
     - timing of r3's layout, with the held flag taken straight into
       ``slot_free``
     - flow setup -129.0 ps at the grade. Fixed by registering the flag in
       the second spare flop of ``r3c7``: flow setup +19.9 ps, the base's
       own figure
   * - r5
     - first whole sign-off of ``mma_top_eco2``
     - 25 checks passed. The bench, coverage, mutants and gatesim checks
       failed on one bench run, frozen on its exceptions and record for want
       of a row. Setup +64.3 ps at 1.45 GHz, hold +7.0 ps at FF, drop and
       power as release 2.0's (252.23 mW)
   * - r6
     - the bench's issue allowance follows the registered flag, the frozen
       table has no exception
     - lock, design, bench, coverage, mutants, gatesim and frozen pass

In r3 the neighbour's via stack at (143.0, 61.1) um stood beside the new M3
wire on x = 143.037 um, and the detailed router moves routed wires to make
way for new ones, on the held layers too. Naming the neighbours as the
router's first nets, dont-touch on the net, its wire type set to FIXED and
router seeds 1 to 3 had no effect (byte-identical results). Holding each
moved net as special wiring and routing again moved another net in each of
four rounds (``net9824``, ``net8973`` and then three nets). The stage now holds
every routed net with wire within 10 um of the change's cells as special
wiring while the new wires are routed, and gives the wires back afterwards.
Clock nets, whose wires keep a non-default rule, are only compared. No other
net moves.

In r4 the flow's final report at the grade (1.55 GHz) read -129.0 ps on a
path from ``u_store_stage.stored_rows[3]`` through the all-zero AND5
(63 ps), the spare NAND2 of ``r1c7`` driving about 50 um up to issue (86 ps,
with a 157 ps slew at its end), an AOI21 and issue's logic to
``u_op_queue.head_count[2]``. The held term is made beside the staging and issue stands about 50 um
above it, so one cycle cannot hold the flag's wire and issue's logic too.
The flag is now registered in ``spare_r3c7_SDFHx1_1`` and the slot term is
one AO22. The register adds one edge to the onset bound, 10 edges in place
of 9, which the goal of at most 10 still meets.

In r5 the bench's issue model still allowed a paced STORE one edge late
only in the window of the unregistered flag, and failed ``mix_compute``
seed 1::

    BENCH FAIL edge 1542: op_ready high after edge 1170 with the queue full (128 commands, 625 to 625 issued)

Coverage, mutants and gatesim run the same bench and failed on the same
run. The frozen table listed the used spares as exceptions, and sign-off
failed six names that matched no change, because the used spares change no
kept item. The allowance now follows the flag one edge later (``eco/mma_tb.patch``),
and the bench fails the unregistered rule on 8 of 64 seeded runs.

The stage
---------

The stage (``flow/eco2/change.tcl``) reads release 2.0's final database,
finds each input net from the named registers of issue and the store
staging, picks for each part the spare group with the least wire to its
pins, the pins on the issue path counting twice, and wires the change. From
its log::

    ECO inputs: slot_free _07020_ with 3 issue loads, stored_rows == 0 _10806_, not read_landing _07021_, not reset_q _07050_
    ECO group: r3c7 at (145.9, 68.2) um, weighted wire 99.6 um
    ECO group: r1c7 at (143.2, 19.7) um, weighted wire 23.5 um
    ECO register: spare_r3c7_SDFHx1_0 on clock_leaf_74_clk, chain net spare_r3c7_SDFHx1_0_scan_out
    ECO register: spare_r3c7_SDFHx1_1 on clock_leaf_74_clk, chain net spare_r3c7_SDFHx1_1_scan_out
    ECO wires: _07020_ keeps 32 shapes and loses 7
    ECO routing: 8191 routed nets near the change

.. list-table:: Spares used
   :header-rows: 1

   * - Spare
     - Function
   * - ``spare_r1c7_NAND2x1_0``
     - ``store_held`` = !(``stored_rows`` == 0 & !``read_landing``)
   * - ``spare_r3c7_SDFHx1_1``
     - ``store_held_q``, D on ``store_held``, QN read; chain 35, position
       118
   * - ``spare_r3c7_AO22x1_0``
     - paced ``slot_free`` = ``slot_free`` & !``store_held_q`` |
       ``slot_free`` & ``store_parity``, A1 and B1 both on ``slot_free``
   * - ``spare_r3c7_INVx1_0``
     - ``store_parity`` from the toggle's QN
   * - ``spare_r3c7_NOR2x1_0``
     - toggle's next value !(``store_parity`` | !``reset_q``), on issue's
       ``reset_q`` QN
   * - ``spare_r3c7_SDFHx1_0``
     - ``store_parity``; chain 35, position 125

``slot_free`` is the QN of ``u_issue.slots_used[6]``, since with 64 slots a
slot is free exactly when bit 6 is low. Its three loads in issue's logic
(``_37790_/A``, ``_25252_/A1``, ``_25251_/B``) moved to the AO22's output,
and the counter's own XNOR and the chain stay on it. Both flops stay on
``clock_leaf_74_clk``, the leaf of issue's registers, on ``scan_en`` and in
chain 35. Neither group stands on one of release 2.0's overflowing
global-route cells (``make spare-overflow-mma_top`` lists ``r0c2``,
``r0c3``, ``r0c5``, ``r0c7``, ``r0c8``, ``r1c4``, ``r1c10``, ``r2c6``,
``r2c7``, ``r3c4``, ``r3c5`` and ``r3c8``).

The check of the stage (``scripts/check_eco_wiring.py``) compares every net
and every cell with the start. 14 nets changed, all below M5. ``slot_free``
keeps its wires, its M5 hop included, less the 7 shapes that led only to the
moved pins. The five branched nets keep their wires and gain branches on M2
to M4, the four new nets are routed on M2 to M4, and the two groups' tie
nets are routed anew. Shapes removed and added, and wire by layer::

    net                                       removed  added  layers
    _07020_                                        12     18  M1 M2 M3 M4 V1 V2 V3
    _07021_                                         0     10  M1 M2 M3 M4 V1 V2 V3
    _07050_                                         0      6  M1 M2 M3 M4 V1 V2 V3
    _10806_                                         1     14  M1 M2 M3 M4 V1 V2 V3
    eco2_paced_slot_free                            0     32  M1 M2 M3 V1 V2
    eco2_store_held                                 0     98  M1 M2 M3 M4 V1 V2 V3
    eco2_store_parity                               0      9  M1 M2 M3 V1 V2
    eco2_store_parity_next                          0      5  M1 M2 M3 V1 V2
    spare_r1c7_tie_0_lo                             3      1  M1 M2 V1
    spare_r1c7_tie_1_lo                            16     14  M1 M2 M3 V1 V2
    spare_r3c7_SDFHx1_0_scan_out                    0      8  M1 M2 M3 M4 V1 V2 V3
    spare_r3c7_SDFHx1_1_scan_out                    1      5  M1 M2 M3 V1 V2
    spare_r3c7_tie_0_lo                            40     27  M1 M2 M3 V1 V2
    spare_r3c7_tie_1_lo                            45     40  M1 M2 M3 V1 V2

    layer     removed (um)  added (um)
    M2               10.84       22.00
    M3                7.72       93.28
    M4                0.00       10.22

    layers changed: M1 V1 M2 V2 M3 V3 M4
    PASS: 14 nets changed, all named by the change; no cell moved; nothing on M5 and up changed

The masks that change are therefore M1 to M4 and V1 to V3, seven in all. M1
changes only where new vias land on cell pins. The detailed route of the
change has no violation and no antenna violation. Sign-off's frozen table
holds ports, pins, pin order, outline, placement, base layers, the clock
tree and every layer from M5 to M9 with no exception, and passed with
``cells_added`` 0, ``cells_removed`` 0, ``cells_resized`` 0,
``cells_moved`` 0 and ``nets_rerouted`` 14. The change's final DEF has
SHA-256 ``8d3d20883d8622a84feec909667df56756965c3e41018e290bc72f07954d371a``.

Timing of the new paths
-----------------------

The path classes of the change (``make path-classes``) add a class for the
paths through the change's new nets. Its worst path starts at the slot
counter's top bit and runs through the AO22 and issue's logic into the
queue's head count, 11 cells of which 2 are buffers or inverters. The
shortest is the toggle's own loop through the inverter and the NOR2.

.. list-table:: Worst path through the change's nets
   :header-rows: 1

   * - Check
     - Slack (ps)
     - Startpoint
     - Endpoint
   * - setup at SS, 1.45 GHz
     - +102.7
     - ``u_issue.slots_used[6]``
     - ``u_op_queue.head_count[2]``
   * - setup at SS, 1.55 GHz
     - +58.2
     - ``u_issue.slots_used[6]``
     - ``u_op_queue.head_count[2]``
   * - hold at FF
     - +37.6
     - ``spare_r3c7_SDFHx1_0``
     - ``spare_r3c7_SDFHx1_0``

.. list-table:: Release 2.0 against release 2.1, top sign-off
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - setup at 1.45 GHz
     - +65.4 ps
     - +64.3 ps
   * - setup at 1.55 GHz
     - +39.0 ps
     - +39.8 ps
   * - hold at SS and FF
     - +22.0 and +7.0 ps
     - +22.0 and +7.0 ps
   * - power at TT, 1.45 GHz
     - 252.23 mW
     - 252.23 mW
   * - static drop, worst rail, 1.45 GHz
     - 2.03%
     - 2.03%
   * - cells placed, cell area
     - 31,890, 5,358.8 um2
     - 31,890, 5,358.8 um2

At 1.45 GHz the worst setup path of both releases is the last tile chain
to ``scan_out[31]``. At the grade it is ``ro_ready`` into the row-out
registers in release 2.0 and the same tile chain in release 2.1. Neither
path goes through the change. Their required times count from the register
clock arrival that the port budgets take (integration notes, Port budgets),
and its reference register moved from ``u_load_stage.head_data[60]`` to
``u_store_stage.tag[52][2]`` with 1.2 ps less latency at 1.45 GHz, since the
clock nets' neighbours changed, which gives the 1.1 ps of setup lost there.

Scan
----

Both registers are spare scan flops already in chain 35, so only their data
inputs moved, and each one's QN still drives the next scan input of the
chain as well as its new load. The scan check of the changed layout counts
7,148 of 7,148 top flops in 6 chains, 84 of them spare flops and 2 of those
used, with chains of 1,172 to 1,209 flops, the lengths of release 2.0. The
scan-shift simulation shifts through all 38 chains of the changed netlist::

    PASS scan: 7148 of 7148 flops in 6 chains (84 spare flops), longest 1209
    PASS scan shift mma_top: 38 chains of 773 to 1209 flops shift both loads with the expected length and polarity, and scan_en leads every edge by two periods

Function
--------

The bench patch adds the run ``store_stream``, which drives STOREs and
STATUSes through one held row, single-edge drops of ``ro_ready``, long lows
of tens of edges and of 100 edges, ``ro_ready`` toggling every edge,
periodic lows, and STOREs spaced by MOPAs of both sizes, ZEROs, NOPs and
STATUSes. It checks every row's data, tag and order. Sign-off runs it after
``burst`` in one run, and ``make store-stream-before`` runs it alone on
release 2.0's RTL.

.. list-table::
   :header-rows: 1

   * - Figure (``store_stream``)
     - Release 2.0 RTL (``make store-stream-before``)
     - Release 2.1
   * - ``store_wait_max``, edges
     - 64
     - 10
   * - ``store_rows_per_cycle``, rows per edge with a row held and
       ``ro_ready`` high
     - 0.47
     - 0.48 after ``burst``, 0.49 alone
   * - ``ro_ready`` low one edge in 6, two alignments
     - 0.500 and 0.418
     - 0.500 and 0.339
   * - ``ro_ready`` low one edge in 16, two alignments
     - 0.482 and 0.482
     - 0.496 and 0.438

The interface note's cycle model gives a longest wait of 10 edges, onset
runs that end by ``X+11`` and later runs of at most 2 edges, and for the
periodic lows 1/2 or 1/3 (one in 6) and 1/2 or 7/16 (one in 16) with the
pacing, 1/2 without. The patched RTL comes out at the model's figures.
``store-stream-before`` passes, since every row of release 2.0's RTL checks
out and its wait of 64 edges fails the goal, and it fails as it should on
the patched RTL (wait 10, within the goal).

The bench also prints the STOREs and STATUSes issued while rows are held,
an estimate from the earliest issue edges that the rules allow, since the
issue edge is not seen at the ports. The pacing allows one every two edges.
An earlier version of the bench read 0.39 a cycle on the patched RTL and
0.36 on release 2.0's, and the present one reads 0.39 on release 2.0's.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - equivalence, changed netlist against the patched RTL, ``scan_en`` low
       (``make equiv-mma_top_eco2``)
     - equivalent
   * - four-state reset (``make four-state-eco2``)
     - pass, control outputs known in all 51 cycles after reset, 7 rows out
       known
   * - scan (``make scan-mma_top_eco2``)
     - pass, 7,148 of 7,148 top flops in 6 chains
   * - scan shift (``make scan-shift-mma_top_eco2``)
     - pass, 38 chains
   * - store stream before the change (``make store-stream-before``)
     - pass, wait 64 edges on release 2.0's RTL; fails on the patched RTL
       (``BEFORE_DESIGN=mma_top_eco2``), wait 10 within the goal
   * - flat timing across both levels (``make flat-timing-eco2
       flat-timing-eco2-1550``)
     - pass, setup +57.0 and hold +7.3 ps at 1.45 GHz (release 2.0 +58.0
       and +7.3), setup +23.3 and hold +7.3 ps at the grade
   * - summed static drop (``make hierarchy-figures-eco2
       hierarchy-figures-eco2-1550``)
     - pass, 2.43% and 2.59% of 3.0%, as release 2.0
   * - views of the changed top against its own timing (``make
       views-mma_top_eco2 views-mma_top_eco2-1550``)
     - pass, worst difference -4.8 ps in setup and -4.1 ps in hold, within
       13.8 and 12.9 ps
   * - spare map with the used cells marked (``make spares-mma_top_eco2``)
     - pass, 42 groups, 84 spare flops on chains 32 to 37, 6 spares used
   * - sign-off of r6's checks, ``mma_top_eco2``
     - lock, design, bench, coverage (lines 99.5%, branches 99.3%), mutants
       (100%), gatesim and frozen pass
   * - detailed route of the change
     - 0 violations, 0 antenna violations

What failed or went unchecked
-----------------------------

* r1 to r5 above failed, and r4's layout was replaced by the registered
  flag.
* The bench does not require the pacing. Release 2.0's RTL passes every
  functional check of ``store_stream``, and only the goal
  ``bench_store_wait_max`` catches an unpaced RTL.
* The rates are printed, not checked. ``store_rows_per_cycle`` and the
  periodic ``bench:`` lines are read against the model by hand, and the
  STORE issue rate is an estimate that does not tell the two RTLs apart.
* ``store_stream`` has no reset in mid-stream, so no run resets while rows
  are held and paced. The bench's other reset runs and the four-state check
  cover the registers' values after reset.
* The RTL was compared with the cycle model once, by a script that was not
  kept.
* Release 2.0's RTL reads 0.418 a row an edge with one low in 6 at one
  alignment, where the model without pacing gives 1/2. The bench's windows
  of about 240 to 290 edges are likely too short for release 2.0's slot-
  limited rate to settle.
