Verification
============

The top-level testbench ``ltl_tb`` was written from the Interface document
without the RTL and checks ``ltl_top`` from its ports alone. The partition is
checked in place: ``designs/ltl_port.json`` names ``dut.u_port0`` as its
instance, so every copy of ``ltl_port`` is tested where it stands in the top.

A run ends with ``BENCH PASS`` as its last line, or prints ``BENCH FAIL`` with
the first error and stops after twenty errors. A watchdog on simulated time
ends a run that hangs. Random values come from the bench's own generator,
seeded by ``+seed`` (default 1), so a run repeats exactly on any simulator
seed. The bench reads and writes no file and reaches into nothing inside
``dut``.

Testbench
---------

Clocks and resets
~~~~~~~~~~~~~~~~~

``core_clk`` runs at the period that sign-off passes in ``+period_ns``
(0.941 ns). Each ``tx_clk`` runs at 1204.7 ps with its own offset between -200
and +200 ppm, and each ``rx_clk`` is the far end's ``tx_clk``. Clocks start at
random phases, and edges are placed from an exact running time, so the offsets
hold although the simulator rounds each delay to 1 ps. A tx or rx reset can
start at a chosen word of a flit.

Every design input is applied at the falling edge after the rising edge that
computes it. Verilator lets a nonblocking write from a suspended task reach the
design at the edge where it was made, and a zero-delay clock path in a netlist
could otherwise take an input a cycle early.

Ports are paired 0-1, 2-3, 4-5 and 6-7. Below, A is a port and B its far end.

Link model
~~~~~~~~~~

One model per direction carries A's ``ptx_`` words to B's ``prx_`` one
``tx_clk`` cycle later, or at the first edge after a line delay that the run
sets, and checks every flit that A sends against the Interface
document (PCS transmit and receive, Flit format, Link protocol), across flits
too: sequence 0 after every init (Design review, R8), replays from the last 32
flits with the stored descriptors and slots, acknowledges only of flits sent
since the far end's init, one NAK until the acknowledge moves on, and no data
or control flit after an init before the new epoch is echoed. Only a link reset
may cut a flit short, and an init flit follows it. The bench adds bounds of its
own:

* While A is up, headers are at most KEEPALIVE core cycles plus 32 ``tx_clk``
  cycles apart. ``ptx_valid`` is low from the fourth cycle of a tx reset on.
* On an idle link, when the run asks for it, A acknowledges a data flit and
  sends a changed credit count within 250 ns, and a control flit with nothing
  new comes no sooner than KEEPALIVE after the last header.
* A replay with no NAK delivered to A in the last 400 ns is a timeout. It comes
  no sooner than TIMEOUT (less 60 ns) after the oldest unacknowledged flit was
  first sent, and never reaches back to a flit acknowledged to A more than
  150 ns before.
* When the run arms it, the first replay after A's acknowledges stop comes one
  TIMEOUT later (within -60 and +200 ns) and the next one TIMEOUT after that
  (within -60 and +100 ns). A sooner replay with a NAK delivered to A in the
  400 ns before it is the NAK's, and the window then opens one TIMEOUT after
  that replay (within -60 and +100 ns).

In the idle-link checks a header answers a data flit if its ack covers the flit
and the flit reached A more than 10 ns before it, and a NAK answers a flit
ahead of sequence. A flit waiting for its answer holds up no other. A header
that starts less than 15 ns after a duplicate's last word may have been built
before A judged the duplicate, so A may answer once more. Both margins come
from the RTL, where a port judges a flit about 7 ns after its last word and a
header leaves about 6 ns after it is built.

Restarts and link fields are checked in every run. A data flit that does not
follow the one before it starts a replay, which goes back to the oldest
unacknowledged flit, so the flit before it must have been acknowledged to A
before the replay started. After a NAK with ack a reaches A, the flit in
progress and one that starts in the cycle the NAK is applied may still go out,
and the third flit must be data flit a+1, or a later one that an acknowledge
delivered since then allows. Every data and control flit between two init
flits must carry the epoch and echo of the first one, so that no flit of an
old link goes out with the echo of a new one. A re-init on a far init flit
that already echoes A's epoch brings A up on that flit, and A's next flit then
starts the new link without an init flit of its own. The model takes a flit
with a new echo, ack 255, no NAK and sequence 0 as such a start.

The model can corrupt a bit, drop a flit, cut it short, hold the link down,
insert idle cycles inside a flit, rewrite a header with a fresh CRC (into the
reserved type, or with a forged NAK) and send lone first words, at rates per
mille of flits set by the run or by ``+corrupt``, ``+drop``,
``+corrupt_replay``, ``+chop``, ``+gap`` and ``+reserved``. When the run asks
for it, the model holds one flit that carries a NAK, or the first init flit of
a new epoch, at the head of the channel until B is at a chosen word of the flit
that B is sending, for one flit time at most. When the run asks for it, the
model also waits for A's next init flit, then loses A's flits that echo B up to
A's first data flit, delivers that one with a bad CRC, loses A's flits other
than data flits after it, delivers A's next data flit whole, and then loses A's
flits until B has sent a data or control flit. At B it counts the bad,
cut-short and reserved flits delivered, and the CRC-good data flits of the
steady window, which give ``link_gbps``. Words that reach B in its rx reset are
dropped with their flit, as B drops them, so the word or two that a netlist can
send from random flop values before its tx reset acts are not counted.

