Protocol models
===============

The link protocol and the transmit pipeline are checked in two Murphi models,
each explored in full by rumur at the smallest sizes at which requests still
collide, and ``make model`` runs them outside CI. A Python reference model of
the flit format and link rules serves the testbench.

Message model
-------------

``model/murphi/ltl_link.m`` joins two ports, A and B, by a channel in each
direction that holds up to two flits in order and can lose its head flit or
hand it over with a bad CRC. Each port runs the whole link state machine of the
Interface document (Link protocol). Behind each port a crossbar grants its
initial credits at any time and frees delivered slots in any order, pulsing a
credit for each. Packets are two slots long, so each spans two flits. Either
port can take a link reset at any time, within a budget shared by both. The
budget also covers the two ways in which a port takes an epoch again: a core
reset, which sets its own epoch to 0, forgets the far epoch and resets the
crossbar behind it, and a wrap, in which EPOCH_SIZE link resets that the far
end never sees count as one and leave the epoch where it was. Both can happen
at any time, also within a flight time of the link coming up, while flits that
echo the old epoch are still on the line.

Either then starts a settle (Interface, Link protocol, Bringing the link up),
and a link reset that takes epoch 0 would too, although two single link resets
don't get there in the model. A settling port drops every flit it receives.
The design counts TIMEOUT + 20 core cycles from the entry to INIT, and since
the model has no time, it ends the settle at the event that this count covers:
the port's first init flit of the epoch has arrived or been lost, and so has
every flit that the far end sent before then. The model doesn't keep those
flits at all. It empties the line to the port when the settle starts and loses
the far end's flits as they are sent until the first init flit has left the
line. The far end is then never held back by a full line, so it can still do
everything it could do otherwise. A link reset during a settle starts it again.

Every step that the model does not expect is an error, and it checks that

* every slot is delivered against a crossbar credit,
* packets arrive in order and whole, without duplicates and without two packets
  merged at the egress (a cut packet is ended by an abort),
* a packet is lost only when the sender's window was cleared by a link reset or
  re-init, and a re-init only follows a reset of the far end,
* no data flit of an old link is accepted,
* an acknowledge names only a flit that was sent,
* once resets stop, the link can always come up again and carry data, and a far
  end that stops answering takes the live end's link down (both liveness
  properties).

For the old-link check, every link reset and re-init makes a new instance of
the port. A data flit belongs to an old link when the far epoch that its sender
held came from an instance of the receiver that is gone. Acks and credits of
an old link have no check of their own and show up only through the others,
as an ack of a flit never sent or a slot without a crossbar credit.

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
     - 4 bits, 0 after a core reset
     - 2 bits, 0 after a core reset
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
   * - link resets, core resets and wraps
     - any
     - 2 in all (1 in the dead far-end and ``link_no_settle`` runs)

A window of 2 is the most that 2 credits can fill, and a window of 3 reaches
the same states. The model leaves out:

* DOWN as a state. A link reset goes straight to INIT, and what a port in reset
  would drop is covered by the channel's losses.
* Time. Timeouts and keepalives happen at any step, so the model checks that
  the link recovers, not how fast. The settle ends on events, which stand for
  its count only because TIMEOUT exceeds the round trip (Interface, Registers).
  A smaller TIMEOUT would end it too early, and the model can't show that.
* Data in both directions. Only one port (either, chosen at the start) packs
  data, while acks, NAKs, control and init flits go both ways. A run with data
  both ways and one reset did not finish within 900 s.
* A settle that ends during a wrap. The model's wrap always ends with the port
  settling. In the design the 16 link resets can be far enough apart for a
  settle to end at some epoch k. The port then reaches epoch k again only after
  passing epoch 0, which starts a new settle, and that settle or a later one
  ends at some epoch j before the port takes a flit again. The far end's flits still on the line
  were then sent after it saw the first init flit of epoch j, and they echo j
  or a later epoch, each taken once since. We argue this case and don't check
  it.
* The multicast fork. The dead far-end run checks only that ``link_up`` falls.

Transmit pipeline model
-----------------------

