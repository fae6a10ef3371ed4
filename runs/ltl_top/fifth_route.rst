ltl_top: fifth route
====================

The fourth route reached GDS within M7, but its detailed router left 105
violations after fifteen passes, and its sign-off extraction read setup at
-124.8 ps. This route starts again at the clock tree, now against the timing
views of the partition signed off on c23b4ce (the fourth route used the views of
the partition's previous layout, 9e45a92), with keep-outs for the global router
beside the M7 supply straps and a wider setup margin at global routing. The
floorplan, placement and partition abstract are the fourth route's, unchanged.
Every stage ran at eight threads (``make top-final``).

M7 beside the supply straps
---------------------------

The fourth route's 82 violations on M7 were each a wire across the whole height
of a partition, shorted to another wire or too close to a strap::

    M7 Metal Spacing  198.432 170.176 - 198.480 220.768   net575 / VSS
    M7 Metal Spacing  198.640 170.176 - 198.656 220.704   net3032 / VSS
    M7 Metal Spacing  198.688 170.176 - 198.736 220.704   VDD / net3032
    M7 Short          597.952 170.048 - 597.984 220.704   net3887 / net3890

Over ``u_port0`` at x = 195 to 199 um, 34 wires took every track from 195.024 to
197.776 um, and two more (``net575`` at 198.416 um, ``net3032`` at 198.672 um)
sat against and between the VSS and VDD straps at 198.480 and 198.736 um. M7's
spacing table asks 0.072 um beside a wire wider than 0.033 um, so no wire's
centre may come within 0.088 um of a 0.16 um strap: a strap pair takes about
nine of the 84 tracks in its 5.4 um pitch. The global router takes only the
width that a strap covers (five tracks), and it gave the 0.57 um routing cell
that holds a pair up to three wires. Over a partition, where M7 is the only
layer across, the cells beside it were full as well, so the detailed router had
nowhere to put them.

Each ``global_route`` call now adds an M7 obstruction 0.088 um wider on each side
than each VDD and VSS strap and removes it when the call returns
(``partition_class.tcl``), so the detailed router sees the straps as they are.
528 keep-outs took the router's M7 resources from 5,221,876 to 4,949,742 (-5.2%).

Clock tree and global route
---------------------------

Against the new views the partitions' insertion reads 148.0 to 188.9 ps (148.6 to
190.2 ps in the previous views), and the tree put the top's registers at a mean
of 495.1 ps after two delay buffers. The repair after the tree left setup at
-59.0 ps (TNS -610.7 ps) and hold at +4.1 ps, with 1,738 hold buffers (1,876 on
the fourth route). The global route ended without overflow, with 1,176,440 um of
wire. After the balance at its parasitics the registers lay between 458.5 and
508.9 ps (mean 493.2 ps) and the partition clock pins between 296.8 and
318.8 ps, their latest flops within -7.5 and +14.5 ps of the registers' mean.

The repair before detailed routing, now at a 50 ps setup margin, found 545
endpoints and took 17 minutes (four on the fourth route at 20 ps). It left setup
at -27.0 ps (TNS -213.9 ps) and hold at +8.0 ps, with 1,039 hold buffers. The
worst setup path, a crossbar input into a row B partition, could not be moved at
all (see below). The fourth route read -9.9 ps here against the previous views,
whose check arcs were single figures.

Detailed route
--------------

The router went 10,261, 1,010, 600, 69, 50, 47, 47, 35 and then down to 24
violations in twenty passes (12,738, 1,193, 859 and 105 after fifteen on the
fourth route), in 110 minutes. Nothing is left on M7. The 24 are at the east
edges of three partitions::

    22 Short (M6)   2 Metal Spacing (M4)
    u_port1 east edge 13, u_port3 east edge 9, u_port6 east edge 2

Each is a top net that runs down M7 over the partition close to its east edge
and drops to M6 a track or two inside the partition's obstruction (which ends
1.08 um inside the edge) to reach the margin, for example ``net18184``: M7 at
x = 275.664 um, VIA67 at (275.664, 123.024), M6 east to 276.012 um, then M5 and
M4 into the channel. Its M6 overlaps the end of the partition's VDD strap.

