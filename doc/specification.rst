Sneezeweed-LTL specification
============================

Sneezeweed-LTL is the link transport layer for eight ports of the switch. It
takes 128-bit request and data slots from the crossbar, packs up to fourteen of
them into a 256-byte flit with a header and a CRC-32 trailer, and sends the
flit to the port's PCS. A retry window of 32 flits per port lets the
transmitter replay on a NAK or a timeout. The receiver checks the CRC and the
sequence, acknowledges, unpacks the slots to the crossbar and frees credits.
The design is in ASAP7 at a core clock of 1.0625 GHz.

What is seen at the ports and registers is given in the Interface document,
and how the block is placed in the switch in the Integration notes.

Levels and units
----------------

The top ``ltl_top`` holds eight copies of the hardened partition ``ltl_port``
(``u_port0`` to ``u_port7``), each port's retry window in two
``fakeram_256x128`` SRAMs (16 in all) with their bank registers, the
multicast fork ``ltl_mcast``, the management decoder ``ltl_mgmt`` and the core
reset stage ``ltl_rst``. A partition holds the crossbar ingress queues, the
packer, the retry pointers, the framer with its CRC, the two PCS clock-crossing
FIFOs, the receive checker, the unpacker with the credit balance, the link state
and the configuration registers. Every flit, new or replayed, is sent by reading
it back from the window, so replay and first transmission share one path. The
Partition and Top documents give the units of each level.

Clocks and modes
----------------

``core_clk`` runs at 941 ps. Each port has its own ``tx_clk`` (830.08 MHz,
1204.7 ps) and ``rx_clk`` (830.08 MHz +/-200 ppm, 1204.4 ps at the fastest).
All 17 clocks are mutually asynchronous. Every crossing uses one of three
schemes (Gray-coded FIFO pointers, two-flop synchronizers, FIFO words
qualified by a synchronized pointer) and is bounded in the constraints by a
maximum delay without a hold check.

The modes are ``func`` and ``shift``. In ``shift`` every clock runs at 100 MHz
and ``scan_en`` is held at 1. Chains never mix clocks. Each partition has four
chains on ``core_clk`` and one each on ``tx_clk`` and ``rx_clk``, and the top
adds four of its own on ``core_clk``.

Timing budgets
--------------

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 30 ps of
setup and 10 ps of hold uncertainty, 5% OCV on cells and nets, and 10% on the
SRAMs, whose only view is typical.

.. list-table:: Port budgets, counted from the mean clock arrival
   :header-rows: 1

   * - interface
     - input and output delay
     - left for the logic inside
   * - crossbar ingress and egress, ``mci_``, ``mgi_``, ``mgo_``
     - 470 ps
     - 941 - 470 - 30 = 441 ps, for a boundary register and its wire
   * - the same crossbar ports at the partition's pins (``xbi_``, ``xbe_``)
     - 520 ps
     - 391 ps, since the driver at the top's pin, its port buffer and the
       wire to a row B partition take about 50 ps of the top's 441 ps
   * - PCS transmit and receive
     - 420 ps
     - 1204.4 - 420 - 30 = 754 ps
   * - scan and reset
     - 40% of the period
     - 60% of the period less uncertainty

A window read takes three of the four cycles that the architecture allows for a
replay read. The partition's request register launches it (C0), the top's bank
register drives the SRAM (C1), the SRAM samples it (C2) and its ``rd_out`` is
valid 218 ps later (240 ps with the 10% derate), and the partition's data
register captures it (C3). The C2 to C3 stage therefore has 941 - 240 - 30 =
671 ps for the wire from the SRAM row to the partition, plus the SRAM clock lead
of the skew schedule. The fourth cycle is held in reserve.

Clock insertion is at most 595 ps at SS, counted flat at the latest register.
We budget 320 ps for the top's trunk to the latest partition clock pin and
275 ps for the latest flop inside the partition. Skew on ``core_clk`` is 100 ps
outside scheduled offsets, shared as 35 ps in the partition and 65 ps at the
top. Skew on ``tx_clk`` and ``rx_clk`` is 80 ps, all inside the partition.

The split follows the partition's signed-off tree. Its latest ``core_clk`` flop
comes 230.5 ps after its pin and its skew is 31.4 ps (the partition hardened at
the 520 ps crossbar budget, ``make own-clock-tree-port``), so 275 ps and 35 ps
keep 44.5 ps and 3.6 ps in hand there. The layout of the RTL of cd8b624
reads 228.4 ps and 30.1 ps (run record NAK on the flit that brings a port UP). The top's share is the rest of
each limit, and the skew split gives the top what the partition does not use. The plan had shared them as 300 ps and 275 ps
with 20 ps in reserve, and skew as 60 ps and 40 ps. The top's trunk to the
partition pins is about 306 ps long before any padding (a clock port buffer,
eight trunk stages along the logic band and the taps), and its registers spread
by 33 ps over their leaves, so the plan's split could not be met. The flat
checks of insertion and skew measure the limits themselves.

