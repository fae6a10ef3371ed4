Interface
=========

Each port of ``ltl_top`` packs 128-bit crossbar slots into 256-byte flits for
its PCS, keeps each flit in a retry window until the far end acknowledges it,
and unpacks received flits for the crossbar. What is seen at the ports and
registers of ``ltl_top`` and of the partition ``ltl_port`` is given here.

Clocks
------

``core_clk``, each port's ``pN_tx_clk`` and ``pN_rx_clk``, and the shift mode
are as the Specification gives them (Clocks and modes). The seventeen clocks
are mutually asynchronous.

Top ports
---------

Ports of port N (0 to 7) carry the prefix ``pN_``. The ``pN_ptx_`` ports and
``pN_tx_rst_n`` are on ``pN_tx_clk``, the ``pN_prx_`` ports and
``pN_rx_rst_n`` on ``pN_rx_clk``, and each scan chain on its own clock.
``scan_en`` serves every clock. All other ports are on ``core_clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - core clock and core reset (active low, synchronous)
   * - ``pN_tx_clk``, ``pN_tx_rst_n``
     - in
     - 1
     - transmit clock and reset
   * - ``pN_rx_clk``, ``pN_rx_rst_n``
     - in
     - 1
     - receive clock and reset
   * - ``pN_xbi_valid``, ``pN_xbi_vc``, ``pN_xbi_last``, ``pN_xbi_slot``
     - in
     - 1, 2, 1, 128
     - crossbar ingress slot
   * - ``pN_xbi_ready``
     - out
     - 4
     - ingress ready, one bit per VC
   * - ``pN_xbe_valid``, ``pN_xbe_vc``, ``pN_xbe_last``, ``pN_xbe_slot``
     - out
     - 1, 2, 1, 128
     - crossbar egress slot
   * - ``pN_xbe_abort``
     - out
     - 4
     - ends a partly delivered packet, one bit per VC
   * - ``pN_xbe_credit``
     - in
     - 4
     - one egress credit per cycle and bit, one bit per VC
   * - ``pN_ptx_valid``, ``pN_ptx_sof``, ``pN_ptx_data``
     - out
     - 1, 1, 128
     - PCS transmit word
   * - ``pN_prx_valid``, ``pN_prx_sof``, ``pN_prx_data``
     - in
     - 1, 1, 128
     - PCS receive word
   * - ``mci_valid``, ``mci_mask``, ``mci_vc``, ``mci_last``, ``mci_slot``
     - in
     - 1, 8, 2, 1, 128
     - multicast slot with its port mask
   * - ``mci_ready``
     - out
     - 1
     - multicast ready
   * - ``mgi_valid``, ``mgi_slot``
     - in
     - 1, 128
     - management request
   * - ``mgi_ready``
     - out
     - 1
     - management request ready
   * - ``mgo_valid``, ``mgo_slot``
     - out
     - 1, 128
     - management response
   * - ``mgo_ready``
     - in
     - 1
     - management response ready
   * - ``scan_en``
     - in
     - 1
     - scan enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 52
     - bit 6N+k is chain k of port N (k 0 to 3 core, 4 tx, 5 rx); bits 48 to
       51 are the top's own core chains

Partition ports
---------------

``ltl_port`` has the ports of one port without the ``pN_`` prefix,
``core_clk``, ``core_rst_n`` and the ports below, which are on ``core_clk``
apart from scan. Every partition port is registered at the boundary. The
parameter ``PCS_FIFO_DEPTH`` (default 6, legal 4 to 8) sets the depth of both
PCS clock-crossing FIFOs and changes nothing else seen at the ports.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``win0_ce``, ``win0_we``, ``win0_addr``, ``win0_wdata``
     - out
     - 1, 1, 8, 128
     - window bank 0 request
   * - ``win0_rdata``
     - in
     - 128
     - window bank 0 read data
   * - ``win1_ce``, ``win1_we``, ``win1_addr``, ``win1_wdata``, ``win1_rdata``
     - out, in
     - as bank 0
     - window bank 1
   * - ``mc_valid``, ``mc_vc``, ``mc_last``, ``mc_slot``
     - in
     - 1, 2, 1, 128
     - multicast slot offered to this port
   * - ``mc_ready``
     - out
     - 1
     - multicast ready
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 4, 32
     - register request
   * - ``cfg_rvalid``, ``cfg_rdata``
     - out
     - 1, 32
     - register answer
   * - ``link_up``
     - out
     - 1
     - the link is up
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 6, 6
     - chains 0 to 3 on core_clk, 4 on tx_clk, 5 on rx_clk

