Top
===

The top ``ltl_top`` holds eight copies of the hardened partition ``ltl_port``
and the little that they share. It keeps each port's retry window in two SRAMs
behind bank registers, forks multicast slots to the ports, serves management
requests and stages the core reset, all on ``core_clk``. The ports' own clocks
and link resets go straight from the pins to the partitions.

.. list-table:: Units
   :header-rows: 1

   * - instance
     - module
     - job
   * - ``u_port0`` to ``u_port7``
     - ``ltl_port``
     - one link port each, placed from its own layout
   * - ``u_win<N>_<b>``
     - ``ltl_win_bank``
     - bank register and SRAM of window bank b (0 or 1) of port N
   * - ``u_win<N>_<b>/u_sram``
     - ``ltl_sram_256x128``
     - SRAM wrapper, the only module that names the macro
   * - ``u_win<N>_<b>/u_sram/u_macro``
     - ``fakeram_256x128``
     - the kit's 256 x 128 single-port SRAM
   * - ``u_mcast``
     - ``ltl_mcast``
     - multicast fork and the per-port drop counters
   * - ``u_mgmt``
     - ``ltl_mgmt``
     - management requests, the ports' configuration buses and the top's
       registers
   * - ``u_rst``
     - ``ltl_rst``
     - the core reset stage and the matching stage on the egress credits

The crossbar and PCS ports of port N (``pN_xbi_``, ``pN_xbe_``, ``pN_ptx_``,
``pN_prx_``) connect straight to the partition, except ``pN_xbe_credit``, which
passes through ``u_rst`` (see Reset).

Long wires
----------

The fork and the management decoder sit near the die centre under their own
pins, and the partitions' window, multicast, configuration and core clock pins
are on their south edges (Floorplan document). From the centre to the south edge
of a corner partition in row A is about 480 um. By our estimate from the kit's
layer resistance and capacitance and its SS buffer timing, a wire repeated
every 100 um with BUFx12f takes about 62 ps per 100 um on M5 and 47 ps on M7, so
about 300 ps for that distance on M5, while the partition's constraints leave
565 ps of the cycle to the top's side of those ports. Such a wire can't share
its cycle with logic at both ends, so each ends in a register, and the
multicast fork is split so that a port's handshake stays inside its column.

.. list-table:: Register stages on the long wires
   :header-rows: 1

   * - wire
     - register at its end
     - cost
   * - every port's ``cfg_rvalid`` and ``cfg_rdata`` to the decoder
     - ``answer_valid`` and ``answer_data`` in ``u_mgmt`` (264 flops)
     - one more cycle on every request to a port
   * - the slot sent from the fork's central queue to each column
     - the column queues in ``u_mcast`` (4 x 3 x 133 flops)
     - one more cycle from ``mci_`` to ``mc_valid``
   * - each column's credit return to the centre
     - the credit counts at the centre (4 x 2 flops), fed from a register
       in each column
     - none in cycles, with three entries in each column

The fork's wires between the centre and a column run up to about 450 um,
280 ps on M5. The slowest is the send decision, from the centre's credit counts
and valid bits through a five-input AND to the write index, valid bits and offer
masks of each column through about two gates of load select. With about 150 ps
for clock to output and the logic at the two ends, we estimated about 430 ps,
under half the cycle. Since each column removes a port on its ``link_up``
directly, the removal joins the column's pop and load terms in that cycle, and
the placed path is longer (run record "ltl_top: fourth route").

Window banks
------------

Each ``ltl_win_bank`` captures the port's ``ce``, ``we``, ``addr`` and
``wdata`` in its bank register on every cycle and drives the SRAM pins from it,
and the SRAM's ``rd_out`` goes straight back to the port's ``winB_rdata``, for
the read cycles C0 to C3 (Specification, Timing budgets). The SRAM clock pins
run ahead of the bank registers by the offset in the skew schedule, which the
RTL doesn't see.

The bank register has neither an enable nor a reset. It follows the port's
request registers, which the core reset clears, one cycle later. A random
``ce_in`` after power-up can write one random word before the reset reaches the
port, which nothing reads, because a core reset empties the window.

SRAM model
~~~~~~~~~~

