Top floorplan
=============

``ltl_top`` is a 4:1 rectangle with its long side north. From north to south it
holds a pin band, partition row A (ports 0, 2, 4, 6), a channel, row B (ports 1,
3, 5, 7), a logic band for the top's own cells, and the row of window SRAMs
along the south edge. Every wide port is on the north edge, port 0 at the west
end. ``flow/ltl_top/plan.tcl`` derives every position from the partition's and
the SRAM's LEF and the synthesized netlist on each run, and prints the figures
in the floorplan log. The numbers here are for the partition's outline of
200.88 x 50.22 um.

.. list-table:: Stack from north to south
   :header-rows: 1

   * - band
     - y (um)
     - height (um)
   * - pin band
     - 220.59 to 227.88
     - 7.29
   * - row A
     - 170.37 to 220.59
     - 50.22
   * - A-to-B channel
     - 160.38 to 170.37
     - 9.99
   * - row B
     - 110.16 to 160.38
     - 50.22
   * - logic band
     - 86.16 to 110.16
     - 24.00
   * - SRAM row
     - 2.16 to 86.16
     - 84.00

Outline
-------

The partitions and SRAMs take 8 x 200.88 x 50.22 + 16 x 16.72 x 84.0 =
103,177 um2, and the top's own cells 2,251 um2 at the floorplan. At the starting
utilization of 52% that needs 202,746 um2 of core. With the die at 4:1 and the
core inset 2.16 um on every side, the die is 911.52 x 227.88 um (52.0%). The
inset is a multiple of both the 0.27 um row and the 0.048 um M4 pitch, so the
SRAMs' M4 pins sit on tracks. The stack needs 7.29 + 2 x 50.22 + 9.99 + 84.0 um
and a logic band of at least 10.8 um, which takes the remaining 24.00 um.

Rows and columns
----------------

Column c holds port 2c in row A and port 2c+1 in row B. Partitions in a row
stand 9.936 um apart (23 x 0.432 um), so the column pitch is 210.816 um. Every
partition sits on a multiple of 0.432 um, which keeps its M5 pins on the top's
M5 tracks and its edges on the site grid. All partitions are R0, since a mirror
would reverse the north pin order or turn the north pins south. Four partitions
and three channels take 833.33 um of the 907.20 um core width, and the other
73.87 um offsets row B east of row A, under its own pin groups.

.. list-table:: Partition origins (x in um)
   :header-rows: 1

   * - column
     - row A
     - row B
   * - 0
     - u_port0 at 2.160
     - u_port1 at 76.032
   * - 1
     - u_port2 at 212.976
     - u_port3 at 286.848
   * - 2
     - u_port4 at 423.792
     - u_port5 at 497.664
   * - 3
     - u_port6 at 634.608
     - u_port7 at 708.480

Row B's north wires rise through the A-to-B channel and cross row A on M7, and
row A's south wires drop through it and cross row B on M7. A soft blockage keeps
the global placer out of the channel.

North pins and jogs
-------------------

Each port's group holds the partition's 540 north pins in the partition's
order, on M5 at 0.144 um, so a group is 77.76 um wide. The Integration notes
(North edge) give every group's position.

The two rows share one north footprint but land on two adjacent groups, so one
row's north nets must jog sideways on a horizontal track in the pin band
(row A) or the A-to-B channel (row B). A band needs as many tracks as the most
jogs that cross one vertical line, and M4 and M6 give
(1/0.048 + 1/0.064) x 0.75 = 27.3 tracks per um after the global router's
adjustment.

The partition's footprint is packed and centred on its north edge (61.63 to
139.25 um). Row A's group is centred on it, so its 2,160 nets run straight up
and the pin band has no jog. Row B's group follows row A's group of the same
column 78.19 um east of it, and row B itself is 73.87 um east of row A, so each
of its 2,160 nets jogs 4.32 um east in the channel. That needs 31 tracks at the
worst line against 273 in 9.99 um. With both rows in line, every row B net
would jog the full 78.19 um, 543 tracks, and the pin band would have to take
about half of them.