Crossbar ingress
----------------

A slot is taken in a cycle with ``xbi_valid`` and ``xbi_ready[xbi_vc]`` high.
``xbi_ready`` is registered, so the crossbar sees it a cycle before it uses it.
Each VC has a queue of two slots, and one VC alone can be sent a slot in every
cycle. A packet is a run of slots on one VC ending with ``xbi_last``, and
packets on different VCs may interleave slot by slot. ``xbi_ready`` is low in
core reset and in link reset.

A port that is UP, with an empty window and credit for the whole burst, takes
the first 17 slots of a burst on one VC (a slot offered in every cycle) with no
pause longer than two cycles, because its packer puts one slot a cycle into the
open flit and needs two cycles to close a flit and open the next. The crossbar
can count on this when it sizes its buffering in front of a port. Later in a
burst the intake falls to the line rate.

Crossbar egress and credits
---------------------------

The egress has no ready. Each cycle with ``xbe_valid`` high delivers a slot,
and a packet's slots come in order on their VC with ``xbe_last`` on the last.
Each cycle with ``xbe_credit[v]`` high gives one credit for VC v, the initial
grant after reset included, and the crossbar grants at most 255 credits per VC
beyond the slots it has received. The port never delivers a slot on VC v
without a credit for it.

When a link reset cuts a packet partly delivered on VC v, the port pulses
``xbe_abort[v]`` for one cycle after the last slot of it that it delivers. The
crossbar drops the partial packet and returns its credits as usual. A packet
lost whole is never delivered, and its credits stay with the port.

PCS transmit and receive
------------------------

A flit is sent as 16 words on 16 consecutive ``tx_clk`` cycles with
``ptx_valid`` high and ``ptx_sof`` on the first word. ``ptx_valid`` may be low
between flits and is low during a link reset.

Each receive cycle with ``prx_valid`` high carries one word, and ``prx_sof``
marks word 0. The words of a flit need not be consecutive, and the receive side
can't be stalled. Words that arrive in link reset are dropped. A flit cut short
by a new ``prx_sof`` is dropped as a bad flit and counts once in CRC_ERRORS
when that ``prx_sof`` arrives, whatever cut it short, so a flit cut by the far
end's link reset counts when the far end's first init flit arrives. A flit cut
by the port's own link reset is not counted, nor is a partial flit that no
later ``prx_sof`` follows. For example, three lone ``prx_sof`` words followed
by a whole flit count three.

Window ports
------------

A port's retry window is held at the top in two single-port SRAMs of 256 words
of 128 bits. Word w of flit i (0 to 31) lives in bank i[0] at address
{i[4:1], w[3:0]}. Word 0 holds the header's slot descriptors, words 1 to 14 the
slots, and word 15 is unused.

The partition drives ``winB_ce``, ``winB_we``, ``winB_addr`` and ``winB_wdata``
from registers (cycle C0). The top's bank register captures them and drives the
SRAM (C1), the SRAM samples them at the next edge (C2), and the partition
captures ``winB_rdata`` at the edge after that (C3). ``winB_ce`` is high only
on an access, and a read returns the word last written to that address.

Multicast port bus
------------------

The port takes the multicast slot on ``mc_vc``, ``mc_last`` and ``mc_slot`` in
a cycle with ``mc_valid`` and ``mc_ready`` high. ``mc_ready`` is registered and
backed by a skid of two slots. It is low in core reset and in every cycle in
which ``link_up`` is low, so the port never takes a slot while its link is down
(Resets, End of a link reset).

Configuration bus
-----------------

A request is one cycle of ``cfg_valid`` with ``cfg_write``, ``cfg_addr`` and
``cfg_wdata``, sent one at a time. Every request, read or write, is answered by
exactly one cycle of ``cfg_rvalid`` three cycles after ``cfg_valid`` is high at
the port, with the read data on ``cfg_rdata`` (zero for a write). A request
during core reset is ignored and not answered.

Flit format
-----------

A flit is 16 words of 128 bits. W0 is the header, W1 to W14 are slots, and W15
is the trailer, which holds the CRC-32 of W0 to W14 in bits [31:0] and zeros
above. The CRC is that of IEEE 802.3 (reflected, preset 0xFFFFFFFF, final
inversion) over the 240 bytes of W0 to W14, byte 0 of a word being its bits
[7:0], and equals zlib's ``crc32`` of that byte string.

