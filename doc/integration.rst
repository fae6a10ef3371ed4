Integration notes
=================

``ltl_top`` is a hard block of 911.52 x 227.88 um with its long side north. It
holds eight link ports and their retry windows, and it is placed under the shared
channel of the PCS row and the crossbar port stubs. Every wide interface leaves
through the north edge. Clocks, the core reset, ``scan_en`` and the scan chains
leave through the south edge, and the east and west edges have no pins. The
block uses M1 to M7 for signals and M8 and M9 for power, and its abstract
obstructs M1 to M9 over the block, so the chip routes nothing across it.

The views handed over come from the third route of the top (top RTL 75eff43,
partition views of the partition's fourth routing run), built by ``make
top-views``. They do not yet hold the multicast change of c23b4ce, and they will
be replaced by a later route. The block is not signed off (see Open items).

North edge
----------

Every signal pin is an M5 shape of 0.024 x 0.192 um on the die edge. The ports
run from west to east, port 0 first, and each port's 540 pins form one group in
the order of the PCS row and the crossbar stubs. Buses run from bit 0 at the
west end. Within a group the pins stand 0.144 um apart (every third M5 track),
so every group has the same layout.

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

Each PHY clock and its reset sit at the outer end of their own PCS group, so
they arrive next to the data they time. The multicast and management slots
have no partition of their own, so they sit in the gaps between two columns'
groups, at a wider pitch.

.. list-table:: North edge, west to east (x in um, read from ``ltl_top.lef``)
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

The positions come from our own floorplan. The even ports' groups stand over
their partitions in row A, and each odd port's group follows on its east side,
so that no north net jogs in the pin band (Floorplan document). The stubs'
own pin positions are not known to this repository. Their order matches ours, and
any offset between a stub and its group is taken up in the shared channel. The
crossbar budgets below assume such a channel, while the PCS budgets assume a
short abutted connection.

South edge
----------

.. list-table:: South edge (x in um)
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

These pins are M5 shapes at 0.144 um as well, placed between the SRAM pairs
along the south edge. ``core_clk`` enters in the middle because the top's clock
root is there.

Clocks
------

The block has seventeen clocks, all mutually asynchronous. ``core_clk`` runs at
941 ps. Port N has its own ``pN_tx_clk`` (830.08 MHz, 1204.7 ps) and
``pN_rx_clk`` (830.08 MHz +/-200 ppm, timed at its fastest, 1204.4 ps). In scan
shift every clock runs at 100 MHz.

The table gives the register clock arrivals at SS, read flat (partitions
included) from the third route's netlists and sign-off parasitics, with a BUFx2
driving each clock pin and the OCV derates off. The latest arrivals and the
skews are those of ``make own-clock-tree-flat`` on that route. The earliest and
mean arrivals were read in a separate OpenSTA session on the same netlists and
parasitics. The 16 SRAM clock pins are left out, since they lead their bank
registers by design (see below).

.. list-table:: Register clock arrival at SS, third route (ps)
   :header-rows: 1

   * - clock
     - registers
     - earliest
     - mean
     - latest
   * - ``core_clk``
     - 66,070
     - 487.9
     - 524.1
     - 570.1
   * - ``p0_tx_clk``, ``p2_tx_clk``, ``p4_tx_clk``, ``p6_tx_clk``
     - 154 each
     - 86.2 to 86.4
     - 91.3 to 91.5
     - 95.6 to 95.8
   * - ``p1_tx_clk``
     - 154
     - 157.4
     - 162.7
     - 167.0
   * - ``p3_tx_clk``
     - 154
     - 160.8
     - 166.2
     - 170.5
   * - ``p5_tx_clk``
     - 154
     - 269.3
     - 274.8
     - 279.3
   * - ``p7_tx_clk``
     - 154
     - 180.2
     - 185.5
     - 189.9
   * - ``p0_rx_clk``, ``p2_rx_clk``, ``p4_rx_clk``, ``p6_rx_clk``
     - 916 each
     - 153.6 to 154.3
     - 162.2 to 163.0
     - 169.3 to 170.0
   * - ``p1_rx_clk``
     - 916
     - 221.9
     - 230.5
     - 237.5
   * - ``p3_rx_clk``
     - 916
     - 227.6
     - 236.2
     - 243.2
   * - ``p5_rx_clk``
     - 916
     - 193.9
     - 202.5
     - 209.5
   * - ``p7_rx_clk``
     - 916
     - 222.5
     - 231.1
     - 238.1

The odd ports' PHY clocks arrive later because their partitions sit in row B,
and their clock nets cross row A on M7 on the way.

The port budgets count from the mean clock arrival at the registers. On
``core_clk`` the top's own 4,622 registers have a mean of 535.4 ps (497.3 to
570.1 ps) in the same session, and the partitions' flops 523.3 ps. The chip can
take about 535 ps at SS as the block's ``core_clk`` latency. The top has no
register on a PHY clock, so its sign-off counts the PCS budgets and the tx and
rx resets from the edge at the clock pin itself (Specification, Clock trees).
The partitions' flops see that edge later by the arrivals above. The hand-off Liberty views carry clock-tree
arcs at every clock pin as well, but these are taken from an ideal edge at the
pin and come out lower (``core_clk`` 396.7 to 555.3 ps, ``p5_tx_clk`` 50.0 ps
at SS).