The pin band holds the core margin (2.16 um), the rows kept clear of the
partitions (1.08 um), and the port buffers of each group under that group. At
an eighth of the rows' area these take 540 x 0.0729 um2 / (0.125 x 77.76 um) =
4.05 um, so the band is 7.29 um (15 rows), which also leaves rows for the
registers that belong under the pins. After global placement the flow moves the
cell on each north pin's net under its pin, in four band rows in turn, so that
neighbours stand 0.576 um apart.

``mci_`` sits in the gap over the die's centre, between ports 3 and 4, because
the multicast fork sends to all four columns from there. ``mgi_`` and ``mgo_``
take the next gap east, between ports 5 and 6, over the management decoder.
Under each gap the wires cross row B on M7 beside the window wires of the row A
partition to the east (4.2 wires per um). M7 keeps about 9 tracks per um, so
the two bundles are split between two gaps, where they add 2.6 and 2.4 wires
per um, against 10 in one gap.

The narrow pins are on the south edge between the SRAM pairs (Integration
notes, South edge), with each partition's six chains below its own scan pins.

Window SRAMs
------------

The SRAMs stand on the core's south edge (y = 2.16). A port's two banks face
each other across a 12.96 um gap (30 x 0.432 um) under the gap between the
partition's ``win0_`` and ``win1_`` south pin groups, 106.2 um from its west
edge. The bank whose pins are west is mirrored (MY), so both pin edges face the
gap, and the other is R0. The 532 nets that leave the pair's pins need 11 um of
the 48 vertical tracks per um that M3, M5 and M7 keep, and the rest of the gap
holds the bank registers (2 x 138 flops) and their hold buffers next to the
pins they drive.

.. list-table:: SRAM pairs (x in um)
   :header-rows: 1

   * - port
     - bank 0 (MY)
     - bank 1 (R0)
   * - 0
     - 85.16
     - 114.80
   * - 1
     - 159.03
     - 188.68
   * - 2
     - 295.97
     - 325.62
   * - 3
     - 369.85
     - 399.49
   * - 4
     - 506.79
     - 536.44
   * - 5
     - 580.66
     - 610.31
   * - 6
     - 717.61
     - 747.25
   * - 7
     - 791.48
     - 821.12

Power grid
----------

The partitions' supply pins are their M6 straps, which run east to west over
the whole block, so every top M7 strap that crosses a partition drops a via
array on each of them. The core grid stops 0.54 um from each partition, half
the rows' keep-out, so that the first rail of every row next to a partition
still meets the core's M5 straps. The M8 and M9 straps are in the Integration
notes (Power).

.. list-table:: Straps below M8 (um)
   :header-rows: 1

   * - layer
     - where
     - width
     - pitch of a VDD and VSS pair
   * - M1, M2
     - cell rails
     - 0.018
     - 0.54
   * - M5
     - standard-cell areas
     - 0.12
     - 5.4
   * - M6
     - standard-cell areas
     - 0.288
     - 5.4
   * - M7
     - whole die
     - 0.16
     - 5.4
   * - M5
     - over each SRAM, on its M4 rails
     - 0.12
     - 2.16
   * - M7
     - over each SRAM, added
     - 0.16
     - 2.7

The SRAMs, the densest load (Specification, Power), get their own M5 grid and
twice the M7 straps. The M7 straps are narrow because top wires cross the
partitions on M7 alone, and a 0.544 um strap would fill a whole 0.57 um
global-routing cell. M8 and M9 carry no signals, so they are dense. Each
partition's current enters at the middle of its M6 straps, and every M6 strap
has an M8 strap right above its M7 vias, so the current does not run along the
narrow M7 straps.

Routing layers
--------------

Signals and clocks use M2 to M7 in the global and the detailed router. M2 to M6
lose the usual 25% of their tracks in the global router. M7 over the partitions
carries only straight crossing wires, so the placer sees it with 15% of its
tracks held back and the router with all of them, because with 15% held back a
routing cell keeps fewer M7 tracks than row B's north wires need.

Over a block whose M6 is obstructed, the global router keeps only 4 of the 9 M7
tracks of a 0.57 um routing cell, and none with M7 at the top of its range.
Each ``global_route`` call therefore sees the partitions as PAD-class masters
(``flow/ltl_top/partition_class.tcl``), which keeps their M1 to M6 obstructions
and edge pins and gives M7 its tracks back. The run records "ltl_top: partition
edges at global routing" and "ltl_top: fourth route" give the figures with and
without it.
