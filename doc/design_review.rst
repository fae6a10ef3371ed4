Design review
=============

The plan was reviewed twice before design work, by reviewers who saw only the
requirements and the plan and worked concrete cases through it. Each fault
below was shown with a failing case. The fix is in the plan and the
specification, and the last column names the test or run that covers it. A
cover marked "not run yet" has no result yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - R1
     - A flit written as 16 words on consecutive core cycles into a 6-entry
       TX FIFO overflows it: word 15 is written at 14.1 ns, when at most 10
       words have been read. Per-word flow control can't keep a 4-entry FIFO
       full, since the round trip through two synchronizers is 4.8 to 6.0 ns.
     - serious
     - The sender is paced at four words in five core cycles and starts a
       flit only while the synchronized FIFO level is at or below a threshold
       (Partition, Pacing).
     - Bench run ``workload`` at depth 6 passes at 106.23 Gb/s with the FIFO
       overflow assertion on. The workload on copies of the RTL of 52d86bc
       with the default depth set to 4 and 8 gave the same rate.
   * - R2
     - Credits restarted at zero at a far-end reset leave the far transmitter
       with none while the crossbar has free space and nothing to return them
       for, so the VC stops. Keeping the old count overruns the crossbar.
     - serious
     - At init the advertised count restarts at the credit balance (credits
       taken minus slots delivered), which only the core reset clears
       (Interface, Credits).
     - Message model (``link_credit_zero`` and ``link_credit_kept`` fail as
       expected, ``link_main`` passes); bench runs ``reset_tx``, ``reset_rx``
       and ``reset_all`` pass.
   * - R3
     - A tx or rx reset passed to the whole port (a CDR relock) cleared the
       ingress packet state, the balance and the configuration while the
       crossbar kept running.
     - serious
     - Two reset scopes. A link reset clears only the link-facing units, and
       ingress ready is low during it (Interface, Resets).
     - Bench runs ``reset_core``, ``reset_tx``, ``reset_rx`` and
       ``reset_all`` pass.
   * - R4
     - A multicast slot with mask 0x0F waits for ever for port 3 while port 3
       is in reset, and blocks all multicast.
     - serious
     - A port whose link is down at a packet's first slot, or that goes down
       during it, is removed from the packet's mask and counted (Interface,
       Multicast).
     - Bench run ``mcast`` passes.
   * - R5
     - A 9-slot packet split over two flits had five slots delivered when a
       far-end reset lost the second flit. The next packet on that VC was
       joined to it.
     - serious
     - ``xbe_abort[v]`` ends a partly delivered packet, and the packer
       discards the unsent rest of a packet whose head was lost.
     - Message model (``link_no_abort`` and ``link_no_discard`` fail as
       expected); bench run ``reset_all`` passes.
   * - R6
     - Two partition rows with one pin footprint land on two adjacent pin
       groups. In column 0 that is 346 jogs in an 8 um band with about 218
       usable tracks.
     - serious
     - The footprint, the column positions and the band height are chosen
       together from the jog count (Specification, Floorplan).
     - Top global route without overflow in the pin band; the floorplan
       check of pin sides and order. The floorplan check passes on the
       partition; the top's global route is not judged yet.
   * - R7
     - With a boundary flop ahead of a 2-entry queue and a registered ready,
       one VC gets 0.667 slots a cycle against 0.684 needed.
     - moderate
     - The queue entries are the boundary registers. ``mc_`` has a 2-entry
       skid and the multicast fork a 2-entry queue.
     - Bench run ``onevc`` passes at 92.93 Gb/s of payload.
   * - R8
     - An ack restarting at 0 acknowledges flit 0 before it exists, so the
       window looks full or flit 0 is never sent.
     - moderate
     - The last good sequence number starts at 255.
     - Message model (``link_last_good_zero`` fails as expected); the bench
       checks the first flit after every init.
   * - R9
     - Mean insertion figures of 300 and 260 ps leave the latest flop at
       600 ps, over the 595 ps limit.
     - moderate
     - Budgets are latest arrivals: 320 ps to the latest partition clock pin
       and 275 ps inside (Specification, Timing budgets). Core skew is 35 ps
       in the partition and 65 ps at the top.
     - ``make own-clock-tree-flat`` on the seventh top route: latest register
       at 514.5 ps, skew 62.1 ps, latest partition clock pin 318.6 ps.
   * - R10
     - The units already hold about 8,500 flops, so the size and area
       estimate was 15 to 20% short.
     - moderate
     - The floorplan is derived from the first synthesis.
     - First synthesis cell and area count, in the run records.
   * - R11
     - Scaled to the SRAM row at 3.6 W/mm2, the top's drop is about 2.9%,
       over its share.
     - moderate (estimate)
     - The 3% is split 0.5% partition and 2.5% top, with feed points over
       each SRAM pair, an M5 grid on the SRAMs and denser M7 to M9 straps.
     - signoff's ir check at both levels. Not run yet.
   * - C1
     - A link reset cuts a multicast packet on VC1 after three slots. The fork
       stops offering it, but the packer waits for its last slot, so the next
       multicast packet is discarded whole, or joined to slots still in the
       skid.
     - serious
     - The port ends a cut multicast packet itself: it empties the skid,
       clears the packet and VC lock, and holds ``mc_ready`` low until
       ``link_up`` rises.
     - Bench run ``mcast`` (the next packet arrives whole) passes.
   * - C2
     - With traffic one way, a corrupted control flit carrying new credits is
       never sent again, so the far end waits at zero credits for ever. A lost
       final ack makes the far end replay for ever.
     - serious
     - Control flits are sent whenever a header update is due and at least
       every KEEPALIVE cycles, and after a dropped duplicate.
     - Message model (``link_no_keepalive`` deadlocks as expected); bench
       run ``errors`` passes.
   * - C3
     - Init flits without a reset number can't tell a repeated init from a
       second reset, so a far end that resets twice quickly gets old flits
       replayed and delivered twice.
     - serious
     - Each flit carries the sender's link epoch and the far epoch it holds. A
       new epoch restarts the link, and a port comes up only when its own
       epoch is echoed (Interface, Link protocol).
     - Message model with resets at either end (``link_init_always`` fails
       as expected, ``link_main`` passes).
   * - C4
     - A far end that loses power leaves ``link_up`` high, since nothing takes
       the link down, so multicast to all eight ports stops.
     - serious
     - After REPLAY_LIMIT timeouts without ack progress the port takes a link
       reset and drops ``link_up``.
     - Model ``link_dead`` passes with the silence rule below; bench run
       ``deadlink`` passes.

