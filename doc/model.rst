Protocol models
===============

The link protocol and the transmit pipeline are checked in two Murphi models,
run by rumur, and the flit format and link rules are also written out as a
Python reference model for the testbench. The Murphi models are small on
purpose: they use the smallest sizes at which requests still collide, and
each one explores every state that its rules can reach. ``make model`` runs
them outside CI. ``make refmodel-test`` runs the Python tests and is part of
``make test``.

Message model
-------------

``model/murphi/ltl_link.m`` has two ports, A and B, joined by a channel in
each direction. A channel holds up to two flits in order. It can lose the
flit at its head or hand it over with a bad CRC, which the receiver always
detects. Each port runs the whole link state machine of the Interface
document (section Link protocol): its own epoch and the held far epoch, init
flits with echo, go-back-N replay with NAK and timeout, the replay limit,
control flits for pending header updates and keepalive, and cumulative
credits. A crossbar sits behind each port. It grants its initial credits at
any time after power-up, takes delivered slots and frees them in any order
in time, pulsing a credit for each freed slot. Packets are two slots long, so
every packet is split over two flits, and the packer and the egress follow
the rules for packets cut by a link reset. Either port can take a link reset
at any time, within a budget of resets shared by both ports.

Every step that the model does not expect is an error. The checks are:

* every slot is delivered against a crossbar credit (no overrun)
* packets arrive in order and whole, without duplicates and without two
  packets merged at the egress (a cut packet is ended by an abort)
* a packet is lost only when the sender's window was cleared by a link reset
  or re-init, and a re-init only follows a reset of the far end
* an acknowledge names only a flit that was sent
* from every reachable state the link can come up again and carry data once
  resets stop (a rumur liveness property, which finds a stall with no way
  out even when the channel still has something to do)
* a far end that stops answering takes the live end's link down (liveness)

Sizes differ from the design as shown below. The limits that matter are kept
in proportion: the window is below the sequence space, and the credit counts
cannot alias.

.. list-table::
   :header-rows: 1

   * - quantity
     - design
     - message model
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

A window of 2 is the most that 2 credits can fill. A run with a window of 3
explores exactly the same states, because the credit for a delivered slot
always travels in the header that acknowledges its flit. No more flits than
credits can be unacknowledged.

What the message model leaves out:

* DOWN as a state. A link reset goes straight to INIT. A port in reset sends
  nothing and drops what it receives, which the channel's losses already
  cover.
* Time. Timeouts, keepalive intervals and the far end's delays happen at any
  step. The model therefore checks that the link can recover, not how fast.
* Data in both directions. Only one port (either one, chosen at the start)
  packs data. Both ports run every receive and transmit rule, and acks,
  NAKs, control and init flits go both ways. A run with data both ways and one
  reset did not finish within 900 s.
* Epoch wrap. Two resets never bring an epoch back to a value still in
  flight, and a link reset does not flush the channels. A reset lasts far
  longer than a flit's flight, and the 4-bit epoch of the design cannot
  wrap within one flight either.
* The multicast fork. The dead far-end run checks only that ``link_up``
  falls. The fork's handling of a port that goes down is left to the
  testbench.

Transmit pipeline model
-----------------------

``model/murphi/ltl_txpipe.m`` steps one port's transmit side a core cycle at
a time. It holds the two window banks with their request register (C0), bank
register (C1), the SRAM array and its read output (C2) and the partition's
read data register (C3). It also holds the retry pointers (ack, send, head),
the packer filling the open flit, and the paced sender. The sender issues one
wire word per paced cycle, four cycles in five, and reads W0 and the slots
from the window. The trailer word takes a paced cycle and no read. In every
cycle the model may take a slot from the ingress, let the sender start a
flit (the TX FIFO threshold), and apply an acknowledge, a NAK or a timeout.
An acknowledge or NAK names only flits whose last word has been issued.

The only stall is the one that the plan states: when the sender and the
packer want one bank in the same cycle, the sender reads and the packer
waits. There is no bypass. New flits and replays are read from the window
alike.

Each stored word carries the index of the flit that wrote it. The checker at
the read data register compares it with the flit that the sender meant to
read. The first slot of a flit reallocates its window row, which voids the
older words. Reading the old flit after that is an error too. The checks
are:

* the sender starts only a flit inside the window, and starts new flits in
  order without skipping one
* every word sent comes from the flit being sent, W0 first, then its slots
* the pointers stay in window order and the window never holds more than
  its size
* from every reachable state the window can drain (liveness)

.. list-table::
   :header-rows: 1

   * - quantity
     - design
     - pipeline model
   * - window
     - 32 flits, pointers 8 bits
     - 4 flits, pointers 3 bits
   * - words in a flit
     - 16 (W0, 14 slots, trailer)
     - 4 (W0, 2 slots, trailer)
   * - window read latency
     - request to data in four edges (C0 to C3)
     - the same
   * - pacing
     - four words in five core cycles
     - the same
   * - TX FIFO threshold
     - synchronized level
     - a start permission chosen in every cycle