ECO stage
---------

The flow's own final report reads -133.2 ps, but it times the clock trunk
without parasitics: its trunk and tap buffers share their names with their
output nets, so its SPEF reader loses those nets, and ``u_port7``'s clock pin
comes out at 111 ps. The ECO stage renames those nets first, and its repair
reads sign-off's own extraction of the renamed database (``signoff run --only
parasitics``). There, before the repair, setup stood at -52.6 ps at SS (TNS
-604.9 ps) and hold at -27.7 ps (fourth route: -124.8 and -32.5 ps).

.. list-table:: ECO repair at sign-off's extraction
   :header-rows: 1

   * - step
     - result
   * - SRAM clock lead
     - leads of 58.5 to 114.0 ps measured; nine SRAMs got a 25.0 ps delay
       buffer and three lost one
   * - slew
     - 17 violations, 9 buffers
   * - setup
     - 38 endpoints, -52.6 ps left (TNS -580.2 ps)
   * - hold
     - 805 endpoints, 375 hold buffers, +5.1 ps
   * - nets routed again
     - 2,028, of them 13 from the detailed router's violations

Its detailed route stopped after 50 minutes, in the third pass, with DRT-1231
(``Pin u_mcast.g_column\[0\].slot_data\[2\]\[31\]$_DFFE_PP_/SI does not have
access point``), on a scan input that the repair had not touched. The stage now
takes the pins of such errors from its logs, removes the wires of every net of
their cells and starts the route again, up to three times. Run so by hand on the
same repaired database, the route went 2,263 and 291 violations in its first two
passes and stopped in the third again, 45 minutes in, at another scan input that
the repair had not touched (``u_win1_0.wdata_q\[101\]$_DFF_P_/SI``). The second
attempt was stopped in its first pass for lack of time, so the ECO stage has not
yet given a routed database. Both pins are the SI input of an SDFHx1 in a dense
register bank, both errors came in the third pass, and the route of the same
cells from scratch (the flow's own detailed route) never met it. Removing the
wires of one cell's nets does not reach the cause; what does is still open.

Trials on the fourth route's database
-------------------------------------

While this route ran, the ECO stage's repair was tried alone (``eco_repair.tcl``
in an ORFS ``run`` session, four threads) on the fourth route's names-only
database with that route's sign-off SPEF. It took setup from -124.8 to -63.9 ps
and hold from -32.5 to +5.0 ps with 1,475 hold buffers, and left the crossbar
inputs below as the worst paths. A step that balanced each partition's latest
register with the top's registers at that extraction was tried in the same
session and taken out again: nominal at SS, the partitions already sat within
-14.4 and +14.6 ps of the registers' mean, inside half a delay buffer, so it
moved one pad and changed no slack. A partition view written without clock
uncertainty came out identical to the committed one (``write_timing_model``
leaves uncertainty out), so the crossbar misses are not a double count.

Crossbar inputs into the partitions
-----------------------------------

The ECO stage's repair at sign-off's extraction cleared every setup path but the
crossbar inputs ``xbi_vc`` and ``xbi_valid`` into the partitions. Read on the
repaired database (sign-off's parasitics, placement estimates on the changed
nets), they are the only 14 endpoints below zero, worst at the row B ports::

    u_port7/xbi_vc[1]  -33.6    u_port1/xbi_vc[1]  -24.7    u_port6/xbi_vc[1]  -9.3
    u_port7/xbi_vc[0]  -31.6    u_port3/xbi_vc[1]  -16.4    u_port2/xbi_vc[1]  -7.7
    u_port5/xbi_vc[1]  -30.9    u_port7/xbi_valid  -16.2    u_port6/xbi_vc[0]  -0.3