Simulation uses our own model of the macro, with its port names, which does
the following on a rising ``clk``.

.. list-table::
   :header-rows: 1

   * - ``ce_in``
     - ``we_in``
     - array
     - ``rd_out``
   * - 1
     - 0
     - unchanged
     - the word at ``addr_in``
   * - 1
     - 1
     - ``wd_in`` stored at ``addr_in``
     - the old word at ``addr_in`` (read before write)
   * - 0
     - any
     - unchanged
     - holds its last value

Read before write is what the kit's own model does. That model also ORs the new
data into the old word and shows X on ``rd_out`` when ``ce_in`` is low, and ours
does neither. The port captures ``winB_rdata`` only after its own reads, so it
sees no difference between the two.

Multicast fork
--------------

``ltl_mcast`` holds a central queue of two slot entries next to the ``mci_``
pins and a queue of three entries for each column of partitions, which behave
as the Interface document gives (Multicast). The central queue sends its oldest
slot to all four column queues in the same cycle. Each column offers the slot at
its head to its ports 2c and 2c+1 and pops it once both are done with it. It
drives ``mc_vc``, ``mc_last`` and ``mc_slot`` of the pair from the entry at its
read index, and ``mc_valid`` of each port from its own ``offer`` register. The
ports' ``mc_ready`` and ``link_up`` stay inside their column, which reads each
``link_up`` as it arrives from the partition.

``mci_ready`` is a register that is high while at least one central entry is
free. The entry at the write pointer loads ``mci_`` in every cycle in which it is
free, and ``mci_valid`` only moves the write pointer and the valid bits, which
keeps that late input off the enables of the 278 entry flops.

