Protocol models
===============

The link protocol and the transmit pipeline are checked in two Murphi models,
run by rumur, at the smallest sizes at which requests still collide, and each
explores every state that its rules can reach. ``make model`` runs them outside
CI. The flit format and link rules are also written as a Python reference model
for the testbench, whose tests ``make refmodel-test`` runs as part of
``make test``.

Message model
-------------

``model/murphi/ltl_link.m`` has two ports, A and B, joined by a channel in each
direction that holds up to two flits in order. A channel can lose the flit at
its head or hand it over with a bad CRC, which the receiver always detects. Each
port runs the whole link state machine of the Interface document (Link
protocol). Behind each port a crossbar grants its initial credits at any time
after power-up and frees delivered slots in any order, pulsing a credit for
each. Packets are two slots long, so every packet is split over two flits.
Either port can take a link reset at any time, within a budget shared by both
ports. Every step that the model does not expect is an error, and it checks
that

* every slot is delivered against a crossbar credit,
* packets arrive in order and whole, without duplicates and without two packets
  merged at the egress (a cut packet is ended by an abort),
* a packet is lost only when the sender's window was cleared by a link reset or
  re-init, and a re-init only follows a reset of the far end,
* an acknowledge names only a flit that was sent,
* from every reachable state the link can come up again and carry data once
  resets stop, and a far end that stops answering takes the live end's link down
  (both liveness properties).

.. list-table:: Sizes of the message model
   :header-rows: 1

   * - quantity
     - design
     - model
   * - sequence and ack numbers
     - 8 bits, last good starts at 255
     - 2 bits, last good starts at 3
   * - window
     - 32 flits
     - 2 flits
   * - epochs
     - 4 bits
     - 2 bits
   * - credit counts
     - 8 bits, at most 255 credits per VC
     - 2 bits, 2 credits
   * - virtual channels
     - 4
     - 1
   * - slots in a flit, in a packet
     - 14, any
     - 1, 2
   * - replay limit
     - 8 (reset value)
     - 2
   * - link resets
     - any
     - 2 (1 in the dead far-end run)

A window of 2 is the most that 2 credits can fill, and a run with a window of 3
reaches exactly the same states. The message model leaves out:

* DOWN as a state. A link reset goes straight to INIT, and a port in reset sends
  nothing and drops what it receives, which the channel's losses cover.
* Time. Timeouts and keepalives happen at any step, so the model checks that
  the link recovers, not how fast.
* Data in both directions. Only one port (either, chosen at the start) packs
  data, while acks, NAKs, control and init flits go both ways. A run with data
  both ways and one reset did not finish within 900 s.
* Epoch wrap, since two resets never bring an epoch back to a value still in
  flight.
* The multicast fork. The dead far-end run checks only that ``link_up`` falls.

Transmit pipeline model
-----------------------

``model/murphi/ltl_txpipe.m`` steps one port's transmit side a core cycle at a
time. It holds the two window banks with their request register (C0), bank
register (C1), the SRAM array and its output (C2) and the partition's read data
register (C3), the retry pointers, the packer filling the open flit and the
paced sender, which issues one word per paced cycle, four cycles in five. In
every cycle the model may take a slot from the ingress, let the sender start a
flit (the TX FIFO threshold), and apply an acknowledge, a NAK or a timeout. The
only stall is the one that the plan states: when the sender and the packer want
one bank in the same cycle, the sender reads and the packer waits.

Each stored word carries the index of the flit that wrote it, and the read data
register compares it with the flit that the sender meant to read. The model
checks that the sender starts only flits inside the window and new ones in
order, that every word sent comes from the flit being sent, that the pointers
stay in window order, and that the window can always drain.

.. list-table:: Sizes of the pipeline model
   :header-rows: 1

   * - quantity
     - design
     - model
   * - window
     - 32 flits, pointers 8 bits
     - 4 flits, pointers 3 bits
   * - words in a flit
     - 16 (W0, 14 slots, trailer)
     - 4 (W0, 2 slots, trailer)
   * - read latency, pacing
     - C0 to C3, four words in five cycles
     - the same
   * - TX FIFO threshold
     - synchronized level
     - a start permission chosen in every cycle

It leaves out the header merge and CRC, credits, control flits and the tx side
of the FIFO. The liveness run lets the sender start whenever it is free, which
misses no deadlock, because every path that stalls at the threshold can also
take the path that doesn't.

Runs
----

