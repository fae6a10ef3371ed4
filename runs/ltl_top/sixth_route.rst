ltl_top: sixth route
====================

The fifth route left 24 router violations at three partitions' east edges and
missed setup by 50.8 ps on crossbar inputs, hold by 19.4 ps at FF and the SRAM
lead by 34 ps. This route starts again at global routing from the fifth route's
clock tree (top RTL c23b4ce, flow of 676eb44 with the hold margin of eed765f,
eight threads), with three changes: keep-outs at the partitions' side edges, a
clock balance that corrects the global-route estimate's bias at each partition
and SRAM clock pin, and wider hold and slew margins before detailed routing. The
partition was hardened again meanwhile at a 520 ps crossbar budget (run record
"ltl_port: crossbar budget"), with an abstract byte-identical to the one this
route was placed and routed against, so the route ran against the previous
partition's timing views and was signed off with the new partition's views and
layout.

Partition edges
---------------

On the fifth route each violation was a top net that ran down M7 a track or two
inside a partition's obstruction and dropped to M6 there to reach the 1.08 um
margin, so that its M6 (or an M4 end) lay on the obstruction::

    Short  M6  275.637 123.008 - 275.832 123.040   u_port1 / net18184
    Short  M6  275.637 123.008 - 275.832 123.040   VDD / net18184
    Metal Spacing  M4  486.648 141.408 - 486.709 141.432   mc_slot[276] / u_port3

``global_route.tcl`` now keeps M7 out of the last 0.30 um inside each
obstruction's east and west edge and M4 and M6 out of the first 0.10 um beyond
it, 48 keep-outs stopping 0.60 um short of the north and south edges, where the
partition's corner pins lie. Both routers see them. The ECO stage's renaming step
removes them from the final database, since they are no layout and the router's
checker would count a wire's spacing to one as a violation.

Clock balance against sign-off's extraction
-------------------------------------------

The balance at global-route parasitics puts each partition's latest flop at the
registers' mean and each SRAM 80 ps ahead of its bank registers. On the fifth
route sign-off's extraction then put the partitions' clock pins 12 to 38 ps
earlier than the estimate, against 7 ps for the registers, and the SRAMs up to
33 ps earlier than their bank registers. The difference comes from the long
trunk wires: from ``clk_trunk_east_1`` to the first pad of ``u_port7`` the
estimate gave 37.1 ps and the extraction 24.7 ps, and that pad's delay 50.8
against 45.4 ps. ``clock_bias.py`` measures the bias of each pin (the estimate
minus the extraction, less the same for the registers it is balanced against)
on a routed top, and ``clock_rebalance.tcl`` moves each target by it.

.. list-table:: Bias of the global-route estimate, fifth and sixth routes (ps)
   :header-rows: 1

   * - pins
     - fifth route (used)
     - sixth route (measured afterwards)
   * - partition clock pins
     - -3.0 to +24.2
     - -1.6 to +20.2
   * - SRAM clock pins
     - -10.0 to +32.6
     - -12.7 to +30.0

The bias held from one route to the next within 11 ps at every partition pin and
within 16 ps at every SRAM. After the
balance the partitions' latest flops stood within -9.0 and +10.5 ps of their
corrected targets. At sign-off's extraction they came within -5.8 and +14.2 ps
of the registers' mean, against -21.8 to +8.5 ps on the fifth route.

Global route and repair
-----------------------

The global route ended without overflow (M7 resources 4,942,690 against
4,949,742 on the fifth route). The repair before detailed routing found 48 slew
violations at a 20% margin (56 buffers), left setup at -28.9 ps on 51 endpoints,
all crossbar inputs timed against the previous partition views, and took hold at
a 15 ps margin to +8.1 ps with 1,112 hold buffers (1,039 at 10 ps on the fifth
route). A first attempt at 25 ps found 3,796 endpoints and had placed 855
buffers in twenty minutes, so it was stopped.

Detailed route
--------------

The router went 10,090, 1,082, 591, 66, 24, 23 and then down to 4 violations
after the eleventh of its twenty passes, in 57 minutes (fifth route: 24 after
twenty passes, 110 minutes)::

    Metal Spacing  M6  486.748 141.888   keep-out / net215
    EndOfLine      M6  486.748 141.888   keep-out / net215
    Metal Spacing  M4  697.564 125.664   keep-out / u_win6_0.win_wdata[76]
    Metal Spacing  M2  635.675 202.914   u_port6 / net2520

Three are spacings to the new keep-outs, which the final database no longer
holds. The fourth is an M2 wire beside ``u_port6``'s west obstruction, where no
keep-out was set on M2.

Sign-off
--------