In the register run the model also sends each port a late duplicate, a copy of
the far end's last data flit with its latest header fields. The sink returns a
held credit as word 6 of the copy goes out, so the port is sending a credit
header when it judges the copy, and it must still start another header within
250 ns.

Both ends of a pair are ports of one ``ltl_top`` and share the core reset, so
the bench can't reset one end alone. In the core reset run the model stands in
for it. It gives the init flits of a port the epoch that the far end holds and
no echo, under a fresh CRC, as a port just out of a core reset at epoch 0 sends
them.

Crossbar model and scoreboard
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each port has a source of packets of 1 to 20 slots on four VCs. A slot carries
its source port, VC, packet number, slot index and length in its low 64 bits
and their hash in the high 64 bits. The source offers on a VC whose
``xbi_ready`` was high if there is one, and otherwise on any VC, so a slot
taken without ``xbi_ready`` is caught.

B's sink checks each slot against A's source records: order within a packet,
``xbe_last`` on the last slot, and growing packet numbers on each VC. A link
event is any reset, REINIT or cut that the bench causes. A packet may go
missing only if its first slot was taken before a link event on that pair had
settled (1.5 us after its end) and its last slot no more than 3 us before the
event started. ``xbe_abort[v]`` must come only for a partly delivered packet
across a link event, and the next packet on that VC must start at slot 0. At
the end no packet may be open, or lost without an event. A core reset clears
every port, so no packet taken before it may be delivered after it.

The sink grants 24 to 255 credits per VC from the first cycle after the core
reset and returns one per delivered slot after 1 to 6 cycles, also during link
resets. A slot on a VC without a credit fails (a credit given in the same cycle
does not count). In the credit audit that ends every run (Design review, R2)
the sinks stop returning credits while the sources keep offering, and each VC
must end with exactly as many slots delivered as credits given.

Multicast and management
~~~~~~~~~~~~~~~~~~~~~~~~

The multicast source sends whole packets on ``mci_``, one at a time, through
the same scoreboard, so a multicast and a crossbar packet on one VC may come in
either order but never interleave. It can give the later slots of a packet an
empty or random ``mci_mask``, and offer unrecorded one-slot packets in every
cycle, any of which fails if delivered.

Management requests go out one at a time against a register model. Each
response must match its request (Interface, Management) and hold until
``mgo_ready``, which the register run toggles at random, and a response with no
request outstanding fails.

Link reset handshake
~~~~~~~~~~~~~~~~~~~~

For each port the bench runs a copy of the link reset handshake (Interface,
Resets, End of a link reset) from the port's clocks and reset inputs. It knows
the core, tx and rx resets but not REINIT, the replay limit or the silence
rule, which can only start or lengthen a link reset. ``xbi_ready`` must be low
whenever the copy holds the link in reset, and where the multicast run has
emptied the ingress queues it must follow the copy cycle for cycle, except at
the port that takes REINIT.

Runs
----

The twelve runs are the ``bench.plusargs`` of ``designs/ltl_top.json``.

