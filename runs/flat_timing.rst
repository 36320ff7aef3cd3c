Flat timing across the hierarchy
================================

The flat run times the block with every tile copy as its own netlist and
parasitics, under the top's constraints, at SS and FF in both modes. It read
-4.8 ps of hold at FF on ``ld_data[176]`` to
``u_load_stage.input_data[176]``, a top input port path. The top's
constraints count the port budgets from the register nearest the mean clock
arrival of the top's registers, and the top's sign-off passes there. Flat,
the same constraints took the mean over both levels' registers, 31,783 of
them, of which the tiles' registers arrive earlier, and the reference moved
by about 150 ps.

The flat script now defines the reference procedure that the top's port
constraints call when it is named. It takes the rule of the sign-off command's
port script over the top's own 7,071 registers and leaves every register
inside a tile copy out. The check fails unless each session takes exactly one
such reference, and a bad case with constraints that take the mean over every
register fails as it must (``make test-own-checks``).

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - first layouts, mean over both levels
     - +25.7
     - -4.8
   * - first layouts, the top's own registers
     - +25.7
     - +3.4
   * - final layouts (clean ``make signoff`` at commit f33dfa1)
     - +28.4
     - +6.7

Both modes, ``func`` and ``shift``, were run at SS and FF in each case, with
no unannotated driver. No path across the tile boundary failed in any run.