.. list-table:: Header (W0)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [1:0]
     - type
     - 1 data, 2 control, 3 init, 0 reserved
   * - [15:8]
     - seq
     - sequence number of a data flit, zero otherwise
   * - [23:16]
     - ack
     - last data flit received in sequence
   * - [24]
     - nak
     - the receiver asks for a replay from ack+1
   * - [31:28]
     - epoch
     - the sender's own link epoch
   * - [35:32]
     - echo
     - the far epoch that the sender holds, free when echo_valid is 0 and
       ignored by the receiver
   * - [36]
     - echo_valid
     - the sender holds a far epoch
   * - [47:40], [55:48], [63:56], [71:64]
     - credit0 to credit3
     - cumulative credit counts for VC 0 to 3
   * - [72+4(s-1)+3 : 72+4(s-1)]
     - descriptor of slot s (1 to 14)
     - bit 0 valid, bits 2:1 VC, bit 3 last

All other header bits are zero. A flit of the reserved type is dropped without
a NAK. Slots whose descriptor is not valid are zero and are not delivered.
Valid slots of a data flit come first, so slot s is valid only if slot s-1 is.

Link protocol
-------------

States
~~~~~~

A link is DOWN in link reset, INIT while it comes up, and UP when it carries
data, and ``link_up`` is high only in UP. Each port holds its own 4-bit link
epoch, incremented at each local link reset, and the far epoch of the other end
with a flag saying whether one is held. Every flit carries the sender's epoch
and the far epoch it holds, so an end can tell a repeated init flit from a new
far reset, and stale flits from current ones.

Bringing the link up
~~~~~~~~~~~~~~~~~~~~

A local link reset comes from the port's tx or rx reset, the replay limit, the
silence rule or a write of REINIT. It increments the own epoch, forgets the far
epoch and empties the window. Causes seen on the same ``core_clk`` edge take
one epoch and count once in LINK_RESETS. The transmit sequence number and the
count of credits used restart at 0, the last good received sequence at 255 (so
0 is expected next), and the advertised credit counts at the credit balance.
The link then enters INIT and sends init flits, which carry the epochs, an ack
of 255 and the advertised counts, and no slots.

A good init flit announces a new far link when its epoch differs from the held
far epoch, when none is held, or when the port is UP and the flit has
``echo_valid`` 0. The port holds that epoch and, if it was UP, re-initialises:
it clears the same state as a link reset except the PCS FIFOs and the flit
being sent, and returns to INIT, but keeps its own epoch. A repeat of the held
far epoch is not a new far link for a port in INIT, nor when the init flit
carries an echo. On an in-order line a port that is UP never sees an init flit
without an echo from the far end's current link, so a far epoch that repeats (0
after a core reset, or after 16 link resets) still starts a new link.

An epoch can also come back while the far end's flits that echo it are still
on the line: a core reset restarts the own epoch at 0, and 16 link resets in a
row wrap it. So after a core reset, and after a local link reset that takes
epoch 0 again, the port settles. It drops every flit it receives until TIMEOUT +
20 core cycles after it enters INIT. Its first init flit starts as INIT is
entered and is written whole 20 cycles later, and TIMEOUT exceeds the round trip
from a flit's close to the far end's answer (Registers), so by then every flit
that the far end sent before it saw that init flit has arrived. Bad flits are
still counted in CRC_ERRORS. A further link reset while the port settles starts
the count again at its own INIT, so the settling ends only after a full count
without a link reset. An epoch comes back only after passing 0, so every reuse
meets a settle.

A port in INIT goes UP on any good flit whose epoch is the held far epoch and
whose echo is its own epoch. Its data and control flits then echo the far epoch
and bring the far end up in turn. Going UP makes a header update due, so the
far end gets its echo within the usual header update time and not only at the
next keepalive.

Data, acknowledge and replay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A flit is good when its CRC is correct and its type is not reserved. In UP a
good data or control flit is used only if its epoch is the held far epoch and
its echo is the own epoch, and anything else is dropped. A used data flit whose
sequence number is one more than the last good one is accepted: its valid slots
are delivered and the last good number advances. Other used data flits have
their slots dropped. The ack, nak and credit fields of every used flit are
applied.

The receiver answers a bad flit, or a data flit ahead of sequence, with one NAK
carrying the last good sequence number, and sends no further NAK until it
accepts a data flit in sequence. A NAK not yet in a header when a data flit in
sequence is accepted is not sent. A duplicate (at or before the last good
number) makes it send a fresh acknowledge.