``signoff run signoff/ltl_top.toml --record -j 6`` on the renamed database
(``make top-eco`` with ``TOP_ECO_REPAIR=0``, its commands run by hand because the
stage stamps had moved with the partition's new views), with the partition
hardened at the 520 ps budget (the layout of ``make port-final`` before its slew
margin, 927fbde):

.. list-table:: Whole sign-off, fifth and sixth routes
   :header-rows: 1

   * - check
     - fifth route
     - sixth route
   * - setup at SS
     - -50.8 ps, 24 crossbar inputs
     - -26.3 ps, 15 endpoints (multicast and configuration buses into
       ``u_port0`` and ``u_port7``)
   * - hold at FF
     - -19.4 ps, 556 endpoints
     - -10.6 ps, 147 endpoints (window outputs into the bank registers)
   * - slew
     - 4 pins at SS
     - 8 pins at SS, 10 at TT, 13 at FF
   * - routing
     - 24
     - 1 (M2 beside ``u_port6``)
   * - lvs
     - 2 shorts
     - passes
   * - drc
     - 4 M6.AUX.3
     - passes

The run ended SIGNOFF FAIL with 23 checks passing: slack, electrical and routing
are open, and lvs and drc failed only because their pending rows (the fifth
route's shorts and M6.AUX.3 markers) had nothing left under them. The levels
check failed on the partition's report, which was then that of the partition's
first run at 520 ps (run record "ltl_port: crossbar budget"). IR drop read
1.95% again and power 285.1 mW.

The crossbar inputs now pass. The worst setup path runs from the multicast fork's
register ``_24900_`` through three fanout buffers, an AO21 and a BUFx3 that drives
37 fF at a 210 ps slew into ``u_port0/mc_slot[54]``. The repair before routing
judged these paths against the previous partition's views. Hold and slew are the
ECO stage's work at sign-off's extraction, which was not run on this route.

Own checks
----------

On the renamed database with sign-off's extraction (``make own-*`` for the top
and flat), with the same partition:

.. list-table::
   :header-rows: 1

   * - check
     - fifth route
     - sixth route
   * - partition clock pins (320 ps)
     - 283.3 ps
     - 289.0 ps
   * - top skew (60 ps)
     - 53.1 ps
     - 53.5 ps
   * - flat insertion and skew (595, 100 ps)
     - 491.4, 64.7 ps
     - 490.4, 54.9 ps
   * - SRAM lead (-80 within 15 ps)
     - -114.0 ps
     - -56.3 ps (miss)
   * - hold buffers, top (under 10%)
     - 5.39%
     - 6.36% (3,321)
   * - SLVT, top (25%)
     - 1.09%
     - 1.06%
   * - flat setup at SS
     - -48.9 ps (70 endpoints)
     - -21.6 ps (10)
   * - flat hold at FF
     - -27.0 ps (640)
     - -18.2 ps (297)
   * - flat shift hold at FF
     - -22.6 ps (73)
     - -22.6 ps (73)
   * - view error, setup SS and hold FF (115, 20 ps)
     - 49.8, 11.1 ps
     - 48.7, 11.5 ps
   * - scan shift, top
     - 52 of 52 chains
     - 52 of 52 chains (74,622 stages)

ECO trial
---------

The ECO stage's repair ran afterwards on the renamed database with sign-off's
extraction and the final partition's views (by hand, into a folder of its own).
It took setup from -28.2 to -0.04 ps and hold from -10.7 to +5.0 ps with 214 hold
buffers, and took one delay buffer off each of the three SRAMs that led by less
than 65 ps (the rest led by 75.1 to 85.9 ps). 626 nets were routed again. The
router's own schedule had stopped twice on DRT-1231 in its third pass on the fifth
route, so the passes were given one at a time, the first two as the router's own
and the rest at tile offsets 0 and -2 only. The route went 1,021, 443, 33, 8, 2
and then 1 violation, with no stop, in 50 minutes, and ``eco_route.tcl`` now does
the same. The one violation is an M6 short of ``net2520`` at ``u_port6``'s west
obstruction: the renaming step had already removed the edge keep-outs, which now
stay until the ECO's route is done.

``signoff run signoff/ltl_top.toml --only timing`` on that database passes slack
in every mode and corner, with setup at +1.9 ps at SS and hold at +2.5 ps at FF
(its only failure there is the pending row that has nothing left under it). Slew stays open: 13 scan-enable pins of
``u_mcast.entry_slot`` at up to 0.352 ns at FF and 0.338 ns at SS against
0.32 ns, which the repair's slew step did not reach.

Not checked
-----------

The ECO trial's database was not signed off whole, and no final report, GDS or
own check was made from it. The hand-off views were not written, since the
partition was hardened once more afterwards and the top must be routed on its
views.