Skew schedule
~~~~~~~~~~~~~

The schedule has one offset. The SRAM clock pins lead their bank registers by
80 ps at SS. The SRAMs need 50 ps of hold on 138 inputs each (2,208 in all),
which would otherwise take thousands of hold buffers, and the read stage C2 to
C3 gains the same time. Every further offset joins the schedule with its reason,
and each is met within 15 ps at SS. ``flow/common/skew_schedule.tsv`` is the
machine-readable form that the top's clock script reads and the own
skew-schedule check measures.

Clock trees
~~~~~~~~~~~

Inside the partition the tree builder makes one tree per clock from SLVT
buffers, with the clock gates clustered by unit. At the top, ``core_clk`` has
three kinds of sinks, and each gets its own branch:

* The top's registers hang on a tree that the builder makes alone, with a
  buffer every 100 um, and its leaves are padded with delay buffers until they
  lie within about 25 ps of each other.
* The partitions' clock pins hang on a trunk along the logic band, with a
  buffer every 120 um and a tap under each partition. A row A tap stands under
  the nearest column channel of row B and drives a second buffer in the A-to-B
  channel, because row A's clock pin lies amid the window wires that cross row B
  below it. Each tap is padded until the partition's latest flop (pin arrival
  plus the latest clock-tree path of its timing view) meets the top's registers.
  The partition's other flops then lead the top's registers by at most the
  partition's own spread, within the 100 ps that the two skew budgets add up to.
* Each SRAM hangs on the nearest trunk station, with delay buffers in front of
  its pin, at its bank register's mean arrival less the scheduled lead.

The tree step balances the three at placement parasitics, and global routing
balances them again at its own parasitics before the detailed router starts,
so that the routes' own delays are taken into account.

The PHY clocks have no register at the top, so the top counts the PCS budgets
of ``pN_prx_`` and the tx and rx resets from the edge at its own pin, about
150 ps before the partition's flops see it. The partition therefore meets hold
on those inputs from its clock pin as well (its flow reads
``constraints/ltl_port_flow.sdc``), and the top needs no hold buffers on them.

Power
-----

The 3% static drop allowed per rail is shared as 0.5% in the partition and
2.5% at the top, since the drops add. Each SRAM is taken at 6 mW. The SRAM row
is the densest load, about 3.6 W/mm2 at a port's pair, so it gets its own feed
points over each pair, an M5 grid on the SRAMs' M4 rails and denser straps on
M7. Hold buffers stay under 8% of the standard-cell area in the partition and
10% at the top, and SLVT cells are at most 25% of all cells.

Throughput
----------

A flit is 16 words on 16 ``tx_clk`` cycles, 19.28 ns, so the line carries
2048 bits per 19.28 ns, 106.25 Gb/s, of which at most 14 slots are payload
(92.97 Gb/s). One flit period is 20.48 core cycles, so the core side, at a
word a cycle, is 1.28 times faster than the line. The sender is paced at four
words in five core cycles and starts a flit only while the TX FIFO level is at
or below a threshold, which the Partition document derives for each depth. The
receive writer never waits on the RX FIFO, because the PCS can't be stalled and
the core reader is faster.

Sizes
-----

The plan estimated 26,000 cells for a partition at ``PCS_FIFO_DEPTH`` 6 and
15,000 cells of the top's own. The flow's synthesis of the RTL of commit
c23b4ce, with the settings of each level's ``config.mk``, gives the counts
below. The layouts so far were built from the RTL before it, at 30,715 cells
for the partition (RTL 0204ad7) and 16,318 for the top (RTL 75eff43). The change
of c23b4ce took 9 cells from the partition and 41 from the top, where it removed
the fork's eight ``link_up_q`` flops.

.. list-table:: Synthesized size against the estimate, RTL c23b4ce
   :header-rows: 1

   * - level
     - estimate
     - synthesized
     - difference
   * - partition, depth 6
     - 26,000 cells, about 8,500 flops
     - 30,706 cells, 8,751 flops, 4,693 um2
     - +4,706 cells (+18%)
   * - partition, depth 4 and 8
     - 26,000 cells
     - 29,598 and 32,786 cells
     - +14% and +26%
   * - top's own cells
     - 15,000 cells, about 1,850 um2
     - 16,277 cells, 4,614 flops, 2,247 um2
     - +1,277 cells (+8.5%)