The transmitter gives each data flit the next sequence number and keeps it in
the window of 32 flits until it is acknowledged. Packing stops while the window
is full. An ack of a frees every flit up to a, and a NAK with ack a also makes
the transmitter send again from a+1. If the oldest unacknowledged flit is not
acknowledged within TIMEOUT core cycles of its last progress (a new ack, or the
decision of a replay by a NAK or a timeout), or of its close when the window
was empty, the transmitter goes back to ack+1 as well. A replayed flit keeps
its sequence number and slots and gets fresh ack, nak, credit and epoch fields
and a fresh CRC. A flit that has started at the PCS is sent whole unless a link
reset cuts it, so a replay starts at the next flit boundary.

After REPLAY_LIMIT timeouts in a row without ack progress the port takes a
local link reset. A NAK replay does not break the row. The timeout that
reaches the limit starts no replay and is not counted in REPLAYS, so a port
whose acks stop makes exactly REPLAY_LIMIT - 1 timeout replays before its link
reset (none at REPLAY_LIMIT 1).

A far end that stops while the window is empty causes no timeout, so a
silence rule applies too. A port that is UP and receives no good flit carrying
the held far epoch for REPLAY_LIMIT times KEEPALIVE core cycles in a row takes
a local link reset. Repeated init flits of the far end count, since the far end
may stay in INIT for a while after the near end comes up. Both ends of a link
must be given the same KEEPALIVE.

Control flits
~~~~~~~~~~~~~

Control flits carry only the ack, nak, credit and epoch fields, take no
sequence number and are never replayed. When no data flit is ready, the port
sends one as soon as a header update is due (a new ack, a NAK, a changed credit
count, a dropped duplicate or going UP), and in any case after KEEPALIVE core
cycles without a header.

Credits
~~~~~~~

Credit counts are cumulative modulo 256. The transmitter counts the slots it
has packed on each VC since the link came up (used[v]) and packs a slot on VC v
only while the far end's latest count minus used[v], modulo 256, is not zero.
The far count is 0 after init until the first good header of the new link
arrives.

The receiver advertises count A[v]. At init A[v] restarts at the credit balance
of VC v (credits taken on ``xbe_credit[v]`` less slots delivered on VC v), and
every later ``xbe_credit[v]`` pulse adds one. The balance survives link resets
and is cleared only by the core reset.

Packets across a link reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A link reset loses the window and the packets in it. If the first slot of a
crossbar packet was already packed, the port discards the rest of that packet
up to its last slot as it arrives. A multicast packet cut by a link reset is
ended by the port itself, since the fork stops offering it to the port
(Multicast). The multicast skid is emptied, and the next multicast packet on
that VC arrives whole.

Multicast
---------

The fork ``ltl_mcast`` takes ``mci_`` slots, with ``mci_ready`` registered, into
a queue for each column of ports (Top, Multicast fork). Column c serves ports
2c and 2c+1, which share its ``mc_vc``, ``mc_last`` and ``mc_slot``. A column
offers its head slot to each of its ports still in the packet, and pops it once
each has taken it or been removed, or in its first cycle at the head if no port
of the column has to take it.

A slot taken on ``mci_`` in cycle t is offered on ``mc_valid`` in cycle t+2 if
the fork holds no other slot, later otherwise. While every port is ready, one
slot a cycle passes and ``mci_ready`` stays high. The columns can run up to
3 slots apart: while a column offers slot n, no column has been sent slot n+3.

A port's ``mc_ready`` is not seen at the top's ports. A port that is UP, with an
empty window and credit for the whole burst, lowers it for two cycles at each
flit it closes, the first time after the third slot of a burst if it was idle,
because its first flit closes early. The first 17 slots of a burst to such
ports pass with ``mci_ready`` low for at most three cycles in a row, and for
two when the ports' pauses line up (a 14-slot burst to idle ports). Later in a
burst the intake falls to the line rate.

A packet's ports are the bits set in the ``mci_mask`` of its first slot. The
masks of its later slots are not used, even when empty. A packet whose first
slot has an empty mask goes to no port and is dropped whole.

