Figwort-MMA releases
====================

Every Figwort-MMA release is one commit of this repository, built from its
RTL and signed off by ``make signoff`` on a clean checkout of that commit.

Release 5.0
-----------

Release 5.0 lays out the 32-lane block anew, so that one set of final
layouts closes at 1.65 GHz (606.0 ps) and is signed off at 1.45 GHz
(``mma_tile``, ``mma_top``), 1.55 GHz (``_1550``) and 1.65 GHz
(``mma_tile_1650``, ``mma_top_1650``). The outline, the pin file, the
memories, clocks, modes, RTL and every cycle of the interface are release
3.0's, so the new block replaces the old one in the chip's floorplan. The
16-lane derivative keeps release 4.0's layouts (plan, A 1.65 GHz grade on
the same outline).

Release build
~~~~~~~~~~~~~

The figures come from one ``make signoff`` on a clean checkout of commit
c5c0562 with an empty build folder, which rebuilt all four levels from the
RTL to GDS and ran the eight configurations, the derivative's DEF hashes and
the own checks. All eight configurations gave SIGNOFF PASS there
(``mma_tile``, ``mma_tile_1550`` and ``mma_tile_1650`` 27 passed,
``mma_top``, ``mma_top_1550`` and ``mma_top_1650`` 29, ``mma_tile_l16`` 27,
``mma_top_l16`` 29), the derivative's final DEFs matched release 4.0's, and
the own checks passed but ``spare-overflow-mma_top`` (8 of 42 groups) and
``spare-overflow-mma_top_l16`` (8 of 47), which are pending; ``make
signoff`` therefore ended non-zero after them, as in earlier releases. The
own checks of the new layouts: scan shift through all 38 chains (765 to
1,206 flops), four-state reset, flat timing +62.0, +34.5 and +5.5 ps setup
and +7.0 ps hold at the three grades, summed drop 1.92, 2.05 and 2.18%,
views within 0.8 ps (slow views' minimum periods 603.9 and 571.3 ps), spare
maps of 18 and 42 groups, the load-guard and clock-gate proofs with their
bad inputs, and idle power 10.9, 11.5 and 12.1 mW without the memories'
allowance (5.3, 5.3 and 5.2%).

``signoff run --release`` on each configuration, each with its own
``--out``, ran on the same build from a clean checkout of 34466e3, which
adds to c5c0562 only documents, the layout pictures, the recorded figures
and the equivalence check of CI: SIGNOFF PASS with 28, 28, 28, 30, 30, 30,
28 and 30 checks passed. ``make handoff`` on that checkout wrote the views
of all four levels, with manifests that name commit 34466e3. ``.ci/run``
on a clean clone of dbe6897 with an empty home folder gave 42 passed, 0
failed, in 1,310 s (about 22 minutes), beside the last release run for
its first 16 minutes; ``make ci`` on a clean clone of 34466e3 gave the
same count in about 36 minutes beside the release runs and the own checks.
A first run on a clean clone of 1305acf failed one step, the tile's
equivalence (What failed on the way). Later commits change only
documents.

The final DEFs of the new layouts are the same in the development build and
the release build, and in CI on a clean clone: tile e930132c..., top
d8e4f29e... (runs, Final layouts by hash). The derivative's are release
4.0's: tile b88b2940..., top 436a0455....

Figures
~~~~~~~

.. list-table:: Release 5.0 against release 3.0 (release build; 3.0 from release 4.0's release build)
   :header-rows: 1

   * - Figure
     - Release 5.0, 1.45 / 1.55 / 1.65 GHz
     - Release 3.0, 1.45 / 1.55 GHz
   * - Setup, tile
     - +38.7 / +24.2 / +5.5 ps
     - +47.4 / +23.3 ps (-15.8 ps at 1.65 GHz)
   * - Setup, top
     - +62.5 / +35.0 / +11.9 ps
     - +37.6 / +10.1 ps (-13.0 ps at 1.65 GHz)
   * - Hold at SS and FF
     - tile +20.7 / +7.0 ps, top +22.2 / +8.0 ps
     - tile +22.6 / +7.6 ps, top +23.0 / +7.8 ps
   * - Slow views' minimum period
     - tile 603.9 ps, top 571.3 ps
     - tile 626.1 ps, top 612.3 ps
   * - Sustained power at TT, top (tile)
     - 228.8 / 242.6 / 256.9 mW (20.8 / 22.2 / 23.7 mW)
     - 221.6 / 234.9 mW (20.0 / 21.3 mW)
   * - Leakage at TT, top (tile)
     - 1.12 mW (0.096 mW)
     - 1.12 mW (0.076 mW)
   * - IR drop, tile and top
     - 0.30 / 0.32 / 0.34% and 1.62 / 1.73 / 1.84%
     - 0.39 / 0.42% and 1.55 / 1.66%
   * - Clock insertion at SS, tile and top
     - 137.8 and 257.1 ps
     - 133.8 and 250.3 ps
   * - Clock skew at SS, tile and top
     - 27.6 and 21.6 ps
     - 27.8 and 34.6 ps
   * - Utilization, tile and top
     - 69.3% and 63.4%
     - 69.4% and 62.7%
   * - SLVT, tile and top
     - 32.0% and 10.0%
     - 25.3% and 9.9%
   * - Placed cells, tile and top
     - 18,371 and 32,555
     - 18,707 and 31,819

Changes
~~~~~~~

* Constraints and configurations: the grade 1650 (606.0 ps, top port
  budgets 243 and 273 ps, the tile's scaled with the period), and
  ``mma_tile_1650`` and ``mma_top_1650`` with the locked limits. The layout
  grade is a setting of each design: 1650 for the 32-lane levels, 1550 for
  the derivative. The tile is synthesized at 1.55 GHz.
* Tile layout: cells within 40 ps of setup slack take SLVT ahead of repair
  at placement, after the tree and in the routed ECO, up to 31.5% and 32%;
  setup repair after the tree and on global routes changes only the cells
  of the failing ends; M5 straps of 0.216 um in place of 0.12 um.
* The top's scripts and settings are release 3.0's, at the grade.
* Checks: flat timing, summed IR figures, views and idle power at the third
  grade; path classes on every configuration, the tiles' gates found by
  query; the equivalence check through the synthesized netlist; every final
  DEF held by hash (``make hash-LEVEL``), the derivative's also in ``make
  signoff``; the gate proof asserts that the tiles' gate closes within six
  edges of the last broadcast.
* Records: the plan's section on the grade, the design review's rows E1 to
  E5, the run record of the grade with the tile's trials and ledger, and
  the pending rows cited by title and section.

What failed on the way
~~~~~~~~~~~~~~~~~~~~~~

* Synthesis at 1.65 GHz spent 130 um2 more than release 3.0's netlist, and
  the tile's first trial reached 74.0% of its rows after the tree.
* Every trial that sized the whole design after the tree or on global
  routes ended at 70.1 to 71.4%, over the band.
* SLVT filled on global routes took 147 hold buffers; power recovery after
  repair changed nothing.
* A tile at 69.3% dropped 0.55% on VSS beside the east trunk buffer, over
  the locked 0.5%; the wider straps cured it.
* Two tiles at 69.3% reached only +1.4 ps at sign-off, where the view needs
  about +4.5 ps: the worst path was all SLVT but its capture register, which
  the fill did not see by its data pin.
* CI's equivalence check of the new tile, from the RTL straight to the
  layout's netlist, ended INCONCLUSIVE (no relation between the registers);
  the check now goes through the synthesized netlist.

Open
~~~~

* ``tile_clock_insertion``: 137.8 ps against 120 ps (release 3.0 133.8 ps).
* ``top_clock_insertion``: 257.1 ps against 230 ps (release 3.0 250.3 ps).
* ``spare_overflow``: 8 of the top's 42 spare groups stand on global-route
  cells past the adjusted capacity, seven of them not a pin register's only
  group within 30 um (release 3.0: 11 and ten); the detailed route is clean.
* The derivative's ``top_clock_insertion_l16`` and ``spare_overflow_l16``
  stay as in release 4.0.

Noticed and left alone
~~~~~~~~~~~~~~~~~~~~~~

* The top needed no RTL change at 1.65 GHz: its layout at the grade closed
  the ``ro_ready`` enables and the gates on the input pins by sizing, with
  the top's rows at 63.4%. The plan's prepared ``ro_ready`` decision and the
  input gates' enables built from the pins were therefore not built.
* The tile's insertion rose by 4 ps with the heavier register clock pins;
  the tree was not retuned, since its design is release 3.0's.
* Sign-off's ``rtl`` check of the tile rests 659 of 9,550 compare points on
  random cycles, as in release 3.0, whose netlist synthesis gives again.

Release 4.0
-----------

Release 4.0 adds the 16-lane derivative, ``mma_tile_l16`` and ``mma_top_l16``,
beside release 3.0, which is unchanged: one commit builds and signs off both
designs. The derivative has release 3.0's function, ports, pin order,
memories, clocks and modes at ``LANES`` = 16, on its own outline of 256.4 x
205.12 um (plan, A 16-lane derivative).

Release build
~~~~~~~~~~~~~

The figures come from one ``make signoff`` on a clean checkout of commit
67b57da with an empty build folder, which rebuilt all four levels from the
RTL to GDS and ran the six configurations and the own checks.
All six configurations gave SIGNOFF PASS there (``mma_tile`` and
``mma_tile_1550`` 27 passed, ``mma_top`` and ``mma_top_1550`` 29,
``mma_tile_l16`` 27, ``mma_top_l16`` 29), and the own checks passed but
``spare-overflow-mma_top`` and ``spare-overflow-mma_top_l16``, which are
pending. ``signoff run --release`` on each configuration, each with its own
``--out``, ran on the same build from a clean checkout of 656abec, which
adds documents, the recorded figures and a change to the order of CI's
steps: SIGNOFF PASS with 28, 28, 30, 30, 28 and 30 passed. ``make
handoff`` on that checkout wrote the views of all four levels, with
manifests that name commit 656abec. ``make ci`` on a clean clone of f3493a1
gave 38 passed, 0 failed, in about 30 minutes while a sign-off build ran
beside it, and ``.ci/run`` on a clean clone of 714eed6 with an empty home
folder gave 38 passed, 0 failed, in about 24 minutes, alone on the machine.
Later commits change only documents.

The derivative's own checks: scan shift through all 38 chains (635 to 1,205
flops), four-state reset, flat timing +54.4 ps setup and +7.1 ps hold,
summed drop 1.68%, views within 2.1 ps (slow views' minimum periods 621.2
and 602.7 ps), spare maps of 18 and 47 groups, the load-guard and
clock-gate proofs with their bad inputs, and idle power 10.6 mW without the
memories' allowance, 7.8% of the sustained 136.3 mW.

Release 3.0's final DEFs came out byte for byte as released (tile
2f78f420..., top a59f78c0...), from the release build, from CI on a clean
clone of f3493a1 and from the development build. The derivative's final
DEFs are the same in all three: tile b88b2940..., top 436a0455....

Changes
~~~~~~~

* RTL: the sizing parameter stands in a lanes package of its own, one file
  for each design, and the define ``MMA_L16`` names the derivative's cells
  and gives it one tiles' clock gate a tile. Release 3.0's netlists are
  byte for byte as before.
* Bench and cases: the bench takes its DUT and case folder from the same
  define; the derivative's cases are the generator's at 16 lanes, and
  release 3.0's regenerate byte for byte.
* Layout: every stage reads its level's settings, and the derivative's are
  read over release 3.0's: its outline, the macro row in mirrored pairs with
  a solved M5 offset, its pin file, a spare area in each shared channel, and
  the tiles' gates in the risers' places. Its bump feed points are release
  3.0's array over the smaller die.
* Checks: the views check holds the slow view's minimum period to every
  grade's period. The own checks, CI and ``make handoff`` cover both
  designs, and ``make tile-base`` and ``make top-base`` hold release 3.0's
  DEFs by hash.
* Records: release 2.1's leftover limit files are gone, and the pending row
  ``spare_overflow`` gives the release 3.0 build's 11 groups.

What failed on the way
~~~~~~~~~~~~~~~~~~~~~~

* Copies of the one RTL tiles' gate made by the tree stage left the
  equivalence check INCONCLUSIVE (no partner for the tiles' clock pins), so
  the derivative's RTL holds the eight gates.
* The first derivative tile at 45 rows came out at 70.4%, outside the
  utilization check's band; the growth factor is now 1.16 (46 rows, 67.6%).
* Three tile placements stopped at the spare groups with the loop's
  keep-out at 60 and 40 ps; it is 20 ps and 0.5 um in the derivative.
* The first macro row stood the pairs one halo apart and left 4 um at the
  east edge, where a cell lay 41.5 um from any spare group.
* The derivative's first top sign-off failed ``ir``: release 3.0's bump
  points lay outside its die.
* A second spine buffer to unload the spine wire of the gates' clock pins
  made the tile pins later at the tree stage and was dropped.

Open
~~~~

* ``top_clock_insertion_l16``: 249.8 ps against the derivative's target of
  240 ps (floor about 239 ps). The gates' clock pins load the spine more
  than the gate stage that they replace saved, so the derivative's
  insertion equals release 3.0's rather than falling by about 15 ps.
* ``spare_overflow_l16``: 8 of the derivative top's 47 spare groups stand on
  global-route cells past the adjusted capacity; the detailed route is
  clean.
* Release 3.0's open rows stay: ``tile_clock_insertion``,
  ``top_clock_insertion`` and ``spare_overflow``.

Noticed and left alone
~~~~~~~~~~~~~~~~~~~~~~

* The derivative's memory hold cells rose to 24 on chains that end at a
  memory pin (release 3.0: 7), with memory leads of 35.4 to 50.4 ps at SS
  against 37.7 to 56.5 ps.
* 753 M7 edges over the derivative's bottom tile are one or two tracks past
  the router's adjusted capacity (release 3.0: 41); none is past the full
  capacity.
* The first layout of release 3.0 with a view at 707.6 ps is gone, and its
  cause is still not found; on the release layouts the view's and the
  timer's minimum periods differ by at most 8.2 ps, for reasons the
  integration notes give.
* Path classes are not run on the derivative.

Release 3.0
-----------

Release 3.0 is a new top, built from its RTL on release 2.0's floorplan and
methods. Every memory clock is gated, and one gate stops the tiles' clock, so
that the memories and the tiles draw no clock power on edges that do not need
them (plan, Power recovery). Release 2.1's store pacing is now in the RTL.
The tile is release 2.0's, byte for byte. The release is commit d63590a.

Release build
~~~~~~~~~~~~~

The figures come from one ``make signoff`` on a clean checkout of commit
8ff3fe1. Its build folder held only the tile's layout, built from the RTL by
a clean run at f924f9e, whose stages make found up to date by content. The
tile's inputs are the same at both commits, and its final DEF is release
2.0's. The run rebuilt the top from the RTL to GDS, gave SIGNOFF PASS under
all four configurations and ran the own checks. ``signoff run --release`` on
each configuration and ``make handoff`` ran on the same build from a clean
checkout of commit a87050f, which adds the recorded figures.

The release's commits after 8ff3fe1 change no RTL, layout script or
constraint. They add records, documents, the tiles' gate in the path-class
report, and a fix to the flow check that CI runs on the final layout, which
now reads the constraints again after the parasitics, as sign-off does.
Excerpts of the reports are in runs/mma_tile_signoff.txt,
runs/mma_top_signoff.txt, runs/release.txt and runs/signoff.csv, and the
power record is runs/power.rst.

``make ci`` gave 23 passed, 0 failed on a clean clone of aeddf87, in about 19
minutes of steps, with the top's final DEF byte-identical to the release
build's. A first run on a clean clone of a87050f failed one step, the flow
check on the top, on a false input hold miss. 23f24ef fixed the check.

Figures
~~~~~~~

Timing is at SS 0.63 V 100 C with 5% OCV and 20 ps setup uncertainty, hold at
SS and FF with 8 ps. Each level is laid out once and signed off under the
configurations of the specification's 1.45 GHz (``mma_tile``, ``mma_top``)
and of the 1.55 GHz grade (``mma_tile_1550``, ``mma_top_1550``). A figure
that differs by grade is given as "1.45 / 1.55", and release 2.1's top figure
follows as "2.1" where it differs. Counts of cells and areas are given with
the spare cells and, in brackets, without them.

.. list-table:: Release 3.0 against the targets
   :header-rows: 1
   :widths: 28 24 22 26

   * - Target
     - Specification
     - Tile
     - Top
   * - Setup at 1.45 GHz (689.6 ps)
     - >= 0
     - +47.4 ps
     - +37.6 ps (2.1 +64.3)
   * - Setup at the 1.55 GHz grade (645.1 ps)
     - >= 0
     - +23.3 ps
     - +10.1 ps (2.1 +39.8)
   * - Accumulate loop at SS, 1.45 and 1.55 GHz
     - >= 0
     - +81.4 and +36.9 ps
     -
   * - Hold at SS and FF
     - >= 0
     - +22.6 / +7.6 ps
     - +23.0 / +7.8 ps
   * - Scan shift at 10 ns, hold at FF
     - >= 0
     - +7.6 ps
     - +7.8 ps
   * - Flat timing across both levels, setup at SS and hold at FF
     - >= 0
     -
     - +38.4 / +7.6 ps, at the grade +10.9 / +7.6 ps (2.1 +57.0 / +7.3,
       +23.3 / +7.3)
   * - Enables of the memory gates and the tiles' gate, setup at SS and hold
       at FF
     - >= 0
     -
     - memory gates +95.0 / +50.5 ps, tiles' gate +101.7 / +57.2 ps, hold at
       FF +133.5 and +245.2 ps
   * - Power on the sustained workload, TT
     - top at most 240 / 255 mW (goals)
     - 20.0 / 21.3 mW
     - 221.6 / 234.9 mW (2.1 252.2 / 267.7)
   * - Idle power less the memories' 24 mW, TT
     - at most 10% of the sustained figure less 24 mW
     -
     - 10.5 / 11.1 mW, 5.3% at both grades (2.1 69.3 / 73.9 mW, 30.4 /
       30.3%)
   * - LOAD wait under a load stream (bench ``load_stream``)
     - <= 3 edges
     -
     - 2 edges
   * - Row-out wait with rows held (bench ``store_stream``)
     - <= 10 edges
     -
     - 10 edges
   * - Utilization on the final layout
     - 68% tile, 62% top
     - 69.4% (68.7%)
     - 62.7% (61.8%) of the south region's rows
   * - Cell area (sign-off)
     -
     - 2,953.4 um2 (2,920.6)
     - 5,397.4 um2 (5,314.1)
   * - Synthesized cells against the planned 72,000 and 50,000, and placed
       cells
     - at most 1.5 times the plan
     - 15,992, placed 18,707 (18,455)
     - 20,684, placed 31,565 (30,977)
   * - Spare cells
     - 1 to 2% of cell area
     - 18 groups, 252 cells, 32.8 um2 (1.1%)
     - 42 groups, 672 cells, 83.3 um2 (1.5%), none used
   * - Die area (locked goal)
     - 4,000 to 4,450 and 56,000 to 62,000 um2
     - 4,428 um2
     - 61,827 um2
   * - Static IR drop, worst rail
     - 0.5% tile, 2.5% top, 3% in all
     - 0.39 / 0.42%
     - 1.55 / 1.66%, in all 1.95 / 2.08% (2.1 2.03 / 2.17%)
   * - SLVT share
     - <= 32% of cells
     - 25.3% (25.6%)
     - 9.9% (10.1%)
   * - Scan
     - full scan, chains <= 1,500 flops
     - four chains of 773 to 788
     - 38 chains (the tiles' 32 and six of 1,178 to 1,199), all 32,153
       flops, 372 of them spare
   * - Routing layers
     - tiles to M5, top to M7, M8 and M9 power
     - M5
     - M7, supplies to M9
   * - Outline
     - 1.25:1, pins on the south edge
     - 278 x 15.93 um strip
     - 278 x 222.4 um, 1.250
   * - Channels between tiles
     - <= 10 um
     -
     - 2.55 um
   * - Clock insertion at SS (sign-off)
     - tile 120 ps, top 230 ps
     - 133.8 ps (open)
     - 250.3 ps (open, 2.1 235.0)
   * - Clock skew at SS, slew at TT
     - slew <= 60 ps
     - 27.8 ps, 26.4 ps
     - 34.6 ps, 34.0 ps
   * - Hold cells
     - <= 500 tile, <= 4,000 top
     - 207
     - 2,945 (2.1 3,021)
   * - Throughput (bench ``test=workload``)
     - 8 x lanes INT8, lanes INT16 MACs a cycle
     - 32 and 8 a tile
     - 256 and 32 at 32 lanes
   * - Latency from issue to the array
     - <= 10 cycles
     -
     - 6, 7 for INT16

The SRAMs' Liberty is typical only, so the top's figures on SRAM paths, its
memory power (3 mW a memory) and its IR drop are estimates. The top's power
counts each tile at the power of the tile's own workload run at the same
grade, which keeps the tile busy every cycle. The worst path of each class at
both grades is in runs/path_classes.txt, and the spare map is in the
integration notes (Spare cells).

Power
~~~~~

Sustained power is the sign-off command's figure on the bench's workload.
Idle power is ``make idle-power-mma_top`` after reset, a short workload and
1,200 edges with nothing in flight or offered, each level at its own
activity. Both are at TT, and both include the memories' fixed 24 mW (3 mW a
memory), which the target leaves out. Memory figures rest on the memories'
abstract Liberty and are estimates (runs/power.rst).

.. list-table:: Power before and after the gates
   :header-rows: 1

   * - Figure
     - 2.1, 1.45 GHz
     - 3.0, 1.45 GHz
     - 2.1, 1.55 GHz
     - 3.0, 1.55 GHz
   * - Sustained
     - 252.2 mW
     - 221.6 mW
     - 267.7 mW
     - 234.9 mW
   * - Sustained less 24 mW
     - 228.2 mW
     - 197.6 mW
     - 243.7 mW
     - 210.9 mW
   * - Idle
     - 93.3 mW
     - 34.5 mW
     - 97.9 mW
     - 35.1 mW
   * - Idle less 24 mW
     - 69.3 mW (30.4%)
     - 10.5 mW (5.3%)
     - 73.9 mW (30.3%)
     - 11.1 mW (5.3%)
   * - Idle target, less 24 mW
     -
     - at most 19.8 mW
     -
     - at most 21.1 mW

At idle, release 2.1's memory clock pins drew 39.0 mW, and its tiles' trees
and ungated registers 19.4 mW. Release 3.0's largest idle groups are the
top's clock tree up to its gates (4.7 mW) and its ungated registers
(3.0 mW).

Changes since 2.1
~~~~~~~~~~~~~~~~~

- Store pacing is in the RTL as release 2.1's patch wrote it (plan, Store
  pacing), and the bench with ``store_stream`` after ``burst`` is the bench.
  The metal-only change's configurations (``mma_top_eco2``), patches and
  layout stage are gone. Release 2.1 stays buildable from its commit.
- Memory clock gates (plan, Power recovery). Each of the six single-port
  macros has a gate of its own, and so do each register file's read and write
  clocks. The gate is an ICGx8DC beside the macro's clock pin at the end of
  its branch of the tree. The queue's gates take the macros' access terms,
  which come from registers. The staging gates take registered supersets of
  their access (a row arriving, or rows waiting with no read landing),
  because their access waits on ``ro_ready`` and on issue's pop in the same
  cycle. The memories keep their clock lead, measured at the macro pin with
  the gate included.
- Tiles' clock gate. One gate stops the eight tiles' clocks while no
  broadcast is in their pipelines. It opens on the ``bc_valid`` registers,
  holds for the five edges that a STORE's row needs to leave a tile, and is
  open from the first reset edge to six edges after the last. It stands below
  the risers' row, behind the spine buffer.
- The CFG clock-gate override opens every new gate, and ``scan_en`` opens
  them in shift. A gate held open changes power only.
- Idle power is measured by an own check (``make idle-power-mma_top``) from a
  simulation of the final netlists of both levels, each at its own activity.
  It fails where idle less the memories' 24 mW allowance is over 10% of the
  sustained figure less the same. It failed on release 2.1's netlists
  (69.3 mW against 22.8 mW at 1.45 GHz, runs/power_2_1.rst).
- Proofs (``make gate-proof``, in CI and in ``make signoff``) show that every
  memory access and every tile edge passes its gate, with six bad inputs that
  fail.
- The top's configurations gain goals on the row-out wait (at most 10 edges)
  and on power (at most 240 mW at 1.45 GHz and 255 mW at 1.55 GHz).
- ``make tile-base`` holds the tile's final DEF to release 2.0's hash. The
  hand-off stage's stamp holds the commit, so a new commit writes views that
  name it.
- The top's picture of the south region marks the memory gates and the
  tiles' gate (runs/mma_top_south_gates.png).

Status
~~~~~~

Closed:

- Both levels sign off under all four configurations, in both modes
  (``func``, ``shift``) at SS, TT and FF, and meet the release bars
  (runs/release.txt). The tile signs off under ``mma_tile`` and
  ``mma_tile_1550``, and the new top under ``mma_top`` and
  ``mma_top_1550``, with the goals on power (221.6 and 234.9 mW against 240
  and 255), the row-out wait (10 edges) and the LOAD wait (2 edges).
- Idle power meets its target at both grades (``idle-power-mma_top``), and
  the check failed on release 2.1's netlists.
- The top's twelve bench runs pass on the new RTL, with the ``override`` run
  toggling the override mid-stream and the workload's INT8 and INT16 rates
  unchanged (256 and 32 MACs a cycle). Mutants and coverage pass.
- ``gate-proof`` shows that every memory access and every tile edge passes
  its gate, and the load-guard proof passes.
- The final netlist is proved equal to the RTL, the four-state reset check
  passes, and the scan-shift simulation passes through all 38 chains.
- Full scan at both levels, with 3,125 of 3,125 flops in each tile and
  32,153 of 32,153 in the block, 7,153 of them in the top's own six chains.
- The tile's final DEF is release 2.0's (``make tile-base``).
- The change's review and one more reader's review stand in the design
  review (Release 3.0 power recovery, rows Q1 to Q5 and S1 to S5).
- The project's own checks pass at both grades but one (below).
- The top's final DEF, SHA-256
  a59f78c02b37677a7fb3e89a3052e096fa1d160eb16175ef98825f6914bef716, came out
  the same in the release build, the development build and CI on two clean
  clones with empty build folders (a87050f and aeddf87).

Open (signoff/pending):

- The tile's insertion (``tile_clock_insertion``), 133.8 ps against 120 ps.
  The plan derives a floor of about 131 ps for a fanout of 8 over 139 um of
  M4.
- The top's insertion (``top_clock_insertion``), 250.3 ps against 230 ps,
  15.3 ps more than release 2.1's, since every tile branch now passes the
  tiles' gate. A gate for each tile in its riser's place would take back part
  of it (runs/power.rst).
- The own check ``spare-overflow-mma_top`` (``spare_overflow``) fails on the
  global route. Of the top's 42 spare groups, 11 stand on global-route cells
  that overflow by one to three tracks, ten of them not a pin register's only
  group within 30 um (12 and ten in release 2.1). The detailed route is
  clean.

Known limitations:

- Setup at the grade is +10.1 ps at SS, on the ``ro_ready`` input to the
  store staging's count, against +39.8 ps in release 2.1's layout.
- The staging gates open on every edge with a row arriving or rows waiting,
  also where the row-out port or issue then holds the read back.
- The pacing costs rate where ``ro_ready`` falls on a fixed period while
  rows are held (integration notes, Row-out port). The bench's
  ``store_stream`` run does not require the pacing, and only its goal
  catches an unpaced RTL.
- With rows streaming while LOADs wait on the SRAM, each read turn costs the
  load port one edge, and the bench's load stream takes 0.45 rows an offered
  edge.
- The load-guard proof runs the staging SRAM on the free clock, since with
  its gate the induction did not end in 15 minutes. ``gate-proof`` covers
  the gate.
- The kit's memories have no layout, so their cells in the GDS are empty,
  and their timing and power are estimates. A compiled macro saves part of
  its clock energy by itself when not enabled, so the memory savings are
  estimates too.
- The tile's utilization, 69.4%, lies 1.4 points over its 68% target, inside
  the 1.75 points that one row is worth.

Not checked: the block inside a chip, and the memories' real timing, power
and layout.

Release 2.1
-----------

Release 2.1, commit e349b31, lays store pacing in metal on release 2.0's top.
Its README, like that of each earlier release, gives the release's figures,
changes and status in full.

Release 2.0
-----------

Release 2.0, commit dad0927, builds both levels anew, with the load read
turns in the RTL and scan-ready spares.

Release 1.4
-----------

Release 1.4, commit 5f05ab6, adds the load read turns, in metal on release
1.3's top.

Release 1.3
-----------

Release 1.3, commit be803d6, adds spare cells at both levels.

Release 1.2
-----------

Release 1.2, commit e57fa55, adds the 1.55 GHz grade on the same layouts.

Release 1.1
-----------

Release 1.1, commit 7046194, builds the clock distributions by script at both
levels.

Release 1.0
-----------

Release 1.0, commit 1c335b6, signs off the tile and the top at 1.45 GHz.