The specification allows 595 ps of insertion on every clock, 100 ps of skew on
``core_clk`` outside scheduled offsets and 80 ps on the PHY clocks. The flat
skews of the third route are 82.2 ps on ``core_clk`` and at most 9.9 ps (tx) and
15.7 ps (rx) on the PHY clocks.

The skew schedule (``flow/common/skew_schedule.tsv``) holds one offset. Every
SRAM clock pin leads its bank register by 80 ps at SS, so that the SRAMs meet
their hold time without delay cells. This offset is internal and is not seen at
the pins. On the third route it measured -107.0 ps at worst against -80 +/- 15
ps, which is still open.

Resets
------

All resets are active low and synchronous to their own clock, and every clock
must run while its reset is asserted. The Interface document (Resets) gives the
scope of each reset in full. In short:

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

No release order is required. Each reset may be asserted and released alone, at
any time, and the port holds its link reset until the reset has passed into all
three of its clock domains and back.

A tx or rx reset of port N alone takes port N's link down and leaves every
other port running. Port N drops ``pN_xbi_ready``, stops sending on
``pN_ptx_``, drops what arrives on ``pN_prx_``, loses its retry window, ends a
partly delivered egress packet with ``pN_xbe_abort`` and then brings its link up
again with the far end. Its ingress packet state, its credit balance and its
configuration registers are kept, and the multicast fork takes it out of any
packet in progress and counts the drop. The core reset clears all of this and
every port, and the links come up again afterwards. The Interface document
(Link protocol, Multicast) gives the details that a testbench checks.

Scan
----

The block has 52 chains, and ``scan_in[i]`` and ``scan_out[i]`` are one chain.
Chain 6N+k belongs to port N, with k from 0 to 3 on ``core_clk``, 4 on
``pN_tx_clk`` and 5 on ``pN_rx_clk``. Chains 48 to 51 are the top's own, on
``core_clk``. No chain mixes clocks.

.. list-table:: Chain lengths (stages)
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
   * - 48, 49, 50
     - ``core_clk``
     - 1,156 each
     - not simulated
   * - 51
     - ``core_clk``
     - 1,154
     - not simulated

The scan flop that the flow uses (SDFH) has only an inverting output, so a
chain with an odd number of stages returns its pattern inverted. The partition's
lengths are those of its fourth routing run, whose six chains ``make own-scan``
flushed. The top's lengths are those that the third route's placement stitched,
and the top's own chains have not been run in a shift simulation.