Each of a packet's ports belongs to it from the cycle in which its first slot
reaches the head of the port's column until the port takes the last slot. The
fork acts on each port's ``link_up`` of the same cycle. A port is removed in
the first cycle in which it still belongs to the packet and its ``link_up`` is
low, and its MC_DROPS count increases by one. A removed port stays out of the
packet even if its link comes back. Membership and removal are decided at the
head of the port's own column, so they apply to the packet that this column
offers, which can be behind those of other columns.

Since a port never takes a slot while its link is down (Multicast port bus),
every port of a packet either takes all of its slots or is counted once in
MC_DROPS. Slots that a port took before its link reset are lost with its window
and are not counted.

Registers
---------

Port registers
~~~~~~~~~~~~~~

Registers are 32 bits wide. Unused bits read 0, and other addresses read 0 and
ignore writes. Counters saturate at 0xFFFF, and a write to a counter clears it.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0
     - CTRL
     - W
     - 0
     - bit 0 REINIT: writing 1 starts a local link reset in any link state
       (reads 0)
   * - 1
     - TIMEOUT
     - RW
     - 1024
     - [15:0] replay timeout in core cycles (0 acts as 1). Values below the
       round trip from a flit's close to its ack are not supported, since
       flits then time out before their ack arrives and a settle after epoch
       reuse ends too early. A new value applies from the timer's next reload
       (ack progress, a NAK, a timeout or an empty window), and a running count
       ends at the value it was loaded with. A settle counts the value held
       as INIT is entered.
   * - 2
     - REPLAY_LIMIT
     - RW
     - 8
     - [3:0] timeouts in a row without ack progress, or keepalive intervals
       without a good flit of the held far epoch, before a local link reset
       (0 acts as 1). A new value is compared with the count already reached
       at the next timeout or at the end of the running keepalive interval.
   * - 3
     - KEEPALIVE
     - RW
     - 128
     - [11:0] longest gap between headers while UP, in core cycles (0 acts as
       1). Values below 26 are not supported, since a header can follow a
       flit start no sooner than one flit and the transmit FIFO's start
       threshold. A new value applies at once, to the keepalive and to the
       silence rule.
   * - 4
     - STATUS
     - R
     - 
     - [1:0] link state (0 DOWN, 1 INIT, 2 UP), [7:4] own epoch, [11:8] held
       far epoch, [12] far epoch held
   * - 5
     - CRC_ERRORS
     - R, write clears
     - 0
     - [15:0] flits dropped for a bad CRC or cut short
   * - 6
     - REPLAYS
     - R, write clears
     - 0
     - [15:0] replays started by a NAK or a timeout, where each decision
       counts, also several within one flit
   * - 7
     - LINK_RESETS
     - R, write clears
     - 0
     - [15:0] link resets and re-inits of any cause
   * - 8
     - SEQ
     - R
     - 
     - [7:0] next transmit sequence number, [15:8] last acknowledged, [23:16]
       last good received

Management
~~~~~~~~~~

A management request is one ``mgi_`` slot, taken with ``mgi_valid`` and the
registered ``mgi_ready`` high. Requests are answered one at a time, in order,
each with one response on ``mgo_`` held until ``mgo_ready`` is high.

.. list-table:: Request and response slot
   :header-rows: 1

   * - bits
     - request
     - response
   * - [3:0]
     - op: 1 write, 2 read
     - op as requested
   * - [7:4]
     - target: 0 to 7 port N, 8 the top
     - target as requested
   * - [11:8]
     - register address
     - register address as requested
   * - [12]
     - zero
     - error: unknown op or target
   * - [23:16]
     - tag
     - tag as requested
   * - [63:32]
     - write data
     - read data, zero for a write or an error

All other bits are zero. The top's registers (target 8) are MC_DROPS of port N
at address N (0 to 7): [15:0] multicast packets from which port N was removed,
saturating, cleared by a write. Addresses 8 to 15 of target 8 read 0 and ignore
writes without an error.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - scope
     - minimum length
   * - ``core_rst_n``
     - everything: the whole of every port, the top's multicast, management
       and bank registers
     - 16 core_clk cycles
   * - ``pN_tx_rst_n``
     - link reset of port N
     - 8 tx_clk cycles
   * - ``pN_rx_rst_n``
     - link reset of port N
     - 8 rx_clk cycles

All resets are active low and synchronous to their own clock, and all clocks
run during a reset. A link reset clears only the link-facing state of its port:
the retry window and its pointers, the transmit framer, the receive checker, the
unpack buffers, both sides of both PCS clock-crossing FIFOs, and the link state.
The ingress queues and packet state, the credit balance and the configuration
registers keep their values. The link reset lasts until the reset has passed
into all three clock domains and back.

