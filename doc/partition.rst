Partition ltl_port
==================

``ltl_port`` is one link port. Its transmit path, in the west half, packs
crossbar slots into flits in the retry window at the top and sends every flit,
new or replayed, by reading it back through a paced framer and a clock-crossing
FIFO to the PCS. Its receive path, in the east half, brings the PCS words
through a second FIFO to the checker and the unpacker in the core domain. Ports
and protocol are in the Interface document.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - holds
   * - ``ltl_xbi``
     - core
     - four ingress queues of two slots, registered ``xbi_ready``
   * - ``ltl_pack``
     - core
     - multicast skid, credit balances, VC locks, open flit, window request
       registers
   * - ``ltl_retry``
     - core
     - window pointers, ack check, replay timer
   * - ``ltl_txframe``
     - core
     - pacing, read tags, window read data registers, header, CRC
   * - ``ltl_cdc_fifo`` (transmit)
     - core, tx
     - ``PCS_FIFO_DEPTH`` entries of 128 bits, Gray pointers, PCS output
       register
   * - ``ltl_cdc_fifo`` (receive)
     - rx, core
     - ``PCS_FIFO_DEPTH`` entries of 129 bits, Gray pointers, read register
   * - ``ltl_rxcheck``
     - core
     - framing, CRC, header, acknowledge and NAK state
   * - ``ltl_unpack``
     - core
     - two buffers of 14 slots, egress registers, credit balance and advertised
       counts
   * - ``ltl_link``
     - all three
     - reset pipelines, handshake, link state, epochs
   * - ``ltl_cfg``
     - core
     - register bus pipeline, settings, counters

The Specification (Sizes) gives the cells and flops of each unit. ``ltl_sync``
and ``ltl_icg`` wrap the synchronizer chains and the kit's clock gate.

Every output comes from a register. Every input is registered before other
logic, except the valid and VC of the ingress and multicast ports, which pass
one AND gate and the occupancy update into the queue registers. The two ingress
entries of each VC are themselves the boundary registers, and ``xbi_ready[v]``
is registered from the occupancy after this cycle's push and pop, so a VC that
the packer drains every cycle keeps its ready high. The RTL ties ``scan_out``
low and leaves ``scan_in`` unread, since the flow stitches the chains.
``cfg_wdata[31:16]`` is unread (no field lies above bit 15).

Transmit path
-------------

Packing
~~~~~~~

Each cycle the packer grants one slot among five sources (the four queue heads
and the head of the two-entry multicast skid), round robin from the last
winner. A source needs a credit on its VC, room in the open flit, and no lock
on its VC by the other source, which locks the VC from a packet's first slot to
its last. The slot goes in the same cycle into the window request register of
the open flit's bank, at address {seq[4:1], slot}.

The open flit is flit ``next_seq``, in bank ``next_seq[0]``. It closes at 14
slots, or with any slot once the framer could start a flit and has no data flit
to send, and the close writes word 0 with the slot descriptors in bits
[127:72]. A full flit takes 16 cycles to pack against the 20.5 that the PCS
needs to send one.

Besides what the Interface document gives (Link protocol, Packets across a link
reset), a link reset or re-init clears the open flit, the credits and the VC
locks. No slot is granted in the first cycle of a link reset, so a packet head
never leaves its VC unlocked. ``mc_ready`` is registered from the next link
state, so it falls with ``link_up``.

Retry window
~~~~~~~~~~~~

``ltl_retry`` holds three 8-bit pointers: ``next_seq`` (the flit being filled),
``send_seq`` (the next flit to send) and ``last_acked``. An ack is checked
against the window in one cycle (it must name a filled flit) and applied in the
next, which is safe because flits arrive at least 16 PCS words apart. The timer
counts down from TIMEOUT - 1 while a flit is unacknowledged and is reloaded at
every ack progress, NAK replay and timeout, and in every cycle in which the
window is empty. The packer may open a flit while fewer than 32 are held, but
never in the entry of a data flit that the framer is still sending, even when
an ack has freed it.

Framer
~~~~~~

