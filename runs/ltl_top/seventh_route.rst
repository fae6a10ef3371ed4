ltl_top: seventh route
======================

The sixth route was placed, routed and repaired against the partition's earlier
timing views. Its ECO trial passed slack at sign-off's timing but left 13
scan-enable pins over the slew limit and one M6 short at ``u_port6``'s west edge.
This route starts again at the clock tree, which the stage stamps restart when
the partition's views change, with the views of the partition signed off at the
520 ps crossbar budget (run record "ltl_port: crossbar budget"). It keeps the
fourth route's placement (top RTL c23b4ce), uses the flow of 18ae728 (M2 added to
the edge keep-outs) at eight threads, and then goes through the ECO stage, which
gained a slew step (8656000) and two hold-only rounds (this record).

Clock tree, global and detailed route
-------------------------------------

The balance at global routing, with each target moved by the bias table of the
sixth route, left the partitions' latest flops between -5.1 and +13.3 ps of
their targets and the SRAMs between -16.7 and +13.7 ps. The global route ended
without overflow. The repair before detailed routing left setup at -10.6 ps and
hold at -16.9 ps at global-route parasitics.

The detailed router ended with 5 violations after 112 minutes (the machine was
shared for part of it). Every one lies in the 0.10 um keep-out beyond a
partition obstruction's west edge, none on the obstruction itself::

    Short  M2  77.012 142.632   keep-out / net17957      (u_port1 west)
    Short  M2  77.012 152.460   keep-out / net18176
    Short  M2  77.012 119.376   keep-out / net15245
    Short  M4  424.772 200.928  keep-out / net3462       (u_port4 west)
    Short  M4  424.772 201.552  keep-out / _10290_

``signoff run --only timing`` on the renamed database, before any repair: setup
-8.4 ps at SS (one endpoint, ``_24900_`` to ``u_port0/mc_slot[110]``), hold
-26.2 ps at SS and -15.5 ps at FF (41 endpoints, worst ``core_rst_n`` into
``u_rst.port_rst_n[3]``), and slew over 0.32 ns on 10 pins at SS and 22 at FF,
among them the scan enables of ``u_mcast``'s slot registers.

ECO, first round
----------------

At sign-off's extraction the repair found 17 slew violations (9 buffers). The
scan enables of ``u_mcast``'s entry and slot registers stayed over the margin
after ``repair_design``, as on the sixth route's trial: a BUFx24 drives 17 loads
over 63 um of routed wire, so the slew is the wire's and equal at every corner,
and the resizer judges the net by its own wire estimate. The new step after
``repair_design`` takes each net of cells with a load still within 5% of the
limit at sign-off's extraction and puts the half of its loads farther from the
driver behind a BUFx12f at their centre. Here it split two nets (17 and 65
loads) and left 79 nets into partitions and SRAMs, where a buffer would be
legalised away from the pins. Setup went from -8.4 ps to 0, hold from -27.0 to
+5.0 ps with 148 hold buffers, and four SRAMs that led by less than 65 ps lost a
delay buffer. 332 nets were routed again (the five with violations among them):
564, 480, 69, 13, then 5 violations from the fifth pass on, in about 50 minutes.
They are the same five wires in the keep-outs, and with the keep-outs taken out
after the route, sign-off's routing check finds none.

``signoff run signoff/ltl_top.toml --record -j 6`` on this database ended
SIGNOFF FAIL with 26 checks passing. Electrical and routing failed only on their
pending rows, which had nothing left under them. Slack stayed open on one
endpoint: hold at ``u_rst.port_rst_n[3]`` from ``core_rst_n``, -4.6 ps at FF,
-2.2 ps at TT and -0.06 ps at SS. Setup passed at +13.9 ps, IR drop read 1.95%
and power 285.2 mW; lvs, drc, levels, gatesim and mutants passed.

The input's budget counts from the register whose clock arrives nearest the
mean, and that register is chosen when the constraints are read. The first
round read them before both corners' extraction was in, so its reference for
``core_rst_n`` sat later than sign-off's, and the repair saw the path at +5 ps.

ECO, second round
-----------------

``eco_hold.tcl`` reads the first round's database with sign-off's extraction of
it, then the constraints, and repairs hold alone at an 8 ps margin. It saw the
path at -4.5 ps, as sign-off does, found 82 endpoints under the margin and put in
23 hold buffers (worst hold +8.1 ps, setup +13.6 ps in that session). 156 nets
were routed again: 77, 352, 41, 4, 4 and then 0 violations.

ECO, third round
----------------

Flat timing of the second round's database missed hold at FF on 15 window
outputs of ``u_port1`` into the bank registers of ``u_win1_0`` (worst
``wdata_q[70]``, -1.14 ps) and in shift mode on 10 endpoints (-4.4 ps). The path
is a flop, an inverter and the partition's output buffer, 56.6 ps from clock to
the bank register, whose clock arrives 47.5 ps after the partition's flop. The
fast view gives these outputs a few picoseconds more than flat timing (its hold
error is up to 11.6 ps against the 20 ps it is allowed), so the first two rounds
saw them above their margin.

The third round runs ``eco_hold.tcl`` again at sign-off's extraction of the
second round's database, with the partition views' delays taken 10% early in
place of the constraints' 5% (``ECO_VIEW_EARLY``). It saw hold at -1.8 ps on 433
endpoints under the 8 ps margin and put in hold buffers until the worst stood at
+8.0 ps; 864 nets were routed again, 623, 331, 29, 4, 3 and then 0 violations.
The top's hold buffers went from 3,645 (6.93%) to 4,077 (7.69%).