.. list-table::
   :header-rows: 1
   :widths: 18 60 22

   * - run
     - what it does and checks
     - covers
   * - ``test=workload``
     - All ports both ways at full rate on all VCs, 160 credits per VC. Prints
       ``link_gbps`` (lowest port and direction), ``payload_gbps`` (lowest
       egress, between starts of delivery bursts) and the steady window (4 us
       from 1.4 us). CRC_ERRORS and REPLAYS stay 0.
     - Throughput; R1 at depth 6
   * - ``test=errors``, and with ``+seed=2``
     - TIMEOUT 300. Bad, dropped and cut-short flits, reserved-type flits (8
       per mille), idle words inside flits and corrupted replays until each
       link has sent 300 data flits, so every sequence and credit count wraps,
       with multicast at random masks. Port 0's acknowledges are cut for 2.5
       timeouts to time its timeout replays. No loss, LINK_RESETS unchanged,
       CRC_ERRORS exactly the bad and cut-short flits delivered (not the
       reserved ones), REPLAYS at least the replays seen, and every case must
       occur. Last, the NAK sweep. In three rounds both ports of every pair
       send a burst of 24 packets, one data flit of each burst is damaged, and
       the far end's NAK is held until the sender is at a chosen word of its
       own flit. The word steps by 5 a round and by 2 a port and is shifted by
       the seed. Every restart must be seen and all 16 words reached. Then
       port 1, and after it port 4, takes a REINIT, and the model damages the
       first data flit of its new link on the way to its far end (port 0, then
       port 5) while that end is still in INIT, so that the next data flit,
       ahead of sequence, brings the far end UP. The far end's first header
       after that flit must carry a NAK with ack 255 and start within 250 ns,
       and the REINIT port must start again at flit 0. LINK_RESETS of ports 0,
       1, 4 and 5 then count one more, for the REINIT or the re-init.
     - Data, acknowledge and replay; credits; reserved type; a NAK at each
       word of a flit; a NAK for a data flit ahead of sequence that brings a
       port UP
   * - ``test=onevc``
     - Multicast alone to all ports on one VC, then each pair on one VC alone
       with 255 credits, started once SEQ shows every window empty. Then four
       rounds in which one side of every pair streams first, so that each port
       of the other side is sending acknowledge and credit flits, and that
       port starts its burst at a random cycle. Each port must take the start
       of every burst as the Interface document gives (Crossbar ingress), and
       every egress must carry at least 92.0 Gb/s. Each burst is classed by
       the port's own ``ptx_sof`` as finding the sender idle, sending a
       control flit, sending a data flit or too close to a flit's edge to
       tell. The run fails unless some burst found it idle and some found it
       sending a control flit (8, 12, 0 and 4 of 24 bursts with the bench of
       a8a0a82).
     - R7; burst intake
   * - ``test=mcast``
     - Port 3 in tx reset, random masks at full rate, then empty and random
       masks on later slots. A 16 to 20-slot packet to ports 0, 1 and 5 is
       held after its sixth slot while port 5 takes a tx reset, and the next
       packet on that VC must reach port 5's far end whole. MC_DROPS exact
       (ports 2 and 3 for every packet masked to them, port 5 once), unchanged
       by writes to top addresses 8 to 15 (which read 0), cleared by a write.
       Port 3's ``xbi_ready`` stays low. Then three-slot or one-slot packets
       to one port of each pair, three of which take a tx reset, an rx reset
       and REINIT with ``link_up`` falling at every offset from two cycles
       before the last slot's offer to one cycle after it (eight to 32
       trials). A port whose ``link_up`` falls by the offer counts once in
       MC_DROPS, one that falls after a one-slot packet's offer not at all,
       and the fourth port delivers the packet. Last, core resets at five
       cycles of a five-slot packet leave MC_DROPS at 0, and the next packet
       reaches every port.
     - R4; F1; F2; Multicast; Packets across a link reset; top addresses 8
       to 15
   * - ``test=regs``
     - Reset values, writes with all bits set above the fields, writes to
       read-only and unused addresses, unknown ops and targets. One corrupted
       flit makes CRC_ERRORS 1 and REPLAYS count, and writes clear them.
       KEEPALIVE 24 on an idle link checked on the wire, where TIMEOUT 40
       must never fire. A NAK forged into a reserved-type flit leaves port 7's
       REPLAYS and CRC_ERRORS as they are and draws no NAK, and in a control
       flit it starts exactly one replay. Idle-link checks for 2.5 us of
       trickle traffic at TIMEOUT 300, for back-to-back duplicate bursts and
       for one late duplicate into every port. REINIT from UP and twice in a
       row moves the epoch by one and two and counts LINK_RESETS at both ends.
       SEQ once all is acknowledged. Last, saturation (below).
     - Registers; Management; counters
   * - ``test=reset_core``
     - A 16-cycle core reset in full traffic, with a management read of
       TIMEOUT and every sink's first credit in the first cycle after it.
       Registers back at reset values, LINK_RESETS 0. Port 2 then takes
       REINIT, and its init flits reach port 3 with epoch 0, which port 3
       holds, and no echo. Port 3 must re-initialise and send init flits
       within 1 us, and once the model lets the real epoch through the link
       must carry traffic again. 2,050 REINITs in a row to port 0 with the
       sources stopped count exactly (past bit 11). Sixteen to port 5 bring
       its epoch back to the one that port 4 holds, and the link must come up
       with one re-init counted at port 4. A second core reset while the
       links come up. Last, the in-flight sweep (below).
     - Resets; R3; Bringing the link up; flits in flight across a reset
   * - ``test=reset_tx``, ``test=reset_rx``
     - Each port's tx (rx) reset alone at 8 cycles in mid-traffic, at word 0
       to 15 of a flit, with the pair's traffic on one VC (each VC twice), 24
       credits per VC, multicast at random masks and management requests
       across the end of the reset. ``xbi_ready`` falls, the configuration
       survives, the epoch moves by one, LINK_RESETS counts once at each end
       and every VC carries traffic again. Only the far end's CRC_ERRORS
       grows, by exactly the flits cut short on the wire. Partly delivered
       packets are aborted, and at least one packet and one flit must be
       cut.
     - R2, R3, R5, R8; Resets
   * - ``test=reset_all``, and with ``+seed=2``
     - Core, tx and rx resets of every port together at their minimum lengths
       at random times (in traffic, while the links come up, and later), with
       multicast. Registers back at reset values, every VC carries traffic
       again.
     - Resets, from a random state
   * - ``test=deadlink``
     - Ports 0, 3, 4 and 7 take REINIT while both ends of every link are idle
       at KEEPALIVE 3000. Each must start a flit that echoes its far end
       within 250 ns of the flit that brought it UP. Then KEEPALIVE 0 (acts
       as 1) on half the ports at a time with silent far
       ends: exactly one link reset each, then INIT. At KEEPALIVE 200 and
       REPLAY_LIMIT 3 a 300-cycle cut passes with no link reset or loss, and
       a 900-cycle cut takes the silent far end down no sooner than 600
       cycles, after which the link comes back. Port 2's output cut for good
       at TIMEOUT 300, KEEPALIVE 1000 and REPLAY_LIMIT 3: port 3 replays
       exactly twice (wire and REPLAYS) and takes its link reset after three
       timeouts, ports 2 and 3 leave UP, and MC_DROPS counts ports 2 and 3
       only. Port 6's output cut at KEEPALIVE 100 and REPLAY_LIMIT 0: port 7
       goes down after one keepalive interval without replaying. Last, port 4
       with every flit acknowledged gets REPLAY_LIMIT 4 and TIMEOUT 0, its
       acknowledges are cut and its source restarts. It must go down within
       300 ns with exactly 3 more REPLAYS.
     - Data, acknowledge and replay; the silence rule; R4; going UP
       (Protocol models, Decisions)