In UP the framer sends a data flit whenever ``send_seq`` differs from
``next_seq``, and otherwise control flits as the link protocol asks. The
keepalive starts KEEPALIVE less four cycles after the last flit start, to cover
the jitter of the two clock crossings on the way. A control flit waits while
the packer holds a partly filled flit.

Words go out at four in five core cycles, the idle cycle second in every five,
so a flit takes 20 cycles from the decision cycle, which issues word 0. Words 0
to 14 of a data flit are read back from the window, the header is rebuilt from
the stored descriptors, and invalid slots go out as zeros. A re-init between a
flit's start and its header turns the flit into an init flit with empty slots,
so that no flit of the old link goes out with a header of the new one.

Window read pipeline
~~~~~~~~~~~~~~~~~~~~

The table follows word 0 of a data flit whose start is decided in cycle n. Edge
k ends cycle n+k-1, and C0 to C3 are the cycles of the Interface document
(Window ports).

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - what it holds
   * - 1
     - framer claim (partition)
     - bank and address of the read, seen by the packer during cycle n+1
   * - 2 (C0)
     - window request register (partition)
     - ``winB_ce``, ``winB_we`` low, ``winB_addr`` launched
   * - 3 (C1)
     - bank register (top)
     - drives the SRAM pins
   * - 4 (C2)
     - SRAM
     - samples the request, ``rd_out`` valid about 220 ps later
   * - 5 (C3)
     - ``winB_rdata`` register (partition)
     - read data, clocked only when a read returns
   * - 6
     - word register (partition)
     - header assembled, or slot masked by its descriptor
   * - 7
     - FIFO entry and write pointer
     - word written, CRC updated

Tags (valid, word, flit type, bank) travel beside the read. The CRC covers the
words as they leave the word register. The trailer is selected from the CRC at
the FIFO input, because words 14 and 15 go out in consecutive cycles.

Pacing of the transmit FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tx side starts a flit once its first word shows through the write
pointer's synchronizer, and then reads 16 words on consecutive ``tx_clk`` cycles
without looking at the FIFO again. The framer sees the tx side only through the
synchronized read pointer, yet must write every word in time and never
overwrite an unread one. It counts the words scheduled and not yet seen read
(``in_flight``) and starts a flit only while that count is at most a threshold
TH.

We use Tc = 941 ps, T = 1204.7 ps, and an aperture e = 40 ps within which a
synchronizer may take a change one edge late. Word j of a flit is issued o_j
cycles after the decision (o = 0, 2, 3, 4, 5, 7, 8, 9, 10, 12, 13, 14, 15, 17,
18, 19) and written at edge 7 after its issue. The tx side reads word j at
r_j = r_0 + j T. The lead of a flit is D0 = r_0 - w_0, and g_j = j T - o_j Tc is
how far the writes run ahead of the reads within the flit, from -677 ps
(j = 1) to +341 ps (j = 12). At depth D the conditions are:

- No gap between flits: D0 >= 2T + e = 2449 ps.
- No overflow: D0 + g_j < D T for every j, so D0 < D T - 341 ps.
- No underflow inside a flit: D0 + g_j > 0, so D0 > 677 ps.

In steady state ``in_flight`` falls to 15-j once the read of word j has been
seen, between 0 and Tc + e after r_j. The decision follows two edges later and
the next word 0 is written 9 Tc after that, so

  D0 = (TH+1) T - 9 Tc - s, with s from 0 to Tc + e.

From an empty FIFO the first flit is read two or three tx periods after its
word 0 is written (D0 from 2409 to 3654 ps). The framer issues a flit every 20
core cycles, 455 ps faster than the PCS, so every later flit of a burst has at
least 2864 ps of lead and then starts at the threshold.

.. list-table:: Margins at each depth (ps)
   :header-rows: 1

   * - depth
     - TH
     - largest lead
     - smallest lead after the first flit
     - gap margin
     - overflow margin
   * - 4
     - 9
     - 3654
     - 2597
     - 148
     - 824
   * - 5
     - 10
     - 4783
     - 2864
     - 415
     - 900
   * - 6
     - 10
     - 4783
     - 2864
     - 415
     - 2104
   * - 7
     - 10
     - 4783
     - 2864
     - 415
     - 3309
   * - 8
     - 10
     - 4783
     - 2864
     - 415
     - 4514