``make model`` builds each verifier with ``rumur --threads 4``, compiles it with
``cc -O2 -mcx16 -std=c11``, runs it with a limit of 300 s and writes
``build/model/summary.txt``. Each variant after the first four takes one rule
back to a rejected choice and must fail with the error named. The times are from
one ``make model`` on a shared 15-core machine (about nine minutes in all).

.. list-table::
   :header-rows: 1

   * - run
     - configuration
     - result
     - states
     - time
   * - link_main
     - rules as specified, 2 resets
     - pass
     - 4,773,804
     - 56 s
   * - link_dead
     - a far end may die, silence limit added, 1 reset
     - pass
     - 8,153,866
     - 97 s
   * - txpipe_main
     - hold rule added, TX FIFO stalls
     - pass
     - 1,802,295
     - 47 s
   * - txpipe_drain
     - as above without FIFO stalls, liveness
     - pass
     - 1,165,127
     - 141 s
   * - link_credit_zero
     - advertised counts restart at 0
     - fails: link never carries data again
     - 5,163,777
     - 80 s
   * - link_credit_kept
     - advertised counts kept through init
     - fails: slot delivered without a crossbar credit
     - 117,722
     - 1 s
   * - link_last_good_zero
     - last good starts at 0, init ack 0
     - fails: acknowledge of a flit never sent
     - 131
     - 0 s
   * - link_no_keepalive
     - control flits only for pending updates
     - fails: deadlock
     - 2,442
     - 0 s
   * - link_init_always
     - every init flit re-inits a port that is UP
     - fails: re-init without a far-end reset
     - 328
     - 0 s
   * - link_no_abort
     - no egress abort
     - fails: packets merged at the egress
     - 70,965
     - 0 s
   * - link_no_discard
     - packer keeps the rest of a cut packet
     - fails: packet tail out of order
     - 37,576
     - 0 s
   * - link_dead_replay_only
     - rules as specified, a far end may die
     - fails: liveness, a dead far end takes the link down
     - 2,110,009
     - 36 s
   * - txpipe_no_hold
     - pipeline as the plan states it
     - fails: sent a slot of a freed flit
     - 28,202
     - 0 s

Rules added
-----------

Two rules were added to the plan, each the smallest change that makes its
failing run pass (Design review, Found by the protocol models).

**Silence limit.** The replay limit counts only timeouts, and a timeout needs a
flit in the window. In ``link_dead_replay_only`` B dies after A has every flit
acknowledged and has used every credit that B advertised, so ``link_up`` stays
high and a multicast packet for that port waits forever. A port in UP that has
received no used flit for REPLAY_LIMIT keepalive intervals in a row now takes a
local link reset, and since a live far end sends a header at least once an
interval, both ends must use the same KEEPALIVE. ``link_dead`` checks the rule.

**Hold the flit being read.** In ``txpipe_no_hold`` (window 4) flits 0 to 3 are
packed, a NAK restarts at flit 0, and an ack frees flit 0 in the cycle that the
replay reads W0. In the paced gap that follows, the packer opens flit 4 in the
same window row and writes its first slot into W1, which the sender reads next,
so the old header goes out with a new slot under a good CRC. The flit that the
sender is reading now stays allocated until its last word is read, so the
packer's room check counts from the older of the ack pointer and that flit.

Decisions
---------

The models had to fix some points that the link rules leave open. The
Partition document lists the RTL's own choices.

.. list-table::
   :header-rows: 1

   * - point
     - choice
   * - the flit that brings a port UP
     - used like any flit in UP (ack, credits and, for a data flit, slots)
   * - a good init flit with a new epoch
     - the epoch is held first, then the UP check runs on the same flit, and a
       port that re-inits keeps the far epoch that caused it
   * - going UP
     - makes a header update pending, so the far end gets its echo without
       waiting for a keepalive
   * - a repeated init flit in UP
     - ignored before the echo is checked
   * - a bad flit in INIT
     - dropped without a NAK (init flits carry nak 0 and ack 255)
   * - credits in an init flit
     - applied only when the flit passes the epoch and echo check
   * - restart in the cycle a flit starts
     - wins over the send pointer's increment, and an ack past the send pointer
       moves it to the first unacknowledged flit
   * - acknowledges
     - the model acks only flits whose last word was sent. The RTL accepts any
       ack up to the last flit packed, which only a faulty far end could use.
   * - packer and window
     - the first slot goes to W1 and W0 is written when the flit closes, which
       is when it is full or when no slot is offered and the sender is idle
   * - stale flits in UP
     - on an in-order channel they all arrive before the init flit that moves
       the held epoch and are dropped in INIT, and the check in UP stays as a
       guard