The centre keeps a two-bit credit count for each column, 3 after reset, and
sends in every cycle in which its oldest entry is valid and all four counts are
above zero, so the decision comes from its own registers only. Each send takes
one from every count. A column loads the sent slot (vc, last, slot and its own
ports' two mask bits) into the entry at its write index in every cycle in which
that entry is free, which the credits ensure whenever the centre sends, and the
send only moves the write index. A column returns a credit from a register in
the cycle after each pop.

With every port ready, a slot written into the centre in cycle t is sent in
t+1, reaches the column's head in t+2, where ``mc_valid`` is high for its member
ports and it is taken and popped, and its credit returns in t+3 to be used from
t+4. A credit is away for three cycles, so three entries carry a slot a cycle.
A column whose port waits takes slots until its three entries are full, and the
centre then stops sending to every column, so the columns run at most three
slots apart.

The fork holds 1,874 slot flops, 278 in the central queue and 4 x 3 x 133 in the
columns. The column queues have the same data inputs but enables of their own,
so synthesis keeps each of them without a ``keep`` attribute.

Each column keeps two masks of two bits for the packet at its head.

.. list-table::
   :header-rows: 1

   * - mask
     - a bit is set while the port
   * - ``offer``
     - still has to take the column's head slot (this is ``mc_valid``)
   * - ``member``
     - still belongs to the packet and has not taken its last slot

When a packet's first slot enters a column's head, both masks are loaded with
the column's two bits of its port mask, and for each later slot ``offer`` is
loaded from ``member``. A port that takes a slot leaves ``offer``, and leaves
``member`` too if the slot was the packet's last. A column pops its head in the
cycle in which every port still in ``offer`` takes the slot or is removed, so a
slot with no member port in the column costs that column one cycle.

A port is removed in any cycle in which its ``member`` bit is set and its
``link_up`` is low, also while its column waits for the next slot. Removal
clears both of its bits for the rest of the packet and adds one to its MC_DROPS
counter. A port whose ``link_up`` is already low when the first slot reaches the
head sees ``mc_valid`` for that one cycle and is removed in it. A packet whose
ports were all removed is discarded, since a slot whose ``offer`` mask is empty
in every column is popped by all of them in its first cycle at their heads. The
partition registers ``mc_ready`` and ``link_up`` from the same next value of its
link state (``link_up_next`` from ``ltl_link``), so a port is never both taking
a slot and being removed.

For example, take a three-slot packet with mask 0x21 (ports 0 and 5) and a slot
on ``mci_`` in every cycle. Columns 1 and 3 pop each slot in its first cycle.
Port 0 takes the three slots in three cycles, and port 5 takes slot 0 two cycles
later, when column 2 already holds slots 0 to 2, so the centre holds back the
next packet until column 2's credit returns. If port 5's ``link_up`` falls
before it takes slot 1, port 5 leaves the packet in that cycle with MC_DROPS at
1, column 2 pops slots 1 and 2 in a cycle each, and the next packet starts there
with its own mask.

The drop counters are 16 bits, saturate at 0xFFFF, and are cleared by the
management decoder. A clear wins over a removal in the same cycle.

Management decoder
------------------

``ltl_mgmt`` takes one request at a time. ``mgi_ready`` is high only while the
decoder is idle, and the request is held in registers until the answer has been
taken. Its fields drive the configuration bus (``cfg_write``, ``cfg_addr``,
``cfg_wdata``) shared by all ports, and one ``cfg_valid`` pulse goes to the
target port.

.. list-table:: Request sequence, counted from the edge that takes the request
   :header-rows: 1

   * - edge
     - port target
     - top target or error
   * - 0
     - the request is taken, ``mgi_ready`` falls
     - the same
   * - 1
     - decode, ``cfg_valid`` of the port is set
     - decode, the answer is loaded and ``mgo_valid`` rises
   * - 2
     - the port's boundary register takes the request
     -
   * - 5
     - the port's answer is captured in ``answer_valid`` and ``answer_data``
     -
   * - 6
     - the answer is loaded and ``mgo_valid`` rises
     -

Every port's ``cfg_rvalid`` and ``cfg_rdata`` are captured next to the decoder
in ``answer_valid`` and ``answer_data`` on every cycle, and the decoder waits for
the target's bit of ``answer_valid`` instead of counting cycles. ``mgi_ready``
rises one cycle after ``mgo_valid`` and ``mgo_ready`` are both high. The
earliest request after a core reset reaches a port's boundary register three
cycles after that port has left its reset (see Reset). An op other than 1 or 2,
or a target above 8, is answered at once with the error flag and read data 0,
and nothing is sent to a port. Target 8 is served from the drop counters of
``ltl_mcast``.

Reset
-----

``core_rst_n`` passes through one register in ``u_rst`` before it reaches the
ports and the top's own logic. The pin and the partition's ``core_rst_n`` each
have 40% of the period as input delay, so the reset can't cross from the pin to
a far partition in one cycle. The register has nine copies, one for each port
and one for the fork and the decoder, each kept in synthesis, which would
otherwise merge them. The pin has about 530 ps to reach every copy, and a copy
next to its partition reaches the partition's reset pin well within the 376 ps
that the partition leaves to the top. A single register would need about 65 ps
of clock to output and 300 ps of wire to reach the corner partitions, too close
to that budget.

Every partition registers ``core_rst_n`` and ``xbe_credit`` alike and counts a
credit pulse that arrives with its first cycle out of reset, so ``pN_xbe_credit``
passes through a register in ``u_rst`` too. The credit is the only core input
that the reset guards without a handshake. The other core inputs have a ready
that is low during reset or come from the top's own logic, and ``winB_rdata``
answers the port's own requests.

.. list-table:: Leaving core reset (cycle 0: first with core_rst_n high)
   :header-rows: 1

   * - cycle
     - what happens
   * - 0
     - a credit pulse on ``pN_xbe_credit`` is captured by the credit stage
   * - 1
     - the reset stage is high, the top's logic runs from the edge ending
       this cycle, and each partition captures its reset and the credit
       together
   * - 2
     - ``mci_ready`` and ``mgi_ready`` rise, and the partitions' own logic
       runs from the edge ending this cycle

``pN_tx_rst_n`` and ``pN_rx_rst_n`` belong to port N's own clocks and go
straight to the partition, which synchronizes them.

Scan
----

The top's own four chains (bits 48 to 51 of ``scan_in`` and ``scan_out``) are on
``core_clk``. The flow stitches them, so the RTL ties ``scan_out[51:48]`` low and
leaves ``scan_in[51:48]`` unconnected. Bits 6N to 6N+5 connect to the chains of
port N (Interface, Top ports).