In the register run's saturation phase the odd ports are held in tx reset and
the even ones written REINIT, so every ``link_up`` is low and the even ports
wait in INIT. The link model sends 65,599 lone first words into each even port
and cuts the even ports' init flits, so lone words reach the odd ports too,
while the multicast source offers 65,599 one-slot packets to all eight, one a
cycle. This takes 79 us of simulated time, since a word arrives at most once
per ``rx_clk`` cycle. CRC_ERRORS must then read 0xFFFF at the even ports and 0
at the odd ones, which drop what arrives in their own link reset, and every
MC_DROPS 0xFFFF, also after writes to top addresses 8 to 15. Port 0's
CRC_ERRORS and MC_DROPS of ports 1 and 6 are cleared and must count exactly the
next 100 events. The odd ports are then released and every link must come up.

Two more runs hold sweeps that place an event at each phase of a flit. The
reset_core run, after its REINITs in a row, writes REINIT at one port of a
pair and 0 to 220 cycles later at the other while data streams both ways, in
16 trials on each pair. The first init flit of each new epoch is held until
the far end is at a chosen word of its flit, and each pair takes every word
once at each end. The dead-link run, after its silence cases, cuts
every link both ways three times for 7 timeouts at REPLAY_LIMIT 15, with
TIMEOUT from 96 to 119 (one value for each port and round), and every port
must replay at least 6 times in each cut. Then every port sends one-slot
flits into an empty window at TIMEOUT 50 to 81, so that a timeout meets the
flit's acknowledge, and the trials must include some with a replay and some
without.

The reset_core run ends with the in-flight sweep. A port out of a core reset is
at epoch 0 again, and sixteen REINITs in a row bring its epoch back as well.
Flits that the far end sent to the old link can then echo the new epoch and
still be on the line, and the port must use none of them. Pairs 0 to 3 get
lines of 20, 50, 83 and 120 ns each way, and every source sends at full rate on
all VCs. A port has come up when it starts its first flit after a run of init
flits, and each event is placed a part of a round trip after the first port of
a pair came up, taking the round trip as twice the line plus 100 ns. Six core
resets come 0.1 of a round trip after pair 0, 1, 2 and 3 came up and 0.4 after
pairs 2 and 3, and the other pairs take each reset wherever they are. Both ends
of a pair share the core reset, so the far end is reset too. Then TIMEOUT is
set 300 cycles above twice the line, and each of ports 4 to 7 takes one
REINIT, so that its link has just come up, and sixteen more 0.05 to 0.3 of a
round trip later while its far end stays up. The sixteen writes take about
135 ns, so only the two long lines can still carry stale flits when they end.

An event is over once both ends have come up on flits of the new link. After a
core reset that is each end's first flit after init. After REINITs it is the
port's own first flit after init, and the first one of its far end that starts
30 ns after the port's first init flit of the new link has reached it whole. A
port judges a flit about 7 ns after its last word and starts a flit 10 to
13 ns after deciding it, so that flit was decided on the new link. Any packet
whose first slot is taken after the event is over must arrive, which narrows
the scoreboard's loss window to the event itself. Each pair must be up again
within 4 us of its event, and every VC must carry traffic after the core resets
and again after the REINITs.

A stale flit is a good flit of the far end that echoes the port's new epoch,
was started before the port's first init flit of the new link had reached the
far end, and arrives more than 20 ns after the event ended, when the port has
left its link reset. An event reaches the case when a stale init flit and a
stale data flit after it arrive at a port, and the run fails unless some core
reset and some REINIT burst do. In the reset_core run with seeds 1 to 4 and in
the sweep alone with seeds 1 to 9, 4 or 5 of the 24 pairs at a core reset and 3
or 4 of the 4 bursts reached it. ``+test=reuse_in_flight``
runs the sweep alone after power-up, ``+case=k`` runs only trial k (0 to 5 the
core resets, 6 to 9 the bursts), and ``+fraction_pct=n`` places every trial n%
of a round trip after the link came up.

Results
-------

The twelve runs pass in the mutant runs (see Mutants), in 25.7 s of simulation
at the top and 25.8 s in the partition (``rtl_simulation_s``) of the 40 s
allowed, in CI's function runs on the RTL and bench of dbcbff4 on a shared
machine. The register run is the longest, with 102 us of
simulated time. The NAK, timeout and re-init sweeps add about 2.0 s of CPU
time to the four runs that hold them (errors twice, reset_core and deadlink),
each timed alone on the RTL of ac698c6, and ``signoff run
signoff/ltl_port.toml --only design,bench`` on that RTL gave 23.4 s. The
in-flight sweep takes the reset_core run from 36 to 50 us of simulated time.
With it, ``signoff run signoff/ltl_port.toml --only design,bench -j 4`` on the
present RTL passed the twelve runs in 38.5 s on a machine loaded by layout runs
(load average about 11 on 15 CPUs), with 6.2 s for reset_core and 13.1 s for
the register run. In the partition's recorded sign-off on 7f7c86d, beside the
top's layout run at eight threads, they took 51 s, over the 40 s allowed, and
no run on an idle machine has been timed since the sweep was added.