Bench scenarios
---------------

Each counterexample is a bench scenario. Port 0 sends and port 1 receives
unless stated otherwise, and a scenario passes with the checks that the
testbench makes anyway (per-VC order, whole packets, no delivery without a
credit, egress occupancy within the crossbar model's buffers).

#. **Far-end reset with credit held** (``link_credit_zero``,
   ``link_credit_kept``). Port 1's crossbar grants its credits on VC v and holds
   k delivered slots (k = 0, 1 and a full buffer). Reset port 1 (rx, tx, then
   REINIT) and bring the link up. Port 0 must send at most the buffer minus k on
   VC v before anything is freed, and with k = 0 traffic must resume at once.
   Repeat with a reset of port 0, and on each VC.
#. **First flit after init** (``link_last_good_zero``). After every link up the
   init flits and the first control flits carry ack 255, the first data flit has
   seq 0 and is accepted, and the ack that comes back is 0. A monitor on both
   PCS sides checks that no ack names a sequence number not sent in the current
   link.
#. **Lost credit update on a one-way link** (``link_no_keepalive``). Port 0 uses
   every credit on VC v and its window empties. Port 1's crossbar frees all
   slots, and the control flit that carries the new count is corrupted. Port 0
   must answer with exactly one NAK, a control flit with the count must follow
   within KEEPALIVE core cycles plus the flight time, and traffic must resume.
#. **Repeated init and second reset** (``link_init_always``). A copy of port 0's
   last init flit injected into port 1 while both are UP must leave ``link_up``
   high with no re-init or loss. Port 0 reset twice, the second time before
   port 1 is up, must leave port 1 holding the second epoch and every VC
   carrying traffic.
#. **Packet cut by a link reset** (``link_no_abort``, ``link_no_discard``). A
   20-slot packet on VC 3 spans two flits, and port 0 is reset after port 1 has
   delivered the first flit's slots. Port 1 must pulse ``xbe_abort[3]`` once
   after its last delivered slot, port 0 must discard the rest of the packet,
   and the next packet on VC 3 must arrive whole. Repeat with the reset on port
   1 and in each cycle between the two flits.
#. **Dead far end with an empty window** (``link_dead_replay_only``). Port 0
   uses every credit and its window empties, port 1's crossbar holds every
   slot, then both directions are cut and a multicast packet includes port 0.
   ``link_up`` of port 0 must fall within REPLAY_LIMIT keepalive intervals (plus
   one), MC_DROPS of port 0 must count one, and the other masked ports must
   receive the packet. With a flit still in the window, ``link_up`` must fall
   after REPLAY_LIMIT timeouts.
#. **Acknowledge during a replay of the same flit** (``txpipe_no_hold``). Fill
   port 0's window with port 1's acks held back and slots still offered, make
   port 1 NAK, then deliver an ack that frees the oldest flit while its replay
   reads it, swept over every core cycle of that flit. Every replayed flit must
   carry the slots it carried the first time.
#. **Restart in the middle of a flit or a replay** (both models). A NAK, and
   separately a timeout, at each word of a flit and during a replay of several
   flits. The flit in progress must go out whole, and the next flit must be the
   NAK's ack + 1, or the oldest unacknowledged flit after a timeout.

Reference model
---------------

``model/ltl_ref.py`` uses only the standard library. It holds the flit format
with header pack and unpack, the CRC-32 of W0 to W14 (zlib's ``crc32`` of the
little-endian bytes), the packer against cumulative credits, and one link end
(``Port``) with epochs, init, ack, NAK, timeout, replay limit, control flits,
credits and balance, and the egress abort. Time is left to the caller, and the
silence limit is an option, off by default.

``model/test_ltl_ref.py`` takes about a second. It checks the CRC against a
bitwise implementation and fixed values, the bit map and the packer, and runs
scripted versions of the scenarios above and a random run of two ports over a
lossy channel with resets. Each of these faults, put into a copy of the model,
made tests fail: last good starting at 0, advertised counts restarting at 0, no
abort, no NAK, a re-init on every init flit, a wrong reserved-bit mask, and
big-endian words. ``tests/cases/model/crc_vectors.txt`` holds three flits for the
testbench, one per line as W0 to W14 in hex followed by the CRC, after one
comment line, and the test checks that it matches what ``python3
model/ltl_ref.py --vectors`` writes.