Sign-off
--------

``signoff run signoff/ltl_top.toml --record -j 10`` ran on the second round's
database and again on the third's, with the pending rows of slack, electrical
and routing removed. Both end SIGNOFF PASS with 29 checks passing (frozen,
antenna, rebuilt, faults and record not applicable). A first try on the second
round had read the pending file before the rows came out, and failed only on
those rows.

.. list-table:: Whole sign-off, sixth route and the ECO rounds of the seventh
   :header-rows: 1

   * - check
     - sixth route (names only)
     - seventh, first round
     - second round
     - third round
   * - setup at SS
     - -26.3 ps
     - +13.9 ps
     - +13.0 ps
     - +14.0 ps
   * - hold at FF (SS, TT)
     - -10.6 ps
     - -4.6 ps (-0.06, -2.2 ps), one endpoint
     - +7.5 ps (+22.1, +14.7 ps)
     - +7.6 ps (+22.4, +14.3 ps)
   * - slew, routing
     - 8 and 13 slew pins, 1 violation
     - pass
     - pass
     - pass
   * - IR drop, power
     - 1.95%, 285.1 mW
     - 1.95%, 285.2 mW
     - 1.95%, 285.2 mW
     - 1.95% (13.7 mV), 285.3 mW
   * - verdict
     - FAIL, 23 checks pass
     - FAIL, 26 pass (stale pending rows), slack open
     - PASS, 29 checks
     - PASS, 29 checks

On the third round's database the chip-level latency of ``core_clk`` at the
registers' mean is 471.0, 377.7 and 325.5 ps at SS, TT and FF, the skew that
sign-off measures at the port registers 36.7 ps and the clock slew 41.7 ps at
TT. Every own check of both levels passes on this database (the partition's on
its signed-off layout, including four-state reset).

``signoff run --release`` on the same databases (commit 078aa75, into folders of
their own) passes at both levels: the top with 30 checks and the partition with
28, the record check finding each run's figures within 2% of
``runs/signoff.csv``.

Own checks
----------

``make own-*`` for the top and flat on each database and sign-off's extraction
of it, with the partition of this README:

.. list-table::
   :header-rows: 1

   * - check
     - sixth route
     - seventh, second round
     - seventh, third round
   * - partition clock pins (320 ps)
     - 289.0 ps
     - 313.9 ps (319.3 ps flat)
     - 313.2 ps (318.6 ps flat)
   * - top skew
     - 53.5 ps (share 60)
     - 62.2 ps (share 65, see below)
     - 62.1 ps
   * - flat insertion and skew (595, 100 ps)
     - 490.4, 54.9 ps
     - 515.4, 62.2 ps
     - 514.5, 62.1 ps
   * - SRAM lead (-80 within 15 ps)
     - -56.3 ps (miss)
     - -68.4 ps at worst (``u_win0_1``)
     - -68.1 ps at worst (``u_win0_1``)
   * - hold buffers, top (under 10%)
     - 6.36%
     - 6.93% (3,645)
     - 7.69% (4,077)
   * - SLVT, top (25%)
     - 1.06%
     - 1.05%
     - 1.04%
   * - flat setup at SS
     - -21.6 ps (10 endpoints)
     - +14.2 ps
     - +15.1 ps
   * - flat hold at SS
     - passes
     - +11.8 ps
     - +12.1 ps
   * - flat hold at FF
     - -18.2 ps (297)
     - -1.1 ps (15)
     - +2.5 ps
   * - flat shift hold at FF
     - -22.6 ps (73)
     - -4.4 ps (10)
     - +5.7 ps
   * - view error, setup SS and hold FF (115, 20 ps)
     - 48.7, 11.5 ps
     - 48.4, 11.6 ps
     - 48.4, 11.6 ps
   * - scan shift, top
     - 52 of 52 chains
     - 52 of 52 chains
     - 52 of 52 chains (74,622 stages)

The top's registers and partitions spread by 62.2 ps, over the 60 ps that the
Specification gave the top. The 100 ps limit is the flat one, which holds, and
the split between the levels is ours: the partition is frozen and signed off
with a spread of 31.4 ps, so the split is now 35 ps in the partition (3.6 ps in
hand) and 65 ps at the top (Specification, Timing budgets).

Constraints in the first round
------------------------------

The first round left ``core_rst_n`` to ``u_rst.port_rst_n[3]`` 4.6 ps short of
hold at FF, which the second round mended. ``eco_repair.tcl`` reads the
constraints twice, before the SRAM lead step and again before the repair, both
times ahead of the fast corner's extraction. A trial on this route's inputs (two
threads) moved the second reading after both corners' extraction. The repair
found the same 147 endpoints and inserted 148 buffers, at other places, and in a
session that then read the constraints once after the extraction, as sign-off
does, that endpoint stood at -7.67 ps with either script. The reading order alone
is thus not the cause; the double reading in one session remains the suspect, and
the second round stays in the stage.

Not checked
-----------

* A clean ``make signoff`` from an empty build folder was not run.
* The ECO's rounds were run by hand with the stage's commands, from a names step
  and extraction made before the slew step was committed, and the third round
  before its option was committed to ``eco_hold.tcl`` (the same line, then
  unconditional); the stage stamp was written afterwards, so ``make top-eco``
  takes the database as current.