Found by the protocol models
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - M1
     - All flits are acknowledged and the far end dies. With the window empty
       no timeout runs, so ``link_up`` stays high and multicast stops again.
     - serious
     - A port that is UP and hears no good flit of its far link for
       REPLAY_LIMIT keepalive intervals takes a link reset.
     - Model ``link_dead`` (``link_dead_replay_only`` fails as expected);
       bench run ``deadlink`` passes.
   * - M2
     - An ack frees the flit that the sender is replaying, and the packer
       writes the next flit's first slot into that entry before its last word
       is read.
     - moderate
     - The packer does not reuse an entry until the sender's last read of it.
     - Model ``txpipe_main`` (``txpipe_no_hold`` fails as expected).

Review of the split multicast fork
----------------------------------

The multicast fork was split into a central queue and a queue per column after
RTL freeze (Top, Multicast fork). Since that changed the architecture, the
change was reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - F1
     - A port's link goes down in the cycle in which its column offers the
       last slot of a multicast packet. The column saw ``link_up`` one cycle
       late and ``mc_ready`` followed the same late state, so the port took
       the slot in the first cycle of its link reset and its skid then dropped
       it. The column counted the slot as taken, so MC_DROPS missed the lost
       packet, and the port had taken a transfer while the logic behind it
       was in reset.
     - serious
     - ``mc_ready`` is registered from the next link state and falls with
       ``link_up``, and each column removes a port on ``link_up`` of the same
       cycle (Interface, Multicast port bus and Multicast).
     - Bench run ``mcast``: a tx reset, an rx reset and REINIT with
       ``link_up`` falling at each slot of a three-slot packet and around a
       one-slot one, and core resets at five cycles of a five-slot packet.
       It passes on c23b4ce and fails on the RTL before it, where MC_DROPS
       misses the port whose ``link_up`` falls as the last slot is offered.
   * - F2
     - The Interface document gave a later slot with an empty mask two
       outcomes: the masks of later slots are not used, and a slot whose
       mask is empty is discarded.
     - moderate
     - One rule, as the RTL already behaved: a packet's ports come from its
       first slot's mask alone, and only a packet whose first slot has an
       empty mask is dropped (Interface, Multicast).
     - Bench run ``mcast`` sends later slots with empty and then random
       masks. Every packet must reach its first slot's ports whole, and
       MC_DROPS must be exact.
   * - F3
     - The top's own cells are 16,342 at synthesis against the estimate of
       15,000, and the partition's 30,715 against 26,000 at
       ``PCS_FIFO_DEPTH`` 6.
     - moderate
     - The plan takes the measured counts, with the difference by unit and
       the corrected budget. The logic is neither padded nor cut to meet the
       estimate.
     - Specification, Sizes.