.. list-table:: Bench figures of the partition's recorded sign-off, bench and RTL of 7f7c86d (Gb/s)
   :header-rows: 1

   * - figure
     - measured
     - goal
   * - ``link_gbps`` (``test=workload``)
     - 106.23
     - 106.0 min
   * - ``payload_gbps`` (``test=workload``)
     - 92.94
     - 92.0 min
   * - ``onevc_payload_gbps`` (``test=onevc``)
     - 92.93
     - 92.0 min (R7)
   * - ``mcast_payload_gbps`` (``test=mcast``)
     - 92.93
     - 92.0 min (R7)

The lowest link is port 3 to port 2, whose ``tx_clk`` is 200 ppm slow and can
carry at most 106.25 x (1 - 200e-6) = 106.229 Gb/s. Every direction carried 207
or 208 data flits in the window with no control flit between them. The workload
prints ``FIGURE steady_from_ns 2368.2`` and ``FIGURE steady_to_ns 6368.2``, the
window for a power run's activity, which starts later since the links settle
after power-up. ``make bench-depths`` runs the workload on
copies of the RTL with ``PCS_FIFO_DEPTH`` 4 and 8 (Design review, R1). On the
RTL of 99c9459 both gave 106.23 and 92.94 Gb/s, as depth 6 did then, so line
rate holds over the accepted range.

Coverage
~~~~~~~~

``signoff run`` counts the lines and branches that the twelve runs reach, each
module once, and needs 90% of each. No code is excluded.

.. list-table:: Coverage in the mutant runs
   :header-rows: 1

   * - level
     - lines
     - branches
   * - ``ltl_port``
     - 626 of 626
     - 292 of 292
   * - ``ltl_top``
     - 753 of 753
     - 344 of 344

A reached line need not have its corner case checked (REPLAYS, for example, is
never driven to 0xFFFF). Coverage runs in CI (``make test``, target
``function``). ``make function`` took 20.1 min on four CPUs, so ``make test``
is over its aim of 20 minutes.

Gate-level simulation
~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/ltl_port.toml --only lock,design,gatesim`` runs the
twelve runs on the partition's synthesized and final netlists, from three
random starts and from all ones, with every ``ltl_port`` of the top replaced by
the netlist. With the bench of 3c75a11 all 24 pass, and the RTL errors runs
pass from the same starts. Gate-level simulation of the top was not run.

Mutants
~~~~~~~

``make function`` runs ``signoff run ... --only
lock,design,bench,coverage,mutants`` at both levels. The latest draws, in CI's
``--only lock,design,bench,coverage,mutants -j 2`` runs of each level on the
RTL and bench of d5fc05c, beside a layout run, pass both levels' bars.

.. list-table::
   :header-rows: 1

   * - configuration
     - all modules
     - control logic
     - time
   * - ``signoff/ltl_top.toml``
     - 30 of 30
     - 20 of 20
     - 1351 s
   * - ``signoff/ltl_port.toml``
     - 28 of 30
     - 17 of 20
     - 1114 s

The handshake copy catches ``ltl_link.sv:134``, which starts INIT one or two
cycles early, in every run at power-up (credited to ``test=reset_all``). The
late duplicates catch the top's ``header_sent`` mutant in ``ltl_txframe``.

The partition's window flag mutant (``ltl_retry.sv:116``, ``window_used <=
8'd31`` stuck at 0) shuts the flag for one cycle after each flit closes, so the
packer takes its next slot three cycles after the close instead of two. In
traces of the register run's first 20 us it moved no slot to a later flit, but
it slows the intake of a burst, which the one-VC run checks. With the bench of
21aad6e on the RTL of c23b4ce every port paused at most 2 cycles in its first
17 slots, and with the mutant every port paused 3 cycles after its third slot
(see Checks seen to fail). With the bench of a8a0a82 every port paused at most
2 cycles in its first 17 slots, idle or busy, and with the mutant every port
paused 3 cycles in both phases until the run's 20-error limit stopped it.
``signoff run signoff/ltl_port.toml --only design,bench,mutants -j 4`` passed
the bench (17 items, 176 s) and caught 28 of 30 and 17 of 20 mutants in 391 s,
with the survivors below and this mutant credited to ``test=onevc``.