A path is the port, one buffer and the wire to the partition's pin::

    470.0  907.1 v input external delay (from the registers' mean)
     9.9   917.0 v p7_xbi_vc[1] (in)
    25.3   942.2 v input2426/Y (BUFx12f_ASAP7_75t_L)
    14.5   956.8 v u_port7/xbi_vc[1] (ltl_port), slew 49 ps
          -198.9   library setup time (the partition's check arc at that slew)

The repair can take nothing out of it. The check arc is long because the vc
select reaches ``u_xbi.xbi_ready`` through six gates (320 ps inside the
partition at SS) and that register is one of the partition's earliest, 157 ps
behind its clock pin, while the tree balances each partition's latest register
(189 ps) with the top's. In the partition's own sign-off the same path has
+30.8 ps, against the same 470 ps budget counted from the partition's own
registers. At the top it loses about 25 ps to the port buffer and the wire
across row A (a row B port's crossbar pins are on the north edge) and about 30 ps
more because its capturing register leads the top's registers' mean. The
crossbar budget of the partition equals the top's, so it leaves nothing for
either. The fix belongs in the partition: a crossbar input budget that keeps the
top's 50 ps, with the vc decode moved behind a register or the partition hardened
again to meet it. A later clock at a row B partition would buy the time back at
the cost of its ``xbe_*`` outputs and its crossbar input hold, which have 20 to
40 ps.

Sign-off and own checks
-----------------------

With the ECO stage's route stopped, the database after its names-only step was
taken through the flow's final report and GDS (``do-6_report do-gds`` on a
results folder of its own, ``build/ltl_top/final_names``) and signed off whole:
``signoff run signoff/ltl_top.toml -D routed=build/ltl_top/final_names/results
--record -j 6`` (61 minutes, most of it the DRC deck on 424 windows)::

    SIGNOFF OPEN ltl_top (not signed off): 24 passed; open: routing, drc, lvs,
    slack, electrical

.. list-table:: Top, whole run, by route
   :header-rows: 1

   * - check
     - third route
     - fifth route
   * - slack, setup at SS
     - -137.3 ps, 50 endpoints
     - -50.8 ps, 24 (crossbar inputs only)
   * - slack, hold at FF
     - -19.5 ps, 411
     - -19.4 ps, 556
   * - slack, hold at SS
     - not recorded
     - -28.5 ps, ``core_rst_n`` into ``u_rst.port_rst_n[3]``
   * - electrical, slew at SS
     - 624 pins
     - 4 pins (0.381 ns against 0.32)
   * - routing
     - 124 nets on M8
     - 24 router violations, within M7
   * - lvs
     - passed
     - 2 shorts (the router's M6 shorts)
   * - drc
     - 12 M8.S.5
     - 4 M6.AUX.3 at ``u_port3``'s east edge
   * - clocks
     - open
     - pass (clock slew 42.9 ps)
   * - ir
     - 1.95%
     - 1.95% (13.6 mV)

Bench, coverage, mutants, gatesim, equiv, structure, crossings, placement,
macros, grid, power, parasitics, corners, sdc, constrained, exceptions,
levels and goals pass. ``make own-checks`` on the same database (with
``OWN_TOP_ECO`` pointing at it) passes the clock budgets that were open on the
third route: partition clock pins at 283.3 ps (320 ps), top skew 53.1 ps
(60 ps), flat insertion 491.4 ps and skew 64.7 ps. The SRAM lead reads
-114.0 ps against -80 +/- 15 ps, which the ECO stage's lead step would have
mended, and flat timing reads -48.9 ps of setup at SS and -27.0 ps of hold at
FF. Hold buffers are 5.39% of the top's cell area and SLVT cells 1.09%, the
top's 52 scan chains flush (``make own-scan-top``, 74,622 stages), and the
partition views are optimistic against flat timing by at most 49.8 ps for setup
at SS and 11.1 ps for hold at FF (``make own-view-error``, bounds 115 and 20 ps).

``own-scan-top`` failed in that run because the route's results folder, set up
from the fourth route's, lacked ``scan_chains.txt``; with the file copied over
(the same placement), ``make own-scan-top`` passed.

Not run: the ECO stage's detailed route to its end, and so its final report,
GDS and sign-off; ``make handoff`` on this route. Not checked: whether the
reconnected nets of the router's report got new guides from the incremental
global route, since no ECO route finished.
