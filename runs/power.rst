Power recovery on a new top
===========================

Release 3.0 rebuilds the top from its RTL with every memory clock gated and
one gate on the tiles' clock, and measures idle power (plan, Power
recovery). The tile is release 2.0's. Before any change we measured release
2.1's changed top (runs/power_2_1.rst): 252.2 mW on the sustained workload
at 1.45 GHz and 69.3 mW at idle without the memories' 24 mW allowance, three
times the idle target. Its memory clock pins drew 39.0 mW busy or idle, and
the eight tiles' trees and ungated registers 19.4 mW at idle.

The figures below come from the release build: one ``make signoff`` on a
clean checkout of 8ff3fe1 with an empty build folder (final DEF SHA-256
a59f78c02b37677a7fb3e89a3052e096fa1d160eb16175ef98825f6914bef716, the tile release 2.0's). Sustained power is the sign-off
command's ``power_mw``, idle power ``make idle-power-mma_top`` at TT. Every
memory figure rests on the memories' abstract Liberty and is an estimate.

Results
-------

.. list-table:: Sustained and idle power by level (mW, TT)
   :header-rows: 1

   * - Figure
     - 2.1, 1.45 GHz
     - 3.0, 1.45 GHz
     - 2.1, 1.55 GHz
     - 3.0, 1.55 GHz
   * - sustained, top level without tiles
     - 68.501
     - 37.865
     - 73.091
     - 40.368
   * - sustained, eight tiles (each at its own busy run)
     - 159.729
     - 159.729
     - 170.568
     - 170.568
   * - sustained, with the memories' 24 mW (``power_mw``)
     - 252.230
     - 221.594
     - 267.658
     - 234.935
   * - idle, top level without tiles
     - 49.108
     - 9.603
     - 52.418
     - 10.187
   * - idle, eight tiles
     - 20.162
     - 0.904
     - 21.490
     - 0.904
   * - idle, without the allowance
     - 69.270
     - 10.507
     - 73.908
     - 11.091
   * - idle, with the allowance
     - 93.270
     - 34.507
     - 97.908
     - 35.091
   * - idle less 24 mW against sustained less 24 mW
     - 30.4%
     - 5.3%
     - 30.3%
     - 5.3%

Both grades meet the idle target (at most 10%, 19.8 and 21.1 mW) and the
power goals (at most 240 and 255 mW). The own check's lines in the release
build::

    PASS idle power at 1450: 10.507 mW without the allowance is 5.3% of the sustained 197.594 mW, within 10% (19.759 mW)
    PASS idle power at 1550: 11.091 mW without the allowance is 5.3% of the sustained 210.935 mW, within 10% (21.093 mW)

On release 2.1's netlists the same check failed at both grades, 30.4% and
30.3% (runs/power_2_1.rst).

.. list-table:: Top level by group, without tiles, at 1.45 GHz (mW, TT)
   :header-rows: 1

   * - Group
     - Idle, 2.1
     - Idle, 3.0
     - Sustained, 2.1
     - Sustained, 3.0
   * - memory clock pins (estimate)
     - 39.008
     - 0.000
     - 39.008
     - 8.481
   * - memory other pins and leakage (estimate)
     - 1.031
     - 1.031
     - 2.188
     - 2.020
   * - clock tree to the gates
     - 5.243
     - 4.749
     - 5.194
     - 4.695
   * - clock gates and their copies
     - 0.778
     - 0.738
     - 2.098
     - 2.114
   * - clock tree after the gates
     - 0.000
     - 0.002
     - 0.000
     - 0.346
   * - registers on the ungated clock
     - 2.985
     - 3.017
     - 2.990
     - 3.022
   * - registers behind gates
     - 0.003
     - 0.003
     - 5.124
     - 5.221
   * - hold cells
     - 0.001
     - 0.001
     - 1.329
     - 1.329
   * - other logic
     - 0.060
     - 0.062
     - 10.570
     - 10.638
   * - all
     - 49.108
     - 9.603
     - 68.501
     - 37.865

"Clock tree after the gates" is new: the memory branches' buffers now feed
the gates' clock pins, and the tree after the tiles' gate is the eight
risers and their delay buffers. At 1.55 GHz the groups scale with the clock
(runs are in the release build's ``checks/power/breakdown_1550.txt``): the
memory clock pins draw 9.058 mW sustained, and idle is 10.187 mW at the top.

Saving of each fix
~~~~~~~~~~~~~~~~~~

.. list-table:: At 1.45 GHz, TT (mW)
   :header-rows: 1

   * - Fix
     - Sustained
     - Idle
   * - memory clock gates (the memory clock pins)
     - 39.0 to 8.5, -30.5
     - 39.0 to 0.0, -39.0
   * - tiles' clock gate (the eight tiles)
     - none: sign-off counts each tile at its own busy run
     - 20.2 to 0.9, -19.3
   * - the rest of the top
     - 27.3 to 27.4
     - 9.1 to 8.6

The memory clocks saved more than the plan's estimate of about 17 mW, which
took the queue's macros as enabled on seven edges in ten: in the sign-off
run's workload their gated clocks toggle on 27% of the edges
(7.83e8 transitions a second against 2.90e9 ungated), the store staging's on
1.3% and the load staging's on none. The gates themselves are among the
325 cells of the clock-gate group, which grew by 0.02 mW.

Idle after the fixes is the top's own: its tree up to the gates (4.7 mW),
the registers on the ungated clock (3.0 mW), the memories' leakage (1.0 mW)
and the gates' clock pins (0.7 mW). Each tile is left with its leakage
(0.113 mW).

Which gates were built, and why
-------------------------------

Every memory clock is gated (ten gates, an ICGx8DC each). The tiles' gate
was built because release 2.1's idle breakdown showed that the memory gates
alone left about 30 mW at idle, over the 22.8 mW target: the tiles' trees up
to their gates and their ungated registers drew 19.4 mW of it. One gate
serves all eight tiles, since every tile is busy on the workload and idle
together.

The first layout put the tiles' gate in the spine buffer's place at the
clock pin. It drove the whole spine wire, and the tile pins came about 25
ps later; the top's registers, balanced to the tiles' registers, followed,
and sign-off's insertion at SS was 260.2 ps (development run, setup +35.5
ps, hold +6.4 ps at 1.45 GHz, 221.6 mW). The release layout keeps the spine
buffer at the pin and sets the gate 4 um below the risers' row in the
middle, where it drives only their net.

.. list-table:: Clock figures at SS (sign-off, 1.45 GHz)
   :header-rows: 1

   * - Figure
     - 2.1
     - gate at the pin
     - 3.0, gate below the risers
   * - insertion, registers' mean
     - 235.0 ps
     - 260.2 ps
     - 250.3 ps
   * - skew at the port registers
     - 15.5 ps
     - 16.4 ps
     - 17.3 ps
   * - clock skew, slew at TT
     - 26.6 ps, 29.4 ps
     - 31.5 ps, 33.1 ps
     - 34.6 ps, 34.0 ps
   * - hold cells
     - 3,021
     - 2,766
     - 2,945
   * - tile pins' spread on the extracted wires (eco stage)
     - 8.7 ps
     - 10.2 ps
     - 14.3 ps

The gate below the risers costs every tile branch its own delay, about 15
ps at the insertion. A gate for each tile in its riser's place would avoid
the extra stage, at the cost of eight enables; it is not built. The
memory gates keep the memories' clock lead: at the tree stage the macro
pins lead the registers' mean by 38 to 57 ps at SS and 28 to 45 ps at FF,
and 7 hold cells stand on chains that end at a memory pin (release 2.1:
9; scripts/hold_classes.py on both final DEFs).

Gating paths
------------

The path classes (runs/path_classes.txt) time every memory gate's enable
and the tiles' gate's enable against the gate's own clock pin, from the
release build's sign-off runs, at SS with 5% OCV and at FF for hold.

.. list-table:: Worst enable path of each kind of gate
   :header-rows: 1

   * - Gate
     - Setup at SS, 1.45 GHz
     - Setup at SS, 1.55 GHz
     - Hold at FF
     - Worst path
   * - memory gates
     - +95.0 ps
     - +50.5 ps
     - +133.5 ps
     - setup: ``u_op_queue.head_count[1]`` to the first queue SRAM gate
       (9 cells); hold: ``u_load_stage.read_landing`` to the load staging
       gate
   * - tiles' gate
     - +101.7 ps
     - +57.2 ps
     - +245.2 ps
     - setup: ``u_issue.bc_valid[1]`` to ``u_tile_gate`` (5 cells); hold:
       ``tile_drain[0]``

The memory gates' clock pins lead the registers by the memory lead and the
gate's delay, so their enables have less of the period than the macros'
own enables; the staging gates, whose access terms would have waited on
``ro_ready`` and issue's pop, take registered supersets and are not the
worst. Sign-off times the same checks (slack, gating included) and passes
them at every corner.

What failed
-----------

* The first layout's tiles' gate at the clock pin (above).
* The eco stage's clock balance failed on the first layout with the tiles'
  gate on the clock pin's net (ODB-1200): it took the gate's clock pin and
  the memory branches for roots of the registers' tree. The stage now
  leaves them out.
* The load-guard proof ran for over 15 minutes once the load staging's
  SRAM had its gate; it now takes the gate out of both copies, which the
  gate proof covers (tests/formal/README.rst).
* The first RTL loaded the drain count from issue's reset copy, so a
  one-edge reset at an idle block never reached the tiles. The gate proof's
  reset comparison fails on that RTL, which is one of its bad inputs.
* ``spare-overflow-mma_top`` fails, as in releases 1.3 to 2.1: 11 of the 42
  groups stand on global-route cells that overflow by one to three tracks, 10
  of them not a pin register's only group within 30 um.

Not measured: glitch power, power at SS and FF, and the memories' real
clock energy when not enabled. Idle was measured on one short workload
before the window.