``model/murphi/ltl_txpipe.m`` steps one port's transmit side a core cycle at a
time. It holds the two window banks with their registers C0 to C3 (Partition
ltl_port, Window read pipeline), the retry pointers, the packer and the paced
sender. In every cycle it may take a slot from the ingress, let the sender
start a flit (the TX FIFO threshold), and apply an acknowledge, a NAK or a
timeout. Its only stall is the one that the
plan states, in which the packer waits while the sender reads the same bank.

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
misses no deadlock, since every path that stalls at the threshold has a twin
that doesn't.

Runs
----

``make model`` builds each verifier with ``rumur --threads 4 --pack-state
off``, compiles it with ``cc -O3 -mcx16 -std=c11``, runs it with a limit of
300 s and writes ``build/model/summary.txt``. Unpacked states (37 bytes each in
the link runs) and ``-O3`` cut the run times by about a third in our trials.
Each run after the first four takes one rule back to a rejected choice and must
fail with the error named. The two ``link_no_settle`` runs drop the settle and
allow one reset in all, a core reset or a wrap, because with two resets the
verifier first finds a shorter trace through a link reset of the far end (Rules
added). Times are from one ``make model`` on a shared 15-core machine while
other jobs kept its load average between 10 and 12 (13 min 8 s in all).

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
     - 10,036,373
     - 101 s
   * - link_dead
     - a far end may die, silence limit added, 1 reset
     - pass
     - 11,682,954
     - 102 s
   * - txpipe_main
     - hold rule added, TX FIFO stalls
     - pass
     - 1,802,295
     - 31 s
   * - txpipe_drain
     - as above without FIFO stalls, liveness
     - pass
     - 1,165,127
     - 91 s
   * - link_credit_zero
     - advertised counts restart at 0
     - fails: link never carries data again
     - 10,851,890
     - 137 s
   * - link_credit_kept
     - advertised counts kept through init
     - fails: slot delivered without a crossbar credit
     - 219,894
     - 1 s
   * - link_last_good_zero
     - last good starts at 0, init ack 0
     - fails: acknowledge of a flit never sent
     - 217
     - 0 s
   * - link_no_keepalive
     - control flits only for pending updates
     - fails: deadlock
     - 15,370
     - 0 s
   * - link_init_always
     - every init flit re-inits a port that is UP
     - fails: re-init without a far-end reset
     - 1,002
     - 0 s
   * - link_no_echo_reinit
     - an init flit of the held far epoch without echo is ignored in UP
     - fails: link never comes up again
     - 9,754,555
     - 110 s
   * - link_no_settle
     - no settle, 1 reset, core resets only
     - fails: data flit of an old link accepted
     - 27,422
     - 0 s
   * - link_no_settle_wrap
     - no settle, 1 reset, wraps only
     - fails: data flit of an old link accepted
     - 40,606
     - 0 s
   * - link_no_abort
     - no egress abort
     - fails: packets merged at the egress
     - 212,394
     - 1 s
   * - link_no_discard
     - packer keeps the rest of a cut packet
     - fails: packet tail out of order
     - 44,209
     - 0 s
   * - link_dead_replay_only
     - rules as specified, a far end may die
     - fails: liveness, a dead far end takes the link down
     - 3,018,966
     - 35 s
   * - txpipe_no_hold
     - pipeline as the plan states it
     - fails: sent a slot of a freed flit
     - 30,285
     - 0 s

Rules added
-----------

Two rules were added to the plan, each the smallest change that makes its
failing run pass: the silence limit (``link_dead_replay_only``, where a far end
dies while the window is empty, so no timeout runs and ``link_up`` stays high)
and holding the flit being read (``txpipe_no_hold``, where an ack frees a flit
while its replay reads it and the packer writes a new slot into it under a good
CRC). They are M1 and M2 of the Design review (Found by the protocol models),
and the Interface document states both. In the model the silence limit counts
keepalive intervals without a used flit, and the packer's room check counts
from the older of the ack pointer and the flit being read.