TH = 9 is the lowest threshold without gaps, and TH = 10 would overflow depth 4
by 306 ps, so depth 4 uses 9 and the other depths 10. Depth 4 also sets the
idle cycle second of every five. With it last, g_15 would be 1132 ps, and a
flit started from an empty FIFO would leave only 33 ps between the read and the
overwrite of an entry.

The derivation takes each pointer as crossing at its edge. In the layout the
write pointer reaches its synchronizer d_w after the core edge and the read
pointer d_r after the tx edge, each being the launching flop's clock-to-output
and the wire. d_w delays the first read of a flit and d_r delays the decision,
so the gap margin falls by d_w + d_r while the overflow margin grows by d_r.
The constraints bound each of the two crossings to 200 ps, setup included, so
depth 6 keeps at least 15 ps of its 415 ps. Depth 4 would need both crossings
within 148 ps together. The pointer flops' scan twins alone take 84 to 105 ps
from clock to output at SS before derating, so depth 4 does not hold line rate
with these registers, and it is listed as open.

The framer lowers ``in_flight`` by the number of Gray steps between the
synchronized read pointer and its previous sample, since one sample can take
two steps when the paths of two bits differ. Every pointer path is within the
core period, which is shorter than a tx period, so the bits of two steps
arrive in step order and a sample always holds a whole number of steps.

The derivation bounds only where the edges fall within a period, so it holds at
every phase between the clocks. An event model of the same registers over 33
phases gave the same margins within a few picoseconds, and a simulation of two
ports back to back at depths 4 to 8 and twelve phases showed no gap and no
failed FIFO assertion.

Receive path
------------

The core reads a received word at most 2 Tc + e (about 2.9 ns) after the rx
side wrote it, and an entry is reused only after D T (at least 4.8 ns), so the
receive FIFO never overflows at any depth from 4 to 8. Both FIFOs assert on the
live pointers of both domains that no unread entry is written and no empty FIFO
is read in a burst.

The checker drops a word without ``sof`` outside a flit, writes words 1 to 14
straight into one of two unpack buffers, and judges the flit in the cycle after
its trailer. The buffers take turns, one
filling while the other delivers a slot a cycle. A full flit takes 14 cycles to
deliver and the next needs at least 16 PCS words, so a buffer is always free in
time (otherwise the checker would hold the FIFO reader).

The credit balance per VC counts ``xbe_credit`` pulses up and delivered slots
down, and the advertised count follows it during a link reset or re-init.
``xbe_credit`` passes two registers before it is counted, as the core reset
does. Delivery stops in the first cycle of a link reset, so ``xbe_abort``
follows the last delivered slot of a cut packet.

Link state and resets
---------------------

Each reset passes a port register and a second stage in its own domain, as do
the inputs that the core reset guards. The register bus alone qualifies its
request register with the first stage, so that a request in the first cycle
after reset is answered within its three cycles. In the tx and rx domains the
second stage is the side's link reset, set by the port reset or by the core's
synchronized request.

``ltl_link`` runs the handshake of the Interface document (Resets, End of a
link reset) and holds the core's link-facing logic in reset in ASSERT and
DRAIN. The sides' reports count only after ASSERT has lasted 8 core cycles, a
round trip into a side and back, so that a stale report can't end it early.

The core half of the transmit FIFO is released only after the tx half has been
held and released, so the framer never writes while the reader is held. The
core half of the receive FIFO is released three cycles into DRAIN, while the rx
half is still held, because the rx writer never waits and must find the reader
running. The checker, still in reset, drops the words read during DRAIN. Every
pointer and synchronized copy thus starts from the same empty state, and the
pointer synchronizers need no reset. An 8-cycle tx reset holds the link reset
about 10 core cycles longer than itself.

A re-init clears the retry window, the packer's flit and credits, the checker's
sequence state and the unpack buffers in one cycle, without the FIFOs or a new
epoch, and the framer finishes the flit it is sending. A tx or rx reset takes
its new epoch when its assertion reaches the core domain.

