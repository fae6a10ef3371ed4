ltl_top: third route
====================

The second route signed off open with the static IR drop, the M8 wires, setup,
hold, slew and one clock pin's slew. This record covers the top taken again from
its floorplan with a denser M8 and M9 grid, the global-route repair moved into a
session of its own, and a repair at extracted parasitics after detailed routing.
Top RTL and partition views are those of the second route (75eff43, the
partition's fourth routing run). Every stage ran at eight threads
(``TOP_THREADS=8``).

Static IR drop
--------------

Sign-off's static analysis of the second route read 4.42% on VDD and 4.47% on
VSS, worst at ``u_port4`` (524.2, 193.9 um). Its current file shows how the
partitions are fed. Each partition's 14.6 mW (20.9 mA) enters at the middle of
each of its nine M6 supply straps, so 2.1 mA runs along an M6 strap into
x = 524.232 um from the two sides, and reaches it from the M8 straps, 21.6 um
apart, down the top's 0.16 um M7 straps::

    M6  522.816,204.747 -> 524.232,204.747   2.149 mA
    M7  522.777,203.340 -> 522.816,204.747   1.662 mA
    M8  505.587,203.187 -> 506.577,203.028   3.252 mA
    M9  504.960,194.960 -> 504.960,195.760   5.147 mA

The top's own cells stood at 2.45% at worst. The analysis was run again on the
routed layout with the straps changed, first by widening them in place (vias
unchanged) and then by building the grid again from a changed ``pdn.tcl``
(pdngen allows M8 and M9 straps of 2 um at most):

.. list-table:: VDD drop on the second route's layout, grid changed
   :header-rows: 1

   * - grid
     - drop
   * - as routed: M8 and M9 pairs of 1.6 um every 21.6 um
     - 4.42%
   * - M9 widened to 6 um, or to 9 um
     - 3.39%, 3.23%
   * - M8 and M9 widened to 6 um, or to 9 um
     - 2.94%, 2.74%
   * - the same, and M7 widened from 0.16 to 0.32 um
     - 2.44%, 2.22%
   * - rebuilt: M9 pairs every 5.4 um, M8 every 10.8 um, both 2 um
     - 2.78%
   * - rebuilt: M8 and M9 pairs of 2 um every 5.4 um
     - 1.60%
   * - rebuilt: M8 pairs of 1.2 um and M9 pairs of 2 um every 5.4 um
     - 1.46%
   * - the same, with M7 straps at half the pitch over the partitions
     - 1.25%

M8's pitch decides it: with a pair every 5.4 um, every partition M6 strap has an
M8 strap right above its M7 vias. The flow now builds the last grid but one
(M8 1.2 um, M9 2 um, both every 5.4 um). The M7 straps over the partitions stay
at 5.4 um, so that row B's crossing wires keep their tracks.

Placement and clock tree
------------------------

``make top-place`` at eight threads gave core_clk WNS -50.1 ps (TNS -587.1 ps,
86 endpoints) at SS with ideal clocks, against -23.2 ps for the second route at
ten threads. The grid above M7 does not reach the placer, so the difference is
the placer's own at another thread count. The clock tree step left setup at
-25.2 ps with 2,204 hold buffers (second route: -16.0 ps, 2,085), the registers
at a 541.0 ps mean after 1,796 leaf delay buffers, and the partitions' clock pins
at 342.8 to 365.7 ps.

Global routing and its repair
-----------------------------

The committed ``global_route_post.tcl`` had repaired timing right after the
clock balance, in the global router's session. In the second route that repair
was run in a second session on the balanced database. Run in one session, it
stopped as it began, in both orders of the repair and the incremental route::

    [INFO RSZ-0099] Repairing 513 out of 513 (100.00%) violating endpoints...
    [ERROR EST-0104] inconsistent parasitics state

The clock balance creates and removes its delay buffers by odb calls, which most
likely leaves the estimator's state behind. The repair now runs in the detailed
router's session before it starts (``detail_route_pre.tcl``, the detailed
route's PRE hook), where the global routes are read back from the database; on
the second route's global-route database it ran through.

.. list-table:: Global routing of the third route (estimates at SS)
   :header-rows: 1

   * - step
     - setup WNS
     - setup TNS
     - hold WNS
   * - global route by resistance, then balance
     - -365.2 ps
     - -9.92 ns
     - -33.8 ps
   * - then ``repair_timing`` (96 buffers, 675 resized, 1,163 hold buffers)
     - -77.2 ps
     - -0.55 ns
     - -10.4 ps

The balance moved the registers from 515.2 to 624.0 ps (mean 567.0 ps) to 533.4
to 573.7 ps (mean 559.9 ps), and the partitions' clock pins to 364.9 to
383.3 ps. Thirty rounds of rip-up ended at a total overflow of 6,756 (second
route: 5,696), most of it on M5 and M7 at the partitions' corners.

Detailed route
--------------

From the repaired global route the detailed router went 13,745 violations after
its first pass, then down to 2 and 1, and ended its 64 passes at one M4 spacing
violation at ``u_port3``'s east edge (486.648, 149.088 um). Wire on M8: see the
sign-off run below.

Repair after detailed routing (tried, taken out)
------------------------------------------------

The ECO stage of commit 6f0afa8 read the routed top in three sessions: parasitics
extracted in one (a detailed route after extraction in the same session started
from 158,738 violations at a tenth of its first pass, against none without it),
the repair in the next, and extraction again for the result. The repair ran
``repair_design``, ``repair_timing`` for setup and for hold at the extracted
parasitics, legalised only new and resized cells, and routed again every net of
a cell that had changed.

.. list-table:: Repair after detailed routing on the third route (SS setup, FF hold, own extraction)
   :header-rows: 1

   * - figure
     - routed
     - after the repair
   * - setup WNS, TNS, endpoints
     - -137.3 ps, -3.03 ns, 64
     - -2341.5 ps, -15.45 ns, 38
   * - hold WNS, endpoints
     - -18.6 ps, 183
     - -22.7 ps, 11
   * - pins over the slew and capacitance limits
     - 624, 0
     - 295, 1

The repair inserted 262 buffers on 743 nets for slew, resized 51 cells, resized
33 more for setup (23 by threshold voltage) and inserted 559 hold buffers. The
detailed router took 1,711 changed nets from 8,171 violations to none in seven
passes, in 70 minutes. The new setup miss is one of the repair's own buffers::

    wire21761/Y     BUFx2_ASAP7_75t_L   140.8 fF   97.0 ps
    place16685/Y    BUFx6f_ASAP7_75t_R    1.9 fF   2313.6 ps
    ...
    -2341.5 ps at u_port0/cfg_wdata[4], from u_mgmt.cfg_wdata[4]

The resizer had no parasitics for the nets that it created (``EST-0027 no
estimated parasitics. Using wire load models``), so it drove a 140.8 fF wire
with its smallest buffer. The repair is taken out again and the ECO stage only
renames nets, as before. A repair after routing needs parasitics for its new
nets, either estimated from placement for the changed nets alone or taken from
a second extraction between repair and legalisation.

On the second route the same stage rerouted 1,017 changed nets to no violation
in two passes (70 minutes at six threads); that run stopped after the route, when
its script was edited under it, and its result was not measured.

Whole sign-off run
------------------

``signoff run signoff/ltl_top.toml --record -j 12`` on the renamed database, in
36 minutes::

    SIGNOFF FAIL ltl_top (not signed off): 23 passed; failed: ir; open: routing,
    drc, slack, clocks, electrical

The ir check failed only on the pending list: its drop passed, and the list still
held the second route's row (``nothing fails under the pending row ltl_top:ir:
remove the row``). The row is removed; the run was not repeated.

