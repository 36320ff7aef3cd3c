The 16-lane derivative's layouts
================================

These are the runs that decided the 16-lane derivative's layout, from the
trial synthesis to sign-off, in the development build at 8 threads, failed
ones included. Timing in the flow's summaries is at the layout's grade
(1.55 GHz constraints), setup at SS and hold at FF. The plan's section "A
16-lane derivative" gives the sizes and the reasons; this record gives what
the runs showed.

Trial synthesis
---------------

.. list-table::
   :header-rows: 1

   * - Tile
     - Cells
     - Flops
     - Area (um2)
     - Worst slack (estimate)
   * - release 3.0, 32 lanes
     - 15,992
     - 3,089
     - 2,349.6
     - -53.4 ps
   * - derivative, 16 lanes
     - 10,864
     - 2,530
     - 1,664.4
     - -56.1 ps

The slacks are synthesis's own, with ideal clocks and fan-out wires, and
release 3.0's tile closes from the same figure. The top's synthesis gave
21,413 cells and 7,069 flops, against 20,700 and 7,069.

Tile
----

.. list-table::
   :header-rows: 1

   * - Run
     - Rows
     - Utilization
     - Setup (ps)
     - Hold (ps)
     - Result
   * - 1, growth 1.13, width 254.4 um
     - 45
     - 70.4%
     - +15.3
     - +8.0
     - over the 2-point band (2,172.6 um2 of cells)
   * - 2, growth 1.16, width 256.4 um
     - 46
     - 67.6%
     - +23.2
     - +7.9
     - kept; 0 violations after the detailed route

Three placements stopped before run 1 at the spare groups: with the loop's
keep-out at 60 ps and 1 um (about 800 cells) lane 0's second area had no
clear window in its middle half, and at 40 ps with 1 um and with 0.5 um
(about 580 cells) lanes 0 and 2 had none. The derivative's strip is 12.96 um
high against 15.93 um, and the loop's near-critical cells cover more of each
area. At 20 ps and 0.5 um (219 cells) every area has a window, and the
farthest logic cell lies 16.7 um from a group, against the 20 um limit.

Top
---

* Floorplan. Without a pin file the floorplan places the pins by the lane
  rule and stops; ``scripts/pin_file.py`` wrote ``flow/top/pins_l16.csv``
  (1,210 pins) from that floorplan, and every later run reads it.
* First placement, one gate copy a riser made by the tree stage. The macro
  row left 4.0 um at the east edge (the pairs stood only one halo apart
  back to back), and the routing estimate's top 5% read 1.36 of the target
  horizontally and 1.22 vertically, against release 3.0's 1.21 and 1.09.
  The layout routed with 0 violations, at 60.9%, setup +23.4 ps and hold
  +8.5 ps. The equivalence check of its netlist ended INCONCLUSIVE: it was
  EQUIVALENT at placement and INCONCLUSIVE after the tree stage, whose
  copies of the tiles' gate had no partner in the RTL for the tiles' clock
  pins. The RTL now has a gate for each tile.
* Second placement, with the RTL's eight gates. It stopped at the spare
  reach: a cell at the east edge stood 41.5 um from the nearest group. The
  pairs now stand two halos apart and each shared channel is a spare area of
  its own; the next placement has 47 groups and its farthest cell is 24.9 um
  from one.
* Final layout. Channels of 8.04 um, M5 pairs at an offset of 1.188 um, at
  least 2.02 um inside each channel's rows. 62.7% of the rows (61.7%
  without spares), setup +23.0 ps, hold +7.1 ps, 0 violations and 0
  antenna faults after the detailed route. The netlist is EQUIVALENT to the
  RTL.
* A second spine buffer below the risers' row, meant to take the gates'
  clock pins (about 6 fF each, against 2.3 fF for a riser buffer) off the
  end of the spine wire, put the tile pins 5 to 8 ps later at the tree stage
  (152.3 to 162.9 ps against 146.5 to 156.9 ps), and was dropped.

Wires over the tiles
--------------------

