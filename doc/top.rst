Top
===

The top ``ltl_top`` holds eight copies of the hardened partition ``ltl_port``
and the little that they share on ``core_clk`` (Specification, Levels and
units). Each port's clocks, link resets, crossbar and PCS ports go straight from
the pins to its partition, except ``pN_xbe_credit`` (see Reset).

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

Long wires
----------

The fork and the decoder sit near the die centre under their own pins, about
480 um from the south edge of a corner partition in row A, where the window,
multicast, configuration and clock pins are (Floorplan document). By our
estimate from the kit's wire parasitics and SS buffer timing, a wire repeated
every 100 um with BUFx12f takes about 62 ps per 100 um on M5 and 47 ps on M7,
so about 300 ps for that distance on M5. The partition's constraints leave
565 ps of the cycle to the top's side of those ports, so such a wire can't
share its cycle with logic at both ends. Each ends in a register, and the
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
280 ps on M5. Its slowest path is the send decision, from the centre's credit
counts and valid bits through a five-input AND and about two gates of load
select to each column's write index, valid bits and offer masks. With about
150 ps for clock to output and the logic at both ends, we estimated it at
about 430 ps, under half the cycle. The placed path is longer, because each
column's removal on ``link_up`` joins its pop and load terms (run record
"ltl_top: fourth route").

Window banks
------------

Each ``ltl_win_bank`` captures the port's ``ce``, ``we``, ``addr`` and
``wdata`` in its bank register on every cycle and drives the SRAM pins from it,
and ``rd_out`` goes straight back to the port's ``winB_rdata``. The SRAM clock
leads the bank register by the offset of the skew schedule (Specification, Skew
schedule), which the RTL doesn't see.

The bank register has neither an enable nor a reset. A random ``ce_in`` after
power-up can write one random word before the core reset reaches the port's
request registers, and nothing reads it, because a core reset empties the
window.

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

The kit's own model also reads before write, but it ORs the new data into the
old word and shows X on ``rd_out`` while ``ce_in`` is low. The port captures
``winB_rdata`` only after its own reads, so it can't see either difference.

Multicast fork
--------------

``ltl_mcast`` behaves as the Interface document gives (Multicast). A central
queue of two slot entries next to the ``mci_`` pins sends its oldest slot to a
queue of three entries in each column of partitions, all four in the same
cycle. Column c drives its ports' (2c and 2c+1) ``mc_vc``, ``mc_last``
and ``mc_slot`` from the entry at its read index and each port's ``mc_valid``
from its own ``offer`` register, so the ports' ``mc_ready`` and ``link_up`` stay
inside their column.

``mci_ready`` is a register, high while a central entry is free. The free entry
at the write pointer loads ``mci_`` in every cycle, and ``mci_valid`` only moves
the write pointer and the valid bits, which keeps that late input off the
enables of the 278 entry flops.

The centre keeps a two-bit credit count for each column, 3 after reset, and
sends in every cycle in which its oldest entry is valid and all four counts are
above zero, so the decision comes from its own registers. Each send takes one
from every count. A column loads the sent slot (vc, last, slot and its own two
mask bits) into the entry at its write index whenever that entry is free, which
the credits ensure when the centre sends, and returns a credit from a register
in the cycle after each pop. With every port ready, a slot written into the
centre in cycle t is sent in t+1 and reaches the column's head in t+2, where it
is offered, taken and popped. Its credit returns in t+3 for use from t+4, so
three entries carry a slot a cycle.

The fork holds 1,874 slot flops, 278 in the central queue and 4 x 3 x 133 in the
columns, and synthesis keeps every column queue because each has enables of its
own.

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
``member`` too after the last slot. A removal clears both bits, and a port whose
``link_up`` is already low when the first slot reaches the head sees
``mc_valid`` for that one cycle. A column pops its head once every port still
in ``offer`` has taken the slot or been removed, so a slot with no member port
in the column costs it one cycle. The partition registers ``mc_ready`` and
``link_up`` from the same next link state (``link_up_next``), so a port is never
both taking a slot and being removed.

For example, take a three-slot packet with mask 0x21 (ports 0 and 5) and a slot
on ``mci_`` in every cycle. Columns 1 and 3 pop each slot in its first cycle.
Port 0 takes the three slots in three cycles, and port 5 takes slot 0 two cycles
later, when column 2 already holds slots 0 to 2, so the centre holds back the
next packet until column 2's credit returns. If port 5's ``link_up`` falls
before it takes slot 1, port 5 leaves the packet in that cycle with MC_DROPS at
1, column 2 pops slots 1 and 2 in a cycle each, and the next packet starts there
with its own mask.

Management decoder
------------------

``ltl_mgmt`` takes one request at a time, with ``mgi_ready`` high only while it
is idle, and holds the request until its answer is taken. The request drives
the configuration bus (``cfg_write``, ``cfg_addr``, ``cfg_wdata``) shared by all
ports, and one ``cfg_valid`` pulse goes to the target port.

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

The decoder waits for the target's bit of ``answer_valid`` rather than counting
cycles, and ``mgi_ready`` rises one cycle after ``mgo_valid`` and ``mgo_ready``
are both high. The earliest request after a core reset reaches a port's
boundary register three cycles after that port has left its reset (see Reset).
An unknown op or target is answered on edge 1 and sends nothing to a port.
Target 8 is served from the drop counters of ``ltl_mcast``.

Reset
-----

``core_rst_n`` passes one register in ``u_rst`` before it reaches the ports and
the top's logic, since the pin and the partition's ``core_rst_n`` each have 40%
of the period as input delay. The register has nine copies, one for each port
and one for the fork and the decoder, kept apart in synthesis. The pin has
about 530 ps to reach every copy, and each copy, next to its partition, reaches
the partition's reset pin well within the 376 ps that the partition leaves to
the top. A single register would need about 65 ps of clock to output and 300 ps
of wire to reach the corner partitions, too close to that budget.

``pN_xbe_credit`` passes a register in ``u_rst`` too, because the partition
registers it like ``core_rst_n`` and counts a credit that arrives with its first
cycle out of reset. It is the only core input that the reset guards without a
handshake, since the others have a ready that is low in reset, come from the
top's own logic or answer the port's own requests (``winB_rdata``).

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

Scan
----

The flow stitches the top's own four ``core_clk`` chains (bits 48 to 51 of
``scan_in`` and ``scan_out``), so the RTL ties ``scan_out[51:48]`` low and
leaves ``scan_in[51:48]`` unconnected. The other bits go to the partitions
(Interface, Top ports).