.. list-table:: Survivors of the latest draws (partition)
   :header-rows: 1

   * - mutant
     - why it survives
   * - ``ltl_pack.sv:337`` and ``ltl_unpack.sv:47``, clock-gate enables
     - wider enables than needed (judged from the RTL)
   * - ``ltl_txframe.sv:120``, ``flit_seq`` reset
     - a redundant reset (judged from the RTL)
   * - ``ltl_link.sv:181``, ``drain_cycles != 2'd3`` stuck at 0
     - the receive FIFO's reader leaves reset two cycles later and reads the
       same words. Against the twelve runs it changed no header,
       ``xbi_ready`` or ``xbe_abort``.
   * - ``ltl_txframe.sv:129``, ``link_state == LINK_UP`` stuck at 1 in
       ``sender_wants``
     - opens a data path that is never used in INIT (judged from the RTL)

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each check was run once on a copy of the RTL or the bench with one change that
breaks its rule. The first seven went through ``signoff run
signoff/ltl_top.toml --only design,bench`` on the RTL of e164931 and failed
only in the runs listed. The rest were built by Verilator as ``make bench-run``
builds them, on the RTL of 75eff43 (late duplicates) and of c23b4ce with the
bench of 2abd475 (multicast sweeps and handshake copy). Those marked ``-O0``
were built so and run alone in the run listed, the only run with their checks.
The held epoch and going UP checks went through ``signoff run
signoff/ltl_port.toml --only design,bench`` on the RTL of bd21544, where only
the two runs listed failed, and passed on that of ac698c6, where their two
bench changes were run. The in-flight sweep's checks were built by Verilator
from the present bench with the test sequence at ``-O0``, on a copy of the RTL
of ac698c6 and on the present RTL, where the sweep passes. The scratch changes
of the bench were run as ``+test=reuse_in_flight +case=6``. The checks of the
NAK for a data flit ahead of sequence that brings a port UP went through
``signoff run signoff/ltl_top.toml --only design,bench`` with the present bench,
on the RTL of c912262 and on scratch copies of the present bench and RTL; only
the two errors runs failed.