Found in closure
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - C1
     - The partition's crossbar ports had the top's own budget, 470 ps. A
       crossbar input reaches a row B partition through the driver assumed at
       the top's pin, the top's port buffer and about 60 um of wire, 49.7 ps at
       SS, which neither level had budgeted. On the fifth route the top failed setup by 50.8 ps on 24
       crossbar inputs while the same paths had 30.8 ps in hand in the
       partition's own sign-off.
     - serious
     - The partition's crossbar ports get 520 ps (Specification, Timing
       budgets) and the partition is hardened again. The top keeps 470 ps.
     - The partition signs off at 520 ps (SIGNOFF PASS, setup +11.3 ps). The
       top's seventh route, routed and signed off on the partition's views at
       520 ps, gives SIGNOFF PASS with setup +14.0 ps at SS.


Found by tests from the ports
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - T1
     - A NAK or a timeout applied in the cycle a data flit starts moved the
       send pointer back, and the start's increment, registered a cycle
       late, then moved it one past the restart. The replay began at s+1, and
       s went out again only by the timeout. An ack past the send pointer in
       that cycle left the pointer beyond the last packed flit, so stale
       window entries were sent.
     - serious
     - The send pointer steps in the start's own cycle, so that a restart or
       an ack move decided then wins (Partition, Retry window).
     - The link model's restart checks in every bench run; bench runs
       ``errors`` (NAKs held to each word of a flit) and ``deadlink``
       (TIMEOUT stepped over a flit time, and an ack held until its flit's
       timeout).
   * - T2
     - An epoch that repeats the one the far end holds (0 after a core reset,
       or after 16 link resets) was ignored by a far end that is UP, and the
       link stayed down.
     - serious
     - A port that is UP takes a good init flit of its held far epoch without
       echo as a new far link (Interface, Bringing the link up).
     - Bench run ``reset_core`` (init flits of the held epoch without echo,
       16 REINITs in a row); message model ``link_no_echo_reinit`` fails as
       expected.
   * - T3
     - A far re-init judged one cycle before a data flit's header gave that
       old-link flit the new link's echo, so a far end that already held the
       port's epoch could accept it.
     - serious
     - The header takes the far epoch a cycle late, together with the
       protocol reset of the re-init, so every header is wholly of one link
       (Partition, Framer).
     - The link model's check that every data and control flit of one link
       has the same epoch and echo; bench run ``reset_core`` (REINITs at both
       ends of a pair 0 to 220 cycles apart, 64 trials).
   * - T4
     - Going UP made no header update due, so after a REINIT on an idle link
       the far end stayed in INIT until the next keepalive.
     - moderate
     - Going UP makes a header update due.
     - Bench run ``deadlink`` (first echo after going UP within 250 ns).
   * - T5
     - Case analysis held scan_en at a constant in every mode, so no mode
       timed its paths into the SE pins of the scan flops and clock gates.
     - moderate
     - Shift mode leaves scan_en free at both levels, with its budget on each
       flop's own clock.
     - Sign-off timing in shift mode at both levels.
   * - T6
     - The framer counted one read per core cycle in which the synchronized
       read pointer changed. Two Gray steps in one sample lost a read for
       good, and the framer then stopped starting flits.
     - serious
     - The count is the number of Gray steps since the last sample, and each
       pointer crossing is bounded to 200 ps, which depth 6's pacing allows
       (Partition, Pacing of the transmit FIFO). Depth 4 is left open.
     - Own check ``own-cdc`` (bit 0 of the read pointer 400 ps late, depths
       4 and 6).
   * - T7
     - A core reset within a flight time of the link coming up took epoch 0
       again, so the far end's flits still on the line, which echo epoch 0 of
       the earlier link, matched the new one. The port went UP on an old init
       flit and delivered the far end's old data flits, and the far end's
       new flits were then dropped as duplicates. Sixteen REINITs in a row did
       the same.
     - serious
     - After a core reset or a link reset that takes epoch 0 again, the port
       drops every received flit until TIMEOUT + 20 cycles into INIT
       (Interface, Bringing the link up).
     - Bench run ``reuse_in_flight``; message model (Protocol models).
   * - T8
     - A port in INIT whose far end's first data flit arrived damaged went UP
       on the next data flit, ahead of sequence, and sent no NAK: the NAK was
       armed only in UP. The far end resent flit 0 only after its TIMEOUT,
       one step toward its REPLAY_LIMIT.
     - moderate
     - A used data flit ahead of sequence draws the NAK in any state, also
       the one that brings the port UP; a bad flit draws one only in UP
       (Interface, Data, acknowledge and replay).
     - Bench run ``errors`` (the far end's first data flit damaged while the
       port is in INIT, at ports 0 and 5); it fails on the RTL of c912262.