What the pipeline model leaves out: header merge and CRC (the header fields
are not read from the window), credits (the ingress offer stands in for a
granted slot), control flits, and the tx side of the FIFO. The liveness run
lets the sender start whenever it is free. Because every path that stalls
at the threshold can also take the path that doesn't, this misses no
deadlock.

Runs
----

``make model`` generates each verifier with ``rumur --threads 4``, compiles
it with ``cc -O2 -mcx16 -std=c11`` and runs it. A run fails past 300 s. The
variants below the line take one rule of the design back to a rejected
choice and must fail with the error named. This shows that each check can
fail. The summary is in ``build/model/summary.txt``. The times below are
from one ``make model`` on a shared 15-core machine, and they move with its
load. A failing variant stops at its first error, and with four threads the
state count at that point changes a little from run to run. The whole
``make model`` took about nine minutes.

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

Decisions
---------

The models had to fix some points that the link rules leave open. These
are the choices made. Each one agrees with the Interface document where it
speaks.

.. list-table::
   :header-rows: 1

   * - point
     - choice
   * - the flit that brings a port UP
     - It is used like any flit in UP: its ack and credits are applied and,
       for a data flit, its slots delivered.
   * - a good init flit with a new epoch
     - The epoch is held first, then the UP check runs on the same flit. A
       port that re-inits keeps the far epoch that caused it.
   * - going UP
     - It makes a header update pending. The far end then gets the echo it
       needs without waiting for a keepalive.
   * - a repeated init flit in UP
     - It is ignored before the echo is checked, whatever its echo.
   * - a bad flit in INIT
     - It is dropped without a NAK. Init flits carry nak 0 and ack 255.
   * - credits in an init flit
     - They are applied only when the flit passes the epoch and echo check,
       and a port takes no counts from a far link that has not seen it.
   * - packing
     - Data flits are packed and sent only in UP.
   * - ahead or duplicate
     - A data flit is ahead when its seq minus last good (mod 256) is 2 to
       127, and a duplicate otherwise.
   * - restart in the middle of a flit
     - The flit in progress is sent whole, and the replay starts at the next
       flit boundary. A restart in the cycle a flit starts wins over the
       increment of the send pointer. An ack past the send pointer moves it
       to the first unacknowledged flit.
   * - acknowledges
     - An ack can only name a flit whose last word was sent. The RTL accepts
       any ack up to the last flit packed. That is wider, but only a faulty
       far end could use it.
   * - packer and window
     - The first slot goes to W1. W0 is written last, when the flit closes.
       A flit closes when it is full, or when no slot is offered and the
       sender has nothing else to send.
   * - stale flits in UP
     - On an in-order channel the epoch check never drops a flit in UP
       (the cover for it is never hit). Stale flits arrive before the init
       flit that moves the held epoch and are all dropped in INIT. The
       check in UP stays as a guard.

Two rules had to be added, each the smallest change that makes its failing
run pass.

**Silence limit.** The replay limit counts only timeouts, and a timeout
needs a flit in the window. If the far end stops while the window is empty,
for example because every credit is used and the far crossbar is full,
``link_up`` stays high forever. A multicast packet for that port then waits
forever, which is the fault that ``link_up`` was meant to prevent.
``link_dead_replay_only`` finds this state. A has every flit acknowledged
and has used every credit that B advertised (its far count equals its used
count), and then B dies. We add this rule: *a port in UP that has received
no used flit for REPLAY_LIMIT keepalive intervals in a row takes a local link
reset*. A live far end sends a header at least once every keepalive
interval. The rule therefore needs both ends to use the same KEEPALIVE
value. ``link_dead`` checks the
rule.

**Hold the flit being read.** An acknowledge can free a flit while the
sender is replaying it (the first copy arrived, the replay had already
started). The packer can then open the flit 32 places later in the same
window row and write its first slot in the paced gap before the sender
reads that word. The sender then sends the old header with a new slot under
a good CRC. The receiver drops it as a duplicate and no data is lost, but the
sender has sent a flit that was freed and overwritten. ``txpipe_no_hold``
shows it with window 4. Flits 0 to 3 are packed, a NAK restarts at flit 0,
and the replay of flit 0 reads W0. In that cycle an ack frees flit 0. In the
paced gap that follows, the packer writes flit 4's first slot into W1 of the
same row, and the sender reads that word next. The rule added is this: *the
flit that the sender is reading stays allocated until its last word is read,
so the packer's room check counts from the older of the ack pointer and that
flit*.

Bench scenarios from the models
-------------------------------

Each counterexample is a bench scenario. Port 0 sends and port 1 receives
unless stated otherwise. A scenario passes with the checks that the
testbench makes anyway: per-VC order, whole packets, no delivery without a
credit, and egress occupancy within the crossbar model's buffers.