A third rule comes from epoch reuse. The own epoch restarts at 0 after a core
reset and wraps after 16 local link resets, so a far end that is still UP can
hold exactly the epoch that a port takes again. It then ignores the port's
init flits as repeats, and the link never comes up again
(``link_no_echo_reinit``). A short path to such a state:

#. Both ports come up at epoch 0, and port B accepts data flit 0 from port A.
#. Port A takes a core reset. It is in INIT at epoch 0 and holds no far epoch.
#. Port B is UP and holds epoch 0, so port A's init flits are repeats to it.
#. Port A drops port B's control flits, since it holds no far epoch.
#. Port B has no data, so no timeout runs. In the design its silence rule
   counts the repeated init flits, so it takes no link reset either.

The verifier's own trace ends the same way after a wrap of port B, with a
flit still in port A's window. In the design the replay limit ends that case,
but in the model the reset budget is spent by then.

The rule is therefore that a port that is UP and receives a good init flit of
the far epoch it holds, with ``echo_valid`` 0, treats it as a new far link and
re-initialises, exactly as for an init flit of a new epoch. This can't cut a
live link, because on an in-order line a port that is UP on this pairing sees
no init flit without an echo from the far end's current link.

The fourth rule, the settle, covers the far end's flits that echo a reused
epoch while they are still on the line, since neither end can tell them from
current ones. It is T7 of the Design review (Found by tests from the ports).
Without it (``link_no_settle``) the shortest trace is:

#. Port 1's crossbar grants a credit. Port 0 sends an init flit at epoch 0,
   which port 1 takes, and then a second one.
#. Port 1 sends an init flit that echoes epoch 0 and carries a credit count
   of 1.
#. Port 1 takes a core reset before that flit arrives. Its epoch is 0 again,
   and its crossbar starts over without a credit.
#. Port 0 goes UP on port 1's init flit from before the reset, packs a slot
   against the credit and sends data flit 0, which echoes epoch 0.
#. Port 1 takes port 0's epoch from the second init flit, goes UP on the data
   flit and accepts it. The slot would reach a crossbar that never granted a
   credit for it.

``link_no_settle_wrap`` finds the same trace with a wrap of port 1 in place of
the core reset. The crossbar then keeps its credit, so the slot happens to be
covered, but port 0's link is still the one that port 1 had before the wrap.
With the settle, port 1 drops both of port 0's flits, since port 0 sent them
before port 1's first init flit of the new epoch reached it. With two resets
and no settle, the verifier stops earlier on a shorter trace, in which port 0
takes a core reset, goes UP on an init flit that port 1 sent before its own
link reset, and then re-inits on port 1's next init flit without a far reset
it can count.

Decisions
---------

The models had to fix these points, which the link rules leave open. The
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
     - with an echo, ignored before the echo is checked, and without one a
       re-init (Rules added)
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
     - the first slot goes to W1, and W0 is written when the flit closes
       (Partition ltl_port, Packing)
   * - stale flits in UP
     - on an in-order channel they all arrive before the init flit that moves
       the held epoch and are dropped in INIT, and the check in UP stays as a
       guard

Bench scenarios
---------------

Each counterexample is a bench scenario, which must also pass the testbench's
standing checks (per-VC order, whole packets, no delivery without a credit,
egress occupancy within the crossbar model's buffers). Port 0 sends and port 1
receives unless stated otherwise.

#. **Far-end reset with credit held** (``link_credit_zero``,
   ``link_credit_kept``). Port 1's crossbar holds k delivered slots on VC v
   (k = 0, 1 and a full buffer) when port 1 takes an rx reset, a tx reset, then
   REINIT. Port 0 sends at most the buffer minus k on VC v before anything is
   freed, and with k = 0 traffic resumes at once. Repeat with a reset of port 0,
   and on each VC.
#. **First flit after init** (``link_last_good_zero``). After every link up the
   init flits and the first control flits carry ack 255, the first data flit has
   seq 0 and is accepted, and the ack that comes back is 0. No ack on either PCS
   side names a sequence number not sent in the current link.