.. list-table:: Whole runs of the second and third route
   :header-rows: 1

   * - check
     - second route
     - third route
   * - setup at SS
     - -93.1 ps, 68 endpoints; output -29.4 ps
     - -137.3 ps, 50 endpoints (``u_mgmt.answer_data`` to ``resp_data``);
       output -40.1 ps (``p5_ptx_data``, 14)
   * - hold at FF
     - -4.4 ps, 14 endpoints
     - -19.5 ps, 411 endpoints (window outputs, ``scan_in[34]`` into
       ``u_port5``)
   * - IR drop
     - 4.42% VDD, 4.47% VSS
     - 1.95% (13.6 mV), pass
   * - nets on M8, M8.S.5 markers
     - 388, 22
     - 124, 12
   * - router violations
     - 0
     - 1 (M4 spacing at ``u_port3``'s east edge)
   * - slew pins at SS, clock slew at TT
     - 608, 70.0 ps
     - 624, 120.5 ps (``u_mgmt.resp_data[4]``)
   * - power
     - 287.2 mW
     - 288.4 mW
   * - rtl, structure, crossings, equiv, gatesim, lvs, bench, coverage,
       mutants, grid, sdc and the rest
     - pass
     - pass

The grid closed the drop, and the dense M8 left the detailed router a third of
the M8 nets that it used before. Timing is worse than on the second route: the
placement at eight threads started 27 ps further from closure, and the global
route repair ended at -77.2 ps against -40.2 ps.

Own checks
----------

``make own-checks`` on the same database and sign-off's SPEF: utilization,
hold buffers (3,367, 6.31%), SLVT (1.01%), the partition's tree, flat insertion
(570.1 ps) and flat skew (82.2 ps), the four-state reset and scan pass. Partition
pins (360.6 ps, 367.1 ps flat), top skew (72.8 ps), SRAM lead (-107.0 ps) and
flat timing (setup -190.0 ps at SS on 722 endpoints, hold -31.6 ps at FF on
1,395) miss.

The flat hold misses of the second route were traced at FF: 664 of 758 were
partition window outputs into the top's bank registers, 61 inputs into
``u_mcast``. For ``u_port7``'s ``win0_wdata[125]`` the flat path leaves the
partition 159.7 ps after its clock pin, while the fast view's one arc gives
184.9 ps, so the top's hold repair saw these paths 25 ps later than they are.
The view's arcs come from the latest internal paths; an earliest-path view, or
that margin at the bank registers, is the fix. At the top's own margin of 25 ps
for every path, 4,635 endpoints would need buffers, beyond the 10% budget.

``make own-scan-top`` on the ECO netlist and chain list, with the partition
netlist and chain list that the route was built against (``OWN_PORT_NETLIST``,
``OWN_CHAINS``), passed 52 of 52 chains (74,630 stages) in 87 s, 82 s of it in
the Verilator build with four jobs. ``make own-scan-port`` on that partition
netlist passed 6 of 6 chains (8,751 stages). The top's own chains 48 to 50 had
1,156 stages and chain 51 had 1,154, each returned as shifted in.

Flat timing against sign-off
----------------------------

``make own-flat-timing`` was run on the ECO netlist and the partition netlist
that it was built against, with sign-off's SPEF of both levels. Sign-off's
figures are from its own run on the same layout, with the partition views from
before their arcs were corrected. Paths were grouped by start and end in
separate sta sessions. The flat check picked the same reference registers as
sign-off, ``u_mcast.g_column[1].slot_data[0][1]`` at 527.0 ps at SS and
``u_mcast.g_column[0].slot_data[1][18]`` at 371.8 ps at FF.

.. list-table:: Functional setup at SS (endpoints, worst slack in ps)
   :header-rows: 1

   * - paths
     - flat
     - sign-off
   * - crossbar ingress into ``u_xbi`` (``xbi_slot``, ``xbi_vc``,
       ``xbi_valid``)
     - 688, -92.7
     - 14, -40.9
   * - the top's multicast slot flops into ``u_pack`` (``mc_slot``)
     - 100, -61.3
     - none
   * - ``u_mgmt`` writes into ``u_cfg`` (``cfg_wdata``, ``cfg_addr``)
     - 25, -190.0
     - 2, -76.8
   * - ``u_cfg`` answers into ``u_mgmt.answer_data``
     - 2, -105.3
     - 2, -127.1
   * - ``u_mcast`` drop counters and ``u_mgmt`` answer to response, top only
     - 32, -137.3
     - 32, -137.3
   * - ``mci_ready`` output
     - 1, -14.3
     - 1, -14.3
   * - ``scan_in[25]`` into ``u_port4``
     - 1, -87.4
     - none
   * - PCS transmit of port 5 (``p5_ptx_data``, ``p5_ptx_sof``)
     - 14, -62.9
     - 12, -40.1

.. list-table:: Functional hold at FF (endpoints, worst slack in ps)
   :header-rows: 1

   * - paths
     - flat
     - sign-off
   * - window writes from ``u_pack`` into the bank registers
     - 1,052, -31.6
     - 397, -14.3
   * - ``u_cfg`` answers into ``u_mgmt.answer_data``
     - 68, -24.2
     - 7, -6.6
   * - ``link_up`` into ``u_mcast``
     - 2, -4.0
     - none
   * - the top's own scan paths, ``scan_in[49]`` into ``u_win4_0``
     - 5, -9.8
     - 5, -9.8
   * - ``scan_in[34]`` and ``p5_tx_rst_n`` into ``u_port5``
     - 2, -36.7
     - 2, -19.5

Flat shift hold at FF reads the same, except the window writes (37 endpoints,
-27.8 ps). In shift the flat check finds no path from the packer's window data
registers to the bank registers with ``scan_en`` at 1 (not traced), while
sign-off reads the functional views in both modes.

Crossbar ingress pins see 128 ps of slew at SS in the median and up to 518 ps,
which the partition's input buffers turn into delay that the views'
single-figure setup arcs did not hold. The view error check measured up to
85.0 ps on these inputs, so flat and sign-off agree within the views' error.
The multicast slot and management write nets reach several partitions, so the
view error check does not compare them. The management writes (slews up to
906 ps) differ by more than the views' error, so the flat figure was taken for
them.

The ``u_cfg`` answers read 21.8 ps worse in sign-off, where the views are
pessimistic, and port 5's PCS outputs 22.8 ps worse flat, where the views are
21.8 ps optimistic on the falling edge of ``ptx_data[16]``. At FF the window
writes and ``u_cfg`` answers read about 17 ps worse flat, the fast view's
remaining error on clock-to-output arcs. For ``scan_in[34]`` and
``p5_tx_rst_n`` the corrected fast view gives -26.5 and -16.9 ps, so about 7 ps
of the difference came from check arcs read without derates and about 10 ps is
the corrected view's error. At SS the flat check finds ``scan_in[34]`` into
``u_port5`` at -31.1 ps where sign-off reads +6.8 ps. The slow view is up to
44.4 ps optimistic for hold, so hold at SS was taken from the flat check.

Partition views against flat timing
-----------------------------------

``make own-view-error`` with the corrected views of af89f7d read the ECO
netlist, the partition netlist that it was built against, sign-off's top SPEF
and the views of that partition. It compared 9,003 pins and left out 1,245 of
5,616 inputs, mostly ``mc_slot`` and ``cfg_wdata``, whose nets have other
loads.

.. list-table:: ``make own-view-error``, views of af89f7d (ps)
   :header-rows: 1

   * - check
     - pins
     - optimistic
     - pessimistic
   * - setup at SS
     - 9,003
     - 112.4 (``u_port1/mc_valid``)
     - 44.2 (``u_port2/mc_valid``)
   * - hold at FF
     - 9,003
     - 17.5 (``u_port3/win1_wdata[22]``)
     - 82.9 (``u_port1/mc_valid``)
   * - hold at SS, for reference
     - 9,003
     - 44.4 (``u_port1/xbi_ready[1]``)
     - 154.9 (``u_port1/mc_valid``)
   * - setup at FF, for reference
     - 9,003
     - 73.6 (``u_port4/scan_in[1]``)
     - 35.0 (``u_port2/mc_valid``)

Three causes showed. The input check arcs were single figures taken with a
sharp edge at the pin, because the views' constraints have no driving cell, so
the delay that a slow top slew adds in the partition's input buffers was
missing. At SS the setup error stayed under 13.8 ps at pins with less than
50 ps of slew, reached 43.6 ps between 100 and 200 ps, and 112.4 ps above
320 ps, beyond the slew limit. Each output pin also carried the capacitance of
the partition's wire behind it (up to 17.4 fF), which the timer added to the
load of the pin's clock-to-output table although the table already held it.
``u_port3/win1_wdata[22]`` was read at 12.6 fF instead of 1.1 fF, about 15 ps
late, which is optimistic for hold. Last, on a long, resistive top wire the
view's output gives less wire delay than the real output buffer (at FF
105.8 ps against 200.9 ps flat for ``u_port4/win1_wdata[22]``), which is
optimistic for setup, up to 37.1 ps on window outputs at SS.

The views have carried no output capacitance since f7694ea, and on a copy of
this route's fast view with that change the largest hold error fell from 17.5
to 11.0 ps. Their check arcs became tables over the input slew in efec99a,
after which this route read 83.1 ps for setup at SS and 12.3 ps for hold at FF.
The bounds of the check (115 and 20 ps) are the figures of the table above,
rounded up.

Not done
--------

The clock budgets were not worked on. The register leaves' padding sets every
leaf to the latest one round by round, so the leaves end about 50 ps above the
latest unpadded leaf, and the partitions are padded to meet them; unpadded, the
latest partition pin came at about 308 ps. The repair after routing needs
parasitics for its new nets before it can come back. Slew repair at global
routing was not tried again (75 minutes on the first route).