The global route's congestion report, read lane by lane over the bottom tile
(vertical edges are M7's, since M6 runs east-west):

.. list-table::
   :header-rows: 1

   * - Layout
     - Vertical edges over the tiles past the adjusted capacity
     - By lane (0 to 7)
     - Past the full capacity
   * - release 3.0
     - 41
     - up to 16 a lane
     - none
   * - derivative, first
     - 695, each by one track (7 of 8 used)
     - 118, 137, 15, 1, 3, 75, 176, 170
     - none
   * - derivative, final
     - 753 (708 by one track, 6 by two)
     - 175, 145, 15, 3, 10, 71, 193, 141
     - none

Every edge kept free tracks, and both layouts routed with 0 violations, so
the fallback of a 128-bit tile read port over two cycles was not needed.

Spare groups on overflowing cells
---------------------------------

The own check ``spare-overflow-mma_top_l16`` fails on the final layout: 8
of the 47 groups stand on global-route cells past the adjusted capacity,
none of them a pin register's only group within 30 um (channel2, r0c7,
r0c11, r1c7, r2c6, r3c4, r3c5, r3c7). The first layout had 3 of 44. The
detailed route is clean.

Clock figures against release 3.0
---------------------------------

Insertion and skew are sign-off's at SS (clock latency and skew of the
level's own registers). Hold cells are counted by ``scripts/hold_classes.py``
on the final DEFs, and the memory leads are the tree stage's, from each
memory's clock pin to the registers' mean.

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivative
     - Release 3.0
   * - tile insertion
     - 129.1 ps
     - 133.8 ps
   * - top insertion
     - 249.8 ps
     - 250.3 ps
   * - tile pins after the clock pin
     - 120.7 ps
     - 116.5 ps
   * - skew, tile and top
     - 22.1 and 22.3 ps
     - 27.8 and 34.6 ps
   * - hold cells, tile and top
     - 99 and 2,707
     - 207 and 2,945
   * - hold cells on chains that end at a memory pin
     - 24
     - 7
   * - memory leads at SS
     - 35.4 to 50.4 ps
     - 37.7 to 56.5 ps
   * - memory leads at FF
     - 26.0 to 39.2 ps
     - 27.5 to 44.7 ps

The 24 hold cells at memory pins stand on 18 pins: the command file's write
data and enable (3), the store staging's write data and enable (5), and the
write data of ``col_w`` (11), ``row_e`` (3) and ``row_w`` (2). Seventeen
came in at the tree stage and seven at the global route, where release 3.0
added none. None of them mends a miss. Timed at FF with every hold cell
taken out, each of the 18 pins meets the 6 ps margin by 16.2 ps or more at
the end of the tree stage, and the seven that gained their cell at the
global route met it by 22.6 ps or more on that stage's wires before its
repair. The hold repair also pads ends that meet the margin narrowly, and
which memory pins it pads shifts with small changes to the run. A rerun of
the global route's hold repair from the tree stage's layout (at 4 threads,
so its routes differ a little from the build's) put 3 cells at memory pins
in each design, and none in either with the padding turned off.

The memory inputs are not tighter in the derivative. Its hold margins are
release 3.0's (6 ps at the tree stage and global route, 3 ps at the ECO).
The shortest register-to-pin paths into the queue memories take 60.5 ps at
FF against 60.6 ps, and those into the command file and store staging are
longer (78.9 and 81.9 ps against 58.6 and 67.1 ps). The smaller leads only
move the padding: 21 of the 24 cells sit at the four memories with the
smallest leads at FF (command file write 26.0 ps, ``row_w`` 27.7, ``col_w``
28.3, store staging 28.7), which had 43.0, 33.2, 30.1 and 44.7 ps in release
3.0. Counted on the worst hold path into each memory pin, the derivative has
fewer hold cells than release 3.0. Most of those stand ahead of the last gate
in front of the pin, which a pairing-buffer register often shares with the
head buffer, and the count by end pin files them under other gate inputs.

.. list-table:: Hold into the memories at FF (flow's estimates and extraction, sign-off as marked)
   :header-rows: 1

   * - Figure
     - Derivative
     - Release 3.0
   * - hold cells at memory pins (pins)
     - 24 (18)
     - 7 (6)
   * - added at the tree stage and at the global route
     - 17 and 7
     - 7 and 0
   * - worst of those pins without hold cells, end of the tree stage
     - +16.2 ps
     - +16.1 ps
   * - the same on the final extracted wires
     - +9.4 ps
     - +4.7 ps
   * - worst memory pin without hold cells, end of the tree stage
     - +11.4 ps
     - +9.7 ps
   * - memory pins under 20 ps without hold cells, end of the tree stage
     - 30
     - 44
   * - hold cells on the worst hold paths into the memory pins
     - 77
     - 134
   * - worst memory pin at sign-off
     - +14.5 ps
     - +15.3 ps