``scan_en`` is one pin for the whole block and reaches flops of all seventeen
clocks and the test enable of every clock gate. It is held at 0 in functional
mode and at 1 for the whole of shift mode. The constraints define no other
mode.

Power
-----

The supply pins are VDD and VSS. The chip connects to them on M9, whose straps
run north to south, 2 um wide, with a VDD and VSS pair every 5.4 um (168 straps
a net). M8 below runs east to west with straps of 1.2 um, a pair every 5.4 um
(41 VDD and 42 VSS straps). Both come from ``flow/ltl_top/pdn.tcl``.

Sign-off's static IR analysis takes the supply in at fixed points on M9, 113 a
rail. They form a 43.2 um grid starting at 21.6 um, each point moved to the
nearest M9 strap of its net, plus one point over the middle of every SRAM pair,
where the load is densest. ``flow/ltl_top/feed_points.tcl`` writes them to
``build/ltl_top/feed_points.txt`` and to ``signoff/ltl_top_power.toml``. The
chip's bumps or upper grid must feed the block at least as densely, or the IR
figures below no longer hold.

The specification allows 3% of static drop on each rail, shared as 0.5% inside
the partition and 2.5% at the top, because the two drops add. Each SRAM is taken
at 6 mW, as the specification requires. The partition read 0.46% in its
signed-off run and the top 1.95% (13.6 mV) on the third route, for 288.4 mW in
all at the top (sign-off's power figure of that run).

Port budgets
------------

The constraints are ``constraints/ltl_top_func.sdc`` and
``constraints/ltl_top_shift.sdc``, also written to the views as
``ltl_top_func.sdc`` and ``ltl_top_shift.sdc``. Every input is driven by a
``BUFx2_ASAP7_75t_R`` and every output drives 8 fF. Minimum delays are 0 on
every port, so hold is checked against the clock edge at the mean arrival.

.. list-table:: Functional mode, counted from the mean register clock arrival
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

In shift mode every port takes 4,000 ps (40% of 10 ns) against its own clock,
and ``scan_en`` is held at 1.

On the third route the PCS transmit output ``p5_ptx_data`` missed its budget by
40.1 ps at SS (14 endpoints).

Open items and estimates
------------------------

The block is not signed off. Every miss stands in ``signoff/pending`` with its
figure. Those that concern integration:

* The views come from the third route. On the latest route (the fifth, run
  record ltl_top: fifth route) setup is -50.8 ps at SS on 24 crossbar inputs
  into the partitions (``pN_xbi_vc``, ``pN_xbi_valid``), and hold -19.4 ps at FF
  and -28.5 ps at SS (``core_rst_n``). The crossbar misses mean that the block
  needs the chip to deliver ``pN_xbi_vc`` and ``pN_xbi_valid`` up to 51 ps
  earlier than the 470 ps budget, until the partition is hardened again.
* On the fifth route the block stays within M7 for signals, but its router
  left 24 violations at the east edges of three partitions, which show as 2
  shorts in LVS and 4 M6 markers in DRC inside the block. Chip routing is not
  affected, since the abstract obstructs every layer.
* 4 pins exceed the slew limit at SS on the fifth route (624 on the third).
* The clock figures above are the third route's. On the fifth route the
  partitions' clock pins see ``core_clk`` at most 283.3 ps after the port, the
  top's registers and partitions spread over 53.1 ps, and the flat insertion
  and skew are 491.4 ps and 64.7 ps, all within their budgets. The SRAM lead
  reads up to 114.0 ps against 80 +/- 15 ps.
* The SRAM has only a typical timing view, which we use at every corner with a
  10% derate both ways. Every figure on a path through an SRAM is an estimate.
* The 6 mW per SRAM is the specification's figure, not a characterised one, and
  the IR figures rest on it.
* The views are from RTL before c23b4ce. That change adds no pin. It changes
  when a port whose link goes down leaves a multicast packet, and so what
  MC_DROPS counts.