No port takes a transfer while the logic behind it is in reset. An
``xbe_credit`` pulse in the first cycle with ``core_rst_n`` high again at the
top's port is counted, because the reset and the inputs it guards pass the same
number of registers.

End of a link reset
~~~~~~~~~~~~~~~~~~~

A link reset is a handshake between the core side of the port and its tx and rx
sides. In ASSERT the core side asks both sides to reset. In DRAIN it has
withdrawn the request and waits until both sides have left reset, and the link
then enters INIT. Every crossing passes two flops of the receiving clock, so a
change is seen on the second edge of that clock after it.

.. list-table::
   :header-rows: 1

   * - step
     - edge on which it happens
   * - the tx (rx) reset input is registered
     - every edge of ``tx_clk`` (``rx_clk``)
   * - ASSERT starts and the request is raised
     - the ``core_clk`` edge after a registered tx or rx reset input is seen,
       or after REINIT, the replay limit or the silence rule
   * - a side is held in reset
     - from the edge of its own clock after the request is seen or its
       registered reset input is high, until the edge after neither is, so
       it follows the request on the third edge after the request changes
   * - ASSERT ends, DRAIN starts and the request is withdrawn
     - the first ``core_clk`` edge at which ASSERT has lasted nine cycles, both
       sides are seen in reset, and neither registered reset input is seen
       high
   * - DRAIN ends and INIT starts
     - the ``core_clk`` edge after both sides are seen out of reset
   * - ``xbi_ready`` rises, on every VC with room in its queue
     - the next ``core_clk`` edge

``link_up`` and ``mc_ready`` fall on the edge on which ASSERT starts, and
``xbi_ready`` on the edge after it. A core reset holds the handshake in ASSERT
with the request raised. At the top, ``core_rst_n`` passes through one register
on its way to each partition, which passes it through two more.

For example, a tx or rx reset input rises at time R. Its register clears on
the next edge of its clock, within 1.2 ns, and the first ``core_clk`` edge after
that (edge 1) is the first to third one after R. The core side sees the release
on edge 2 and starts DRAIN on edge 3. Each side leaves reset on the third edge
of its own clock after that, 2.6 to 3.8 core cycles later, so the later side is
seen on edge 7 or 8, INIT starts on edge 8 or 9 and ``xbi_ready`` rises on edge
9 or 10, the 9th to 12th ``core_clk`` edge after R (7.6 to 10.6 ns at the
nominal clocks). This holds when ASSERT has lasted nine cycles by edge 2, as it
has after a tx or rx reset of minimum length.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - The packer writes and the sender reads one window bank in a cycle
     - The sender reads and the packer waits a cycle. The wait can show as a
       cycle of ``xbi_ready`` low at the crossbar ingress, and the flits on
       the link are unchanged.
   * - A credit pulse on VC v in the cycle a slot on VC v is delivered
     - Both count, and the balance is unchanged.
   * - A NAK arrives during a replay or in the middle of a flit
     - The flit in progress is sent whole, and sending then restarts at the
       NAK's ack+1.
   * - An ack and the timeout in one cycle
     - The ack is applied first. If it makes progress there is no replay.
   * - A NAK and the timeout in one cycle
     - One replay from ack+1, counted once in REPLAYS.
   * - An ack frees the flit that the sender is reading for a replay
     - The flit is still sent whole and unchanged. The packer does not reuse
       its window entry until the last word has been read.
   * - A management request to a port in link reset
     - Served as usual. A written value is kept through the link reset.
   * - REINIT written while the link is DOWN or INIT
     - A new local link reset with a new epoch.
   * - A multicast and a crossbar packet on one VC
     - The order between the two packets is free. A packet's slots are never
       interleaved with another packet's on its VC.
   * - Slots waiting on several VCs or sources in one cycle
     - One slot is packed per cycle, and the order between VCs is free.
   * - A counter increments in the cycle it is written
     - The counter reads 0 afterwards.
   * - A counter is read in the cycle it increments
     - Either value may be returned.
   * - ``link_up`` falls while a multicast slot is offered to the port
     - The port is removed from the packet in that cycle and does not take
       the slot. MC_DROPS counts it once, also when the slot is the packet's
       last.

Throughput
----------

Each port sends one flit per 16 ``tx_clk`` cycles in each direction while it
has data, with at most 14 slots of payload (rates in Specification,
Throughput).