.. list-table::
   :header-rows: 1
   :widths: 36 16 48

   * - change
     - runs that failed
     - first error
   * - ``ltl_rxcheck``: ``end_bad <= 1'b0``
     - errors (both), regs, reset_tx, reset_rx
     - far end's CRC_ERRORS after a link reset reads 0, expected 1
   * - ``ltl_rxcheck``: ``good`` without its type term
     - regs, errors seed 2
     - REPLAYS after a NAK in a reserved-type flit reads 1, expected 0
   * - ``ltl_cfg``: ``timeout = timeout_field``
     - deadlink
     - port 4 with TIMEOUT 0 took no link reset within 1000 ns
   * - ``ltl_retry``: ``timeout_replay`` without ``!limit_reached``
     - deadlink
     - REPLAYS up to the link reset at REPLAY_LIMIT 3 reads 5, expected 4
   * - ``ltl_mgmt``: ``top_reg = to_top``
     - mcast, regs
     - MC_DROPS after writes to top addresses 8 to 15 reads 0, expected 9
   * - ``ltl_cfg``: CRC_ERRORS without its 0xFFFF limit
     - regs
     - CRC_ERRORS at saturation reads 0x003E, expected 0xFFFF
   * - ``ltl_mcast``: MC_DROPS without its 0xFFFF limit
     - regs
     - MC_DROPS at saturation reads 0x003F, expected 0xFFFF
   * - ``ltl_txframe``: ``header_sent`` inverted in ``u_port4``
     - regs
     - port 4 started no header within 250 ns of receiving data flit 111
   * - bench: no credit returned during the late duplicate
     - regs
     - port 1 sent no header of its own while a late duplicate reached it
   * - ``ltl_rxcheck``: every duplicate answered twice
     - regs
     - port 2 sent a control flit with nothing new 19.3 ns after its last
       header, KEEPALIVE 1000
   * - ``ltl_retry``: a NAK replay without ack progress loads TIMEOUT + 127
     - errors, shifted copy
     - port 0 did not replay by 3862.5 ns after its acknowledges stopped
   * - RTL of bd21544, in which the send pointer steps a cycle after the
       flit start (present bench, test sequence compiled at -O0)
     - errors (both), deadlink
     - port 6 restarted at data flit 225 after flit 229, and flit 224 had
       not been acknowledged to it when the restart started
   * - the same, errors with ``+corrupt=0 +drop=0 +corrupt_replay=0
       +chop=0 +reserved=0 +gap=0``, so that only the NAK sweep damages
       flits
     - errors (both)
     - port 7 sent 3 flits after a NAK with ack 156 reached it at 8911.6 ns,
       none of them data flit 157 (seed 2)
   * - the same, deadlink without its timeout cuts
     - deadlink
     - port 2 sent data flit 13, next new is 12 after 12 in this link
   * - RTL of bd21544, in which a header takes the far epoch of a re-init a
       cycle before its other fields
     - reset_core
     - port 3 sent a type 1 flit (seq 3, ack 255) with epoch 9 echo 1/9 after
       flits with epoch 9 echo 1/8 and no init flit between
   * - ``ltl_link``, ``ltl_pack``, ``ltl_port`` and ``ltl_mcast`` before
       c23b4ce (Design review, F1)
     - mcast, 6 errors at offset 0
     - rx reset of port 4: link_up fell 0 cycles from the offer of the last
       of 1 slots, MC_DROPS went from 1 to 1
   * - ``ltl_link.sv:134``, ``!tx_acknowledge`` stuck at 1
     - all twelve
     - port 6 xbi_ready 1111 before its link reset has ended (39.3 ns)
   * - ``ltl_link``: ``link_reset`` one cycle into INIT (``-O0``)
     - mcast
     - port 0 xbi_ready 0000 with its ingress queues empty, after its link
       reset has ended
   * - ``ltl_mcast``: ``member`` left only on removal (``-O0``)
     - mcast
     - tx reset of port 0: link_up fell -3 cycles from the offer of the last
       of 3 slots, MC_DROPS went from 0 to 2
   * - ``ltl_mcast``: later masks narrow the packet (F2, ``-O0``)
     - mcast
     - port 4 VC 2: expected slot 1 of multicast packet 0, got slot 0 of
       multicast packet 1
   * - ``ltl_mcast``: drop counters without core reset (``-O0``)
     - mcast
     - MC_DROPS after a core reset in a multicast packet: register 0 of
       target 8 reads 00000003, expected 00000000
   * - bench: at most two sweep trials (``-O0``)
     - mcast
     - no tx reset made link_up fall -2 cycles from the last slot of a
       3-slot packet
   * - ``ltl_retry.sv:116`` stuck at 0, register run's watchdog at 40 us
       (RTL of c23b4ce, bench of 21aad6e, all twelve runs)
     - onevc
     - port 0 paused 3 cycles within the first 17 slots of a burst into an
       empty window, at most 2
   * - RTL of bd21544, which ignores an init flit of the held far epoch in UP
     - reset_core
     - port 3 stayed UP through 57 init flits of the epoch 0 that it holds,
       without echo, from port 2. Later in the run: link of port 5 not up
       after 4000.0 ns (STATUS 00000001)
   * - RTL of bd21544, where going UP makes no header update due
     - deadlink
     - port 0 went UP at 1108.3 ns and started no flit echoing its far end
       within 250 ns, KEEPALIVE 3000
   * - bench: REINIT of port 3 before the held epoch case (``-O0``)
     - reset_core
     - port 3 STATUS 00000011 before init flits of its held epoch, port 2
       STATUS 00001002
   * - bench: port 1 cut while port 0 waits for its echo (``-O0``)
     - deadlink
     - port 0 received no flit echoing its epoch within 1500 ns of its
       REINIT
   * - RTL of ac698c6, which uses the far end's flits of the old link after
       a core reset or an epoch that comes back (``-O0``)
     - reset_core
     - port 5 VC 1: unicast packet 174 was taken before the last core reset
   * - the same, sweep alone (``+test=reuse_in_flight``, ``-O0``)
     - reuse_in_flight
     - port 5 VC 1: unicast packet 3 was taken before the last core reset
   * - the same, 16 REINITs of port 4 alone (``+case=6``, ``-O0``)
     - reuse_in_flight
     - first flit of port 4 after its link reset is of type 1, not init.
       Later in the run: port 4 VC 0: expected slot 1 of unicast packet 12,
       got slot 2 of unicast packet 15
   * - bench: port 4's sink drops a packet of port 5 taken after the burst
       was over (scratch copy, ``-O0``)
     - reuse_in_flight
     - packet 13 of port 5 on VC 0 (taken at 2771.9 ns) never delivered to
       port 4
   * - bench: TIMEOUT 5000 for the bursts (scratch copy, ``-O0``)
     - reuse_in_flight
     - pair 2 not up again within 4000 ns of 16 REINITs of port 4
   * - bench: every trial 0.9 of a round trip after the link came up
       (``+fraction_pct=90``, ``-O0``)
     - reuse_in_flight
     - stale flits reached no port after a core reset or after a REINIT
       burst, so the case went untested
   * - RTL of c912262, where a data flit ahead of sequence draws a NAK only
       in UP
     - errors (both)
     - port 0 went UP on data flit 1 ahead of sequence at 13085.7 ns and its
       next header carries nak 0 ack 255, not a NAK with ack 255
   * - bench: the loss of the sender's flits armed before its REINIT takes
       effect (a first version of the case)
     - errors (both)
     - port 4 sent no data flit to port 5 within 3000 ns of its REINIT, so
       the case went untested
   * - bench: the far end's header due 10 ns after the flit (scratch copy;
       the message still names 250 ns)
     - errors (both)
     - port 0 went UP on data flit 1 ahead of sequence at 13085.7 ns and
       started no header within 250 ns
   * - bench: the far end's output cut from the damaged flit on (scratch
       copy)
     - errors (both)
     - port 1 did not start again at flit 0 within 1000 ns of port 0's NAK

What is not checked
-------------------

* A burst that starts while the sender replays a flit that an acknowledge
  has just freed, the only data flit a sender can be sending into an empty
  window. The one-VC run counts such bursts but produced none (0 of 24 with
  the bench of a8a0a82).
* The sender classes rest on the lag from the framer's decision to
  ``ptx_sof``, 10.2 to 12.6 ns from the Partition document's figures (Pacing of the
  transmit FIFO), which the bench cannot see. A scratch build that read the
  framer's start inside the partition measured 10.21 to 12.57 ns over 706
  flits of ports 0 and 1 in the one-VC run. A burst whose first slot falls
  within that spread of a flit's edge is counted as too close to tell, and is
  still held to the pause limit.