#. **Far-end reset with credit held** (``link_credit_zero``,
   ``link_credit_kept``). Let port 1's crossbar grant its credits on VC v and
   then hold k of the delivered slots without freeing them (k = 0, 1 and a
   full buffer). Reset port 1 (rx reset, then tx reset, then REINIT) and
   bring the link up again. Port 0 must send at most the free space (buffer
   minus k) on VC v before the crossbar frees anything. With k = 0 and no new
   credit pulse, traffic must resume at once. Repeat with a reset of port 0
   instead, and on each VC.
#. **First flit after init** (``link_last_good_zero``). After every link up,
   the init flits and the first control flits carry ack 255. The first data
   flit has seq 0 and is accepted, and the ack that comes back is 0. A
   monitor on both PCS sides checks that no ack ever names a sequence number
   that its port has not sent in the current link.
#. **Lost credit update on a one-way link** (``link_no_keepalive``). Port 0
   uses every credit on VC v and its window empties, with no traffic from
   port 1 to port 0. Port 1's crossbar then frees all slots. Corrupt the one
   control flit that port 1 sends with the new count (one bit of W0 on port
   0's receive side). Port 0 must answer with exactly one NAK. A control flit
   with the count must then follow within KEEPALIVE core cycles plus the
   flight time, and traffic on VC v must resume.
#. **Repeated init and second reset** (``link_init_always``). (a) With both
   ports UP and traffic running, inject a copy of the last init flit that
   port 0 sent into port 1's receive side. ``link_up`` of port 1 must stay
   high, with no re-init and no packet lost. (b) Reset port 0 twice, the
   second reset before port 1 has come up. Port 1 must come up holding the
   second epoch, and traffic must resume on every VC.
#. **Packet cut by a link reset** (``link_no_abort``, ``link_no_discard``).
   Send a 20-slot packet on VC 3 so that it spans two flits. After port 1 has
   delivered the first flit's slots, reset port 0. Port 1 must pulse
   ``xbe_abort[3]`` once, after the last slot that it delivered. Port 0 must
   discard the rest of the packet as the crossbar offers it, and the next
   packet on VC 3 must arrive whole. Repeat with the reset on port 1, and
   with the reset in each cycle between the two flits.
#. **Dead far end with an empty window** (``link_dead_replay_only``). Port 0
   uses every credit on every VC, and its window empties. Port 1's crossbar
   holds every slot and pulses no credit. Then cut both directions between
   the ports, and offer a multicast packet whose mask includes port 0. Under
   the rules as they stand, ``link_up`` of port 0 stays high and the
   multicast fork waits. With the silence limit, ``link_up`` must fall within
   REPLAY_LIMIT keepalive intervals (plus one), MC_DROPS of port 0 must
   count one, and the other masked ports must receive the packet. With a
   flit still in the window instead, ``link_up`` must fall after
   REPLAY_LIMIT timeouts.
#. **Acknowledge during a replay of the same flit** (``txpipe_no_hold``).
   Fill port 0's window (32 flits) while port 1's acks are held back, and
   keep slots offered at the ingress. Make port 1 NAK so that port 0 replays
   from the oldest flit. Then deliver a control flit whose ack frees that
   flit while the replay reads it. Sweep the ack's arrival over every core
   cycle of the replayed flit. A scoreboard on port 0's transmit side checks
   that every replayed flit carries the slots it carried the first time.
#. **Restart in the middle of a flit or a replay** (covers of both models).
   Let a NAK, and separately a timeout, arrive at each word of a flit and
   during a replay of several flits. The flit in progress must be sent whole
   (16 words), and the next flit must be the NAK's ack+1, or the oldest
   unacknowledged flit after a timeout.

Reference model
---------------

``model/ltl_ref.py`` uses only the standard library. It holds:

* the flit format, with header pack and unpack on the bit map
* the CRC-32 of W0 to W14 as zlib's ``crc32`` of the little-endian bytes
* the packer, taking slots from four VCs and a multicast source against
  cumulative credits, with at most 14 slots a flit and one source per VC
  from a packet's first slot to its last
* one link end (``Port``), with epochs, init, ack, NAK, timeout, replay
  limit, control flits, credits and balance, and the egress abort

Time is left to the caller. The silence limit is an option, off by default.
``model/test_ltl_ref.py`` checks the CRC against a bitwise implementation
and fixed values, the bit map, and the packer. It runs scripted versions of
the scenarios above and a random run of two ports over a lossy channel with
resets, followed by a clean phase in which every new packet must arrive.
It takes about a second. Each of these faults, put into a copy of the model,
made tests fail: last good starting at 0, advertised counts restarting at 0,
no abort, no NAK, a re-init on every init flit, a wrong reserved-bit mask,
and big-endian words.

``tests/cases/model/crc_vectors.txt`` holds three flits for the testbench,
one per line, as W0 to W14 in hex followed by the CRC. It starts with one
comment line, and the test checks that it matches what
``python3 model/ltl_ref.py --vectors`` writes.
