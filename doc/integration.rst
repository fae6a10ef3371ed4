Integration notes
=================

``ltl_top`` is a hard block of 911.52 x 227.88 um with its long side north. It
holds eight link ports with their retry windows and is placed under the channel
of the PCS row and the crossbar port stubs. Every wide interface leaves through
the north edge. Clocks, the core reset, ``scan_en`` and the scan chains use the
south edge, and the east and west edges have no pins. Signals use M1 to M7 and
power M8 and M9. The abstract obstructs M1 to M9 from 2.16 um inside the east
and west edges, so the chip routes nothing across the block.

Both levels give SIGNOFF PASS, and every check of the project's own passes on
the same databases. Figures that change with each route of the top are in the
last two sections.

Hand-off views
--------------

``make handoff`` writes each level to ``build/handoff`` from its final
database, which for the top is that of its ECO stage. Each level gets GDS, LEF
and netlist, Liberty and SPEF for the corners ``slow``, ``fast`` and ``typ``
(SS, FF and TT), an SDC and a timing report for each mode and corner, the skew
schedule and a manifest with the size and SHA-1 of every file.

The project's constraints count each port budget from the mean register clock
arrival through a procedure of the sign-off tool. In the hand-off SDC each
budget is a plain delay from the clock edge instead, with the clocks propagated,
and the file is timed alone against the project's constraints (within 1 ps per
path group and per port, in ``timing/*.check.txt``). Its numbers hold only for
the database and corner it was written from.

North edge
----------

Every signal pin is an M5 shape of 0.024 x 0.192 um on the die edge. Each port
has a group of 540 pins, the partition's north pins with the prefix ``pN_``, in
the order of the PCS row and the crossbar stubs. Buses run from bit 0 at the
west end, and the pins of a group stand 0.144 um apart (every third M5 track).

.. list-table:: Pins of one port group, west to east
   :header-rows: 1

   * - interface
     - pins
     - offset from the group's first pin (um)
   * - ingress: ``pN_xbi_valid``, ``vc``, ``last``, ``slot``, ``ready``
     - 136
     - 0 to 19.440
   * - ``pN_tx_rst_n``, ``pN_tx_clk``
     - 2
     - 19.584, 19.728
   * - PCS transmit: ``pN_ptx_valid``, ``sof``, ``data``
     - 130
     - 19.872 to 38.448
   * - PCS receive: ``pN_prx_valid``, ``sof``, ``data``
     - 130
     - 38.592 to 57.168
   * - ``pN_rx_clk``, ``pN_rx_rst_n``
     - 2
     - 57.312, 57.456
   * - egress: ``pN_xbe_valid``, ``vc``, ``last``, ``slot``, ``abort``,
       ``credit``
     - 140
     - 57.600 to 77.616

.. list-table:: North edge, west to east (pin centres in um)
   :header-rows: 1

   * - group
     - first pin
     - last pin
     - pitch (um)
   * - port 0
     - 63.804
     - 141.420
     - 0.144
   * - port 1
     - 141.996
     - 219.612
     - 0.144
   * - port 2
     - 274.620
     - 352.236
     - 0.144
   * - port 3
     - 352.812
     - 430.428
     - 0.144
   * - ``mci_valid``, ``mask``, ``vc``, ``last``, ``slot``, ``ready`` (141)
     - 431.052
     - 484.812
     - 0.384
   * - port 4
     - 485.436
     - 563.052
     - 0.144
   * - port 5
     - 563.628
     - 641.244
     - 0.144
   * - ``mgi_valid``, ``slot``, ``ready``, then ``mgo_valid``, ``slot``,
       ``ready`` (260)
     - 643.884
     - 693.612
     - 0.192
   * - port 6
     - 696.252
     - 773.868
     - 0.144
   * - port 7
     - 774.444
     - 852.060
     - 0.144

Each even port's group stands straight over its partition in row A, on the
partition's own north pins (61.644 to 139.260 um from its west edge). Each odd
port's group follows 0.576 um east of its column's even group (Floorplan
document, North pins and jogs). The multicast and management slots have no
partition, so they sit in the gaps between two columns' groups at a wider pitch.

The stubs' own pin positions are not known to this repository. Their order
matches ours, and any offset between a stub and its group is taken up in the
channel. The crossbar budgets assume such a channel, and the PCS budgets a short
abutted connection. We checked every position in ``flow/ltl_top/plan.tcl`` and
``floorplan.tcl`` against the third route's ``ltl_top.lef`` and the fifth
route's final database, which agree pin for pin, and the partition's pin order
against its signed-off ``ltl_port.lef``. The top's LEF in the hand-off is
written from the seventh route's database, which keeps the fourth route's pin
placement; it was not compared with the plan pin by pin again.

South edge
----------

.. list-table:: South edge (pin centres in um)
   :header-rows: 1

   * - pins
     - x
   * - ``core_clk``, ``core_rst_n``, ``scan_en``, then ``scan_in`` and
       ``scan_out`` of chains 48 to 51 in turn
     - 455.052 to 456.492
   * - ``scan_in[6N]`` to ``scan_in[6N+5]``, then ``scan_out[6N]`` to
       ``scan_out[6N+5]``, for port N
     - port 0 from 206.412, port 1 from 264.492, port 2 from 417.228, port 3
       from 475.308, port 4 from 628.044, port 5 from 686.124, port 6 from
       838.860, port 7 from 896.940

These pins are the same M5 shapes at 0.144 um, placed between the SRAM pairs.
``core_clk`` enters in the middle because the top's clock root is there.

Clocks
------

``core_clk`` runs at 941 ps from the switch PLL. Port N has its own
``pN_tx_clk`` (830.08 MHz, 1204.7 ps) from its SerDes transmit PLL and
``pN_rx_clk`` (830.08 MHz +/-200 ppm, timed at its fastest, 1204.4 ps) from its
CDR. The seventeen clocks are mutually asynchronous, and in ``shift`` every
clock runs at 100 MHz.

The ``core_clk`` budgets count from the mean clock arrival of the top's own
registers, and the top's tree balances each partition's latest flop with them.
The chip should take that mean as the block's ``core_clk`` insertion, so that
its tree reaches the pin that much earlier than its own flops. The hand-off SDC
names the register nearest the mean and its arrival above the ``core_clk`` port
delays. The PHY clocks have no register at the top, so their budgets count from
the edge at the pin (Specification, Clock trees) and the chip needs no latency
for them. The partitions' flops see that edge later, which sign-off includes.

The specification allows 595 ps of insertion on every clock at SS, counted flat
at the latest register, 100 ps of skew on ``core_clk`` outside scheduled offsets
and 80 ps on the PHY clocks.

The skew schedule (``flow/common/skew_schedule.tsv``) holds one offset. Every
SRAM clock pin leads its bank register by 80 ps at SS, within 15 ps, so that the
SRAMs meet their hold time without delay cells. The offset is inside the top and
seen at no pin.

Resets
------

All resets are active low and synchronous to their own clock, and every clock
must run while its reset is asserted (Interface, Resets).

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - scope
     - minimum length
   * - ``core_rst_n``
     - ``core_clk``
     - the whole block
     - 16 core cycles
   * - ``pN_tx_rst_n``
     - ``pN_tx_clk``
     - a link reset of port N
     - 8 tx cycles
   * - ``pN_rx_rst_n``
     - ``pN_rx_clk``
     - a link reset of port N
     - 8 rx cycles

No release order is required. Each reset can be asserted and released alone at
any time, and the port holds its link reset until the reset has passed into all
three of its clock domains and back. No port accepts a transfer while the logic
behind it is in reset.

A tx or rx reset of port N alone takes port N's link down and leaves every
other port running. Port N drops ``pN_xbi_ready``, stops sending on
``pN_ptx_``, drops what arrives on ``pN_prx_``, loses its retry window, ends a
partly delivered egress packet with ``pN_xbe_abort`` and then brings its link up
again. Its ingress packet state, credit balance and configuration are kept.
The multicast fork removes the port from any packet in progress and counts the
drop. The core reset clears all of this in every port, and the links come up
again afterwards. After a core reset the port first settles for TIMEOUT + 20
core cycles in INIT (982 ns at the reset value of TIMEOUT), and so does a
port whose link reset brings its epoch round to 0 (Interface, Bringing the link
up). No control output is unknown after resets of minimum length (``make
own-xreset``, RTL of cd8b624).

Scan
----

The block has 52 chains, and ``scan_in[i]`` and ``scan_out[i]`` are one chain.
Chain 6N+k belongs to port N, with k from 0 to 3 on ``core_clk``, 4 on
``pN_tx_clk`` and 5 on ``pN_rx_clk``. Chains 48 to 51 are the top's own, on
``core_clk``.

.. list-table:: Partition chains (``make own-scan-port``, signed-off partition)
   :header-rows: 1

   * - chains
     - clock
     - stages
     - returns the pattern
   * - 6N, 6N+1, 6N+2
     - ``core_clk``
     - 1,921 each
     - inverted
   * - 6N+3
     - ``core_clk``
     - 1,918
     - as shifted in
   * - 6N+4
     - ``pN_tx_clk``
     - 154
     - as shifted in
   * - 6N+5
     - ``pN_rx_clk``
     - 916
     - as shifted in

The scan flop (SDFH) has only an inverting output, so a chain with an odd
number of stages returns its pattern inverted. The top's own chains are
stitched at placement, so their lengths are in the table of the latest route.

``scan_en`` is one pin for the whole block and reaches flops of all seventeen
clocks and the test enable of every clock gate. It is held at 0 in ``func`` and
at 1 for the whole of ``shift``.

Power
-----

The supply pins are VDD and VSS, and the chip connects to them on M9. The LEF
gives the block's whole grid as their pin shapes.

.. list-table:: Upper straps (``flow/ltl_top/pdn.tcl``)
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch of a VDD and VSS pair
     - straps
   * - M9
     - north to south
     - 2.0 um
     - 5.4 um
     - 168 of each net
   * - M8
     - east to west
     - 1.2 um
     - 5.4 um
     - 41 VDD, 42 VSS

Sign-off's static IR analysis takes the supply in at 113 points on M9 for each
rail. They form a 43.2 um grid starting at 21.6 um, each point moved to the
nearest M9 strap of its net, plus one point over the middle of every SRAM pair,
where the load is densest. ``make top-power-sources`` writes them into
``signoff/ltl_top_power.toml``. The chip's bumps or upper grid must feed the
block at least as densely, or the IR figures no longer hold.

The specification allows 3% of static drop on each rail, split as 0.5% inside
the partition and 2.5% at the top, because the two drops add. Each SRAM is taken
at 6 mW. The partition reads 0.41% (2.84 mV) in the whole sign-off run of its
layout on the RTL of cd8b624 (run record NAK on the flit that brings a port
UP), and read 0.47% on an earlier layout.

Port budgets
------------

The constraints are ``constraints/ltl_top_func.sdc`` and
``constraints/ltl_top_shift.sdc``. Every input is driven by a
``BUFx2_ASAP7_75t_R`` and every output drives 8 fF. Minimum delays are 0 on
every port.

.. list-table:: ``func``, counted from the mean register clock arrival
   :header-rows: 1

   * - ports
     - clock
     - input and output delay (ps)
   * - ``pN_xbi_``, ``pN_xbe_``, ``mci_``, ``mgi_``, ``mgo_``
     - ``core_clk``
     - 470
   * - ``pN_ptx_``
     - ``pN_tx_clk``
     - 420
   * - ``pN_prx_``
     - ``pN_rx_clk``
     - 420
   * - ``core_rst_n``, core chains, chains 48 to 51
     - ``core_clk``
     - 376.4 (40%)
   * - ``pN_tx_rst_n``, chain 6N+4
     - ``pN_tx_clk``
     - 481.9 (40%)
   * - ``pN_rx_rst_n``, chain 6N+5
     - ``pN_rx_clk``
     - 481.8 (40%)
   * - ``scan_en``
     - every clock
     - 40% of each period

In ``shift`` every port takes 4,000 ps (40% of 10 ns) against its own clock, and
``scan_en`` is held at 1.

Figures of the latest top route
-------------------------------

The seventh route (run record ltl_top: seventh route) was signed off whole
(SIGNOFF PASS) after the three rounds of its ECO stage, on the partition hardened at
the 520 ps crossbar budget (run record ltl_port: crossbar budget). The ``own-``
checks ran on the same database. Figures are at SS unless marked.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
     - run
   * - ``core_clk`` latency for the chip, mean of the top's 4,614 registers
     - 471.0 ps, 377.7 ps at TT, 325.5 ps at FF
     -
     - sign-off (clocks)
   * - ``core_clk`` flat insertion (latest of 66,078 sinks) and skew
     - 514.5 ps, 62.1 ps
     - 595 ps, 100 ps
     - ``own-clock-tree-flat``
   * - ``core_clk`` at the latest partition pin, top's skew
     - 313.2 ps, 62.1 ps
     - 320 ps, 65 ps
     - ``own-clock-tree-top``
   * - ``pN_tx_clk`` flat insertion and skew
     - 92.0 to 92.1 ps at even ports, 132.0 to 160.9 ps at odd ports, skew
       8.4 ps at most
     - 595 ps, 80 ps
     - ``own-clock-tree-flat``
   * - ``pN_rx_clk`` flat insertion and skew
     - 170.2 to 170.5 ps at even ports, 223.3 to 239.9 ps at odd ports, skew
       22.6 ps at most
     - 595 ps, 80 ps
     - ``own-clock-tree-flat``
   * - SRAM clock lead
     - -68.1 ps at worst
     - -80 +/- 15 ps
     - ``own-skew-schedule``
   * - static IR drop
     - 1.95% (13.7 mV) on VSS, 1.48% on VDD, at 285.3 mW
     - 2.5%
     - sign-off (ir, power)
   * - top's chains 48 to 51
     - 1,154, 1,154, 1,154 and 1,152 stages, returned as shifted in, and all
       52 chains flush
     -
     - ``own-scan-top``
   * - setup, both modes
     - +14.0 ps
     - 0
     - sign-off (slack)
   * - hold, both modes
     - +7.6 ps at FF, +14.3 ps at TT, +22.4 ps at SS
     - 0
     - sign-off (slack)
   * - flat timing
     - setup +15.1 ps, hold +12.1 ps; hold +2.5 ps at FF, shift hold +5.7 ps
       at FF
     - 0
     - ``own-flat-timing``
   * - slew, routing, LVS, DRC
     - pass
     - 0.32 ns, none
     - sign-off
   * - partition views against flat timing
     - optimistic by up to 48.4 ps for setup, 11.6 ps for hold at FF
     - 115 ps, 20 ps
     - ``own-view-error``
   * - top views in the hand-off
     - written from this database by ``make top-views``, one corner a session
     -
     - ``make handoff``

Open items and estimates
------------------------

The partition's fast view is optimistic for hold on its window outputs by a few
picoseconds, within its stated error, so the top's last ECO round repaired hold
with the views' delays taken 10% early. A chip-level hold repair on these views
should allow the same.

Every figure on a path through an SRAM is an estimate, because the SRAM's only
timing view is typical and is used at every corner with a 10% derate both ways.
The power and IR figures are estimates too, since they take the specification's
6 mW per SRAM and not a characterised figure.