The settle after epoch reuse (Interface, Bringing the link up) is a flag in
``ltl_link`` that the core reset sets, and so does a local link reset from
epoch 15. A 17-bit count is loaded with TIMEOUT + 20 outside INIT and counts
down in INIT, and the flag falls when it reaches 0 in INIT. While the flag is
set the checker takes no flit as good, so nothing is announced, matched, used
or counted as alive, while bad flits still reach CRC_ERRORS. The first init
flit starts in the first INIT cycle, since the framer leaves its link reset
empty.

The partition itself needs only one cycle of any reset, less than the minimum
lengths of the Interface document. The core synchronizer samples a one-period
tx or rx reset, and after a one-cycle core reset the handshake holds the link
reset for at least 8 more cycles, whatever state the synchronizers started in.

Single-cycle loops
------------------

The CRC-32 update over 128 bits is a fixed XOR matrix whose widest row has 89
inputs (seven levels of two-input XOR), plus the preset select at word 0, fed
from registers. The credit check and grant runs from the balance registers
through the zero test, the request AND, the round-robin pick among five and the
balance select, about eleven levels. The decremented balance is worked out
beside the loop, and the 128-bit slot select for the window write data hangs
outside it. Every other decision is registered a cycle ahead.

Clock gates and crossings
-------------------------

Every gate is ``ltl_icg`` around ``ICGx1_ASAP7_75t_R`` with its test enable on
``scan_en``, and every enable comes from registers through at most a decoder.
No synchronizer is gated. Every synchronizer is two flops.

.. list-table:: Clock gates
   :header-rows: 1

   * - registers
     - gates
     - enable
   * - ingress queue entries
     - 8
     - push into that entry
   * - transmit FIFO entries (core)
     - 6 at depth 6
     - write of that entry
   * - receive FIFO entries (rx)
     - 6 at depth 6
     - write of that entry
   * - unpack slot registers
     - 28
     - slot write into that buffer and slot
   * - window read data
     - 2
     - read returning from that bank
   * - window write data
     - 2
     - open flit in that bank

.. list-table:: Clock-domain crossings
   :header-rows: 1

   * - from
     - to
     - synchronizer
   * - ``u_tx_fifo.wr_gray``
     - tx
     - ``u_wr_gray_sync``
   * - ``u_tx_fifo.rd_gray``
     - core
     - ``u_rd_gray_sync``
   * - ``u_rx_fifo.wr_gray``
     - core
     - ``u_wr_gray_sync``
   * - ``u_rx_fifo.rd_gray``
     - rx
     - ``u_rd_gray_sync``
   * - FIFO entries
     - read side
     - none, qualified by the read pointer (the transmit burst words after
       the first rest on the pacing above)
   * - ``u_link.request_to_sides``
     - tx, rx
     - ``u_request_tx_sync``, ``u_request_rx_sync``
   * - ``u_link`` tx and rx port resets and side resets
     - core
     - ``u_side_sync``

Choices left open by the specification
--------------------------------------

The RTL follows the points that the protocol models had to fix (Protocol
models, Decisions). Its own choices are these:

- The own epoch is 0 after the core reset, which takes no epoch of its own.
  Nor does a tx or rx reset whose assertion reaches the core domain before the
  core reset ends, so the port starts at epoch 0 with LINK_RESETS 0, and the
  far end still sees a new link because the port's init flits carry no echo.
  A tx or rx reset that starts later, during a link reset, still takes a new
  epoch.
- Matching data and control flits are used in INIT as in UP, and a used data
  flit ahead of sequence draws the NAK in either state. A bad flit draws one
  only in UP.
- SEQ[7:0] shows ``next_seq``, the sequence number of the next new data flit.
- Every NAK that names a flit in the window starts a replay and counts in
  REPLAYS, even when nothing has been sent beyond its ack.
- A sequence distance of 2 to 127 beyond the last good number is ahead of
  sequence. Any other distance but 1 is a duplicate.
- Every good flit of the held far epoch counts for the silence rule, init
  flits included, where the message model counts only used flits. Otherwise a
  link with a short KEEPALIVE and a REPLAY_LIMIT of 1 would reset itself at
  every bring-up.