* REPLAYS and LINK_RESETS at 0xFFFF. By our count 65,535 replays or link
  resets take several hundred microseconds of simulated time, several times
  the register run, whose 79 us of saturation already cost about 10 s of the
  40 s. The four counters share one saturating form in the RTL.
* A clear in the same cycle as an increment, which can't be placed from the
  ports.
* The partition's own ports (the ``cfg_`` answer timing, the ``mc_`` skid,
  ``link_up``), seen only through the top. ``mc_ready`` low with ``link_up``
  is checked only through MC_DROPS.
* After a three-slot packet, whether a port whose ``link_up`` falls after the
  last slot's offer counts in MC_DROPS. Its skid may hold back that slot, so
  the bench accepts either.
* Link resets started by REINIT, the replay limit or the silence rule, which
  the handshake copy does not know. For those it checks only that
  ``xbi_ready`` does not rise early.
* A core reset before a multicast packet's first slot is taken.
* The TX FIFO itself (Design review, R1), seen only as a gap inside a flit, a
  bad CRC from the sender or a lower ``link_gbps``.
* Scan. ``scan_en`` is 0 in every run.
* A late duplicate at other offsets than about 6 ns after the port started
  its flit. In the register run's idle phase the 250 ns answer limit is about
  the replay spacing, so a replay can hide a missing answer.
* Answer latencies, which the Interface document doesn't give. A double answer
  is caught only when the first starts 15 ns or more after the duplicate, and
  an answer less than 10 ns after a flit is not taken as one.
* The timeout window after a NAK-explained replay, which the twelve runs don't
  reach. A copy of the errors run shifted by eight register reads reaches it
  and passes.
* A restart that skips a flit whose acknowledge reached A less than about
  19 ns before the restart's first word. The restart check takes the
  acknowledge as in time if it arrived before that word, since the bench does
  not see when A decided the restart.
* How soon a restart follows a NAK. The NAK check counts flits, so a NAK that
  starts no restart while A sends nothing more is caught only by the timeout
  checks.
* A phase between two words of the far end's flit. The NAK and re-init sweeps
  release a held flit at a word of the far end's ``tx_clk``, 1.2 ns apart, and
  reach a given core cycle only where the two clocks fall. On the RTL of
  bd21544 one or two of the 24 NAK trials of a run and four of the 64 REINIT
  trials met the one cycle in a flit that their fault needs.
* A link started without an init flit of its own, which the model accepts.
  No run produced one (none in the REINIT trials).
* Seeds 3 to 8 of the register run, which a 20 us watchdog stopped before
  their saturation phase (reached at 20.0 to 21.4 us). With a 40 us watchdog,
  seeds 1 to 8 passed every check. The settle after power-up now adds about
  1 us, the watchdog is 22 us, and seeds 2 to 8 were not run again.
* Hit odds of the multicast link reset sweep. The rx reset reaches the core
  through a synchronizer, so where ``link_up`` falls moves by a cycle or two
  between trials. Once the settle after power-up had moved the run's clock
  phases, sixteen trials no longer reached an rx reset at one cycle before or
  after a one-slot packet's last slot, so the sweep now stops after 32 trials
  or when every offset has been met.
* How slots are split between partly filled flits.
* Whether the far end of a REINIT starts a data or control flit soon after it
  goes UP. Its init flits already echo the new epoch, and in the dead-link run
  three of the four far ends sent their next header only with the keepalive.
* A core reset of one port while its far end stays up. Both ends of a pair
  share the core reset, so in the in-flight sweep only the sixteen REINITs
  leave the far end up, and a far end reset with the port sends its stale
  flits from a link that it has dropped as well.
* Stale flits on the 20 ns line. None outlasted a core reset there, and the
  REINIT bursts go only to the 83 and 120 ns lines, since sixteen writes take
  longer than the stale flits of a shorter line last.
* Stale flits that arrive within 20 ns of the event's end are not counted,
  and the 20 and 30 ns margins and the round trip of twice the line plus
  100 ns come from the RTL's timing, not from the Interface document.
* Losses in the old RTL's runs. There the interleaved packets fill the
  20-error limit before a packet can be reported lost, so the narrowed loss
  window was seen to fail only on a scratch bench. A packet whose first slot
  is taken before an event is over may still go missing without an error.
* Trial 5 of the sweep (0.4 of a round trip after pair 3 came up) reaches no
  stale flit and passes on the RTL of ac698c6 too. Run alone, the other nine
  trials fail there.

Running
-------

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make bench``
     - all runs through ``signoff run signoff/ltl_top.toml --only
       design,bench``, into ``build/tb/signoff_top``
   * - ``make bench-port``
     - the same for ``signoff/ltl_port.toml``
   * - ``make bench-run RUN="+test=errors +seed=2"``
     - one run, built with Verilator under ``build/tb/obj``; ``+verbose``
       prints every link bring-up
   * - ``make bench-depths``
     - the workload at ``PCS_FIFO_DEPTH`` 4 and 8 on copies of the RTL under
       ``build/tb``
   * - ``make bench-run RUN="+test=reuse_in_flight +case=6"``
     - the in-flight sweep alone after power-up, or one trial of it
   * - ``make bench-selftest``
     - the bench's CRC against built-in and reference-model vectors, and its
       scoreboard against good and bad slot sequences