The counts by unit come from the same synthesis with every module kept
(``SYNTH_HIERARCHICAL=1`` and no minimum module size). Kept apart, the units
add up to 877 cells more in the partition and 48 more at the top, because no
optimization crosses a module boundary. Synchronizers and clock gates are
counted in the unit that holds them.

.. list-table:: Partition by unit, depth 6
   :header-rows: 1

   * - unit
     - flops
     - cells
   * - ``ltl_xbi``
     - 1,052
     - 2,857
   * - ``ltl_pack``
     - 685
     - 3,304
   * - ``ltl_retry``
     - 84
     - 786
   * - ``ltl_txframe``
     - 569
     - 3,307
   * - ``ltl_cdc_fifo`` transmit
     - 938
     - 2,798
   * - ``ltl_cdc_fifo`` receive
     - 940
     - 2,800
   * - ``ltl_rxcheck``
     - 276
     - 2,616
   * - ``ltl_unpack``
     - 3,895
     - 11,904
   * - ``ltl_link``
     - 44
     - 175
   * - ``ltl_cfg``
     - 150
     - 765
   * - ``ltl_port`` boundary registers
     - 130
     - 271
   * - total
     - 8,763
     - 31,583

The flops came out as planned (8,751 against about 8,500). The unpack buffers
hold the planned 3,584, and the egress registers, descriptors and credit
counters the other 311 of ``ltl_unpack``. The two FIFOs hold 1,878 against about
1,550, because the estimate counted only their entries and not the pointers,
synchronizers and PCS port registers. Each step of ``PCS_FIFO_DEPTH`` moves 257
flops, and the cells by about 550 a step from depth 4 to 6 and 1,040 from 6 to 8.

The difference lies in the logic between the flops. The plan allowed about two
other cells for each flop, and the partition has 2.5. Three things make up most
of it:

* The flop that synthesis maps to (``DFFHQNx1``) has only an inverted output,
  so many flops carry an inverter (3,035 inverters in the flat partition
  netlist sit on a flop output).
* ``ltl_txframe`` and ``ltl_rxcheck`` hold about 1,200 XOR and XNOR cells
  each, most of them in their 128-bit CRC-32 update.
* ``ltl_unpack`` selects each egress slot from 28 slot registers, which with
  its inverters makes up most of its 8,009 cells beside the flops.

.. list-table:: Top by unit
   :header-rows: 1

   * - unit
     - flops
     - cells
   * - 16 ``ltl_win_bank`` (bank registers)
     - 2,208
     - 4,416
   * - ``ltl_mcast``
     - 2,076
     - 10,615
   * - ``ltl_mgmt``
     - 289
     - 1,207
   * - ``ltl_rst``
     - 41
     - 82
   * - ``ltl_top`` itself
     - 0
     - 5
   * - total
     - 4,614
     - 16,325

At the top the fork makes the difference. Its split into a central queue and a
queue per column (75eff43, Top document, Multicast fork) added 1,115 slot flops
with their enables and read selects, and the fork is now two thirds of the top's
cells.

Neither level is changed to meet the estimates. The corrected plan takes the
synthesized counts: 30,706 cells for a partition at depth 6 (29,598 to 32,786
from depth 4 to 8) and 16,277 cells of the top's own. For a later design of this
kind in ASAP7 we would budget 2.5 other cells for each flop. The outlines need
no change, because both were derived from synthesized area and not from the
estimates. In the partition the cells, with every flop at the area of its scan
twin, fill 56% of the core at the start, and at the top the partitions, SRAMs
and the top's own cells fill 52%. Both outlines are 4:1. The partition stays at
200.88 x 50.22 um (55.9% at the start), and the top at 911.52 x 227.88 um
(52.0%), whose derivation is in the Floorplan document.

RTL freeze
----------

The RTL of both levels was frozen at commit a59b606, the partition's as of
0204ad7. Later RTL changes need a reason from a report, a review or a failing
test. Two have been made since:

* 75eff43 split the multicast fork (see above), because the placed top missed
  ``core_clk`` by 96.3 ps on the fork's pop loop, which crossed the die twice in
  a cycle. The top's outline grew with it from 908.50 x 227.07 um to the present
  one, and row B moved 3.02 um east. The split was reviewed as the plan was,
  and its faults are rows F1 to F3 (Design review, Review of the split
  multicast fork).
* c23b4ce made a port's ``mc_ready`` fall with its ``link_up`` and let each
  column remove a port on ``link_up`` itself, so that a port takes no multicast
  slot in the first cycle of its link reset and every lost slot counts in
  MC_DROPS. No layout holds this change yet.