#. **Lost credit update on a one-way link** (``link_no_keepalive``). Port 0 has
   used every credit on VC v and its window is empty when the control flit that
   carries port 1's freed count is corrupted. Port 0 sends exactly one NAK, a
   control flit with the count follows within KEEPALIVE core cycles plus the
   flight time, and traffic resumes.
#. **Repeated init and second reset** (``link_init_always``). A copy of port 0's
   last init flit injected into port 1 while both are UP leaves ``link_up``
   high with no re-init or loss. Two resets of port 0, the second before port 1
   is up, leave port 1 holding the second epoch and every VC carrying traffic.
#. **Packet cut by a link reset** (``link_no_abort``, ``link_no_discard``).
   Port 0 is reset after port 1 has delivered the first of the two flits of a
   20-slot packet on VC 3. Port 1 pulses ``xbe_abort[3]`` once after its last
   delivered slot, port 0 discards the rest of the packet, and the next packet
   on VC 3 arrives whole. Repeat with the reset on port 1 and in each cycle
   between the two flits.
#. **Dead far end with an empty window** (``link_dead_replay_only``). Port 0 has
   used every credit and its window is empty, and port 1's crossbar holds every
   slot, when both directions are cut and a multicast packet includes port 0.
   ``link_up`` of port 0 falls within REPLAY_LIMIT keepalive intervals (plus
   one), its MC_DROPS counts one, and the other masked ports receive the
   packet. With a flit still in the window, ``link_up`` falls after
   REPLAY_LIMIT timeouts.
#. **Epoch reuse** (``link_no_echo_reinit``). The link has been UP at epoch 0
   for longer than a round trip, and port 1 has no data. Port 0 takes a core
   reset of minimum length. The link comes up again, port 1 counts one re-init
   in LINK_RESETS and every VC carries traffic. Repeat with 16 REINITs of
   port 0 in place of the core reset, each written during the previous
   handshake so that no init flit leaves between them.
#. **Epoch reuse in flight** (``link_no_settle``, ``link_no_settle_wrap``).
   Port 1 takes a core reset of minimum length within a flight time of the
   link coming up, while port 0's init and data flits that echo epoch 0 are on
   the line. Port 1 delivers no slot that port 0 sent before port 1's first
   init flit after the reset reached it, the link comes up again after the
   settle, and every VC carries traffic. Repeat with 16 REINITs of port 1 in
   place of the core reset.
#. **Acknowledge during a replay of the same flit** (``txpipe_no_hold``). With
   port 0's window full, port 1's acks held back and slots still offered,
   port 1 NAKs, then an ack frees the oldest flit while its replay reads it,
   swept over every core cycle of that flit. Every replayed flit carries the
   slots it carried the first time.
#. **Restart in the middle of a flit or a replay** (both models). A NAK, or
   separately a timeout, at each word of a flit and during a replay of several
   flits. The flit in progress goes out whole, followed by the NAK's ack + 1,
   or after a timeout by the oldest unacknowledged flit.

Reference model
---------------

``model/ltl_ref.py`` uses only the standard library. It holds the flit format,
the CRC-32 of W0 to W14 (zlib's ``crc32`` of the little-endian bytes), the
packer against cumulative credits, and one link end (``Port``) with epochs,
init, ack, NAK, timeout, replay limit, control flits, credits and the egress
abort. Time is left to the caller, and the silence limit is an option, off by
default.

``model/test_ltl_ref.py``, run by ``make refmodel-test`` within ``make test``,
takes about a second. It checks the CRC against a
bitwise implementation and fixed values, the bit map and the packer, and runs
scripted versions of the scenarios above and a random run of two ports over a
lossy channel with resets. Each of these faults in a copy of the model made
tests fail: last good starting at 0, advertised counts restarting at 0, no
abort, no NAK, a re-init on every init flit, a wrong reserved-bit mask, and
big-endian words. ``tests/cases/model/crc_vectors.txt`` holds three flits for
the testbench (one comment line, then a flit a line as W0 to W14 in hex and the
CRC), and the test checks it against ``python3 model/ltl_ref.py --vectors``.
