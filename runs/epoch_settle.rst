Epoch settle layout
===================

A core reset within a flight time of the link coming up took epoch 0 again
while the far end's flits of the earlier link, which echo epoch 0, were still on
the line. The port went UP on such an init flit and delivered the far end's old
data flits, and sixteen REINITs in a row did the same (Design review, T7). The
port now settles after a core reset and after a link reset that takes epoch 0
again, dropping every received flit until TIMEOUT + 20 cycles into INIT
(Interface, Bringing the link up). The partition was laid out again on that RTL
(d5fc05c) from an empty build folder at eight threads, with the flow of the link
repairs layout. This record covers the RTL, the bench, the model and the new
partition layout. The top was started on the new views in the same session.

RTL, bench and model
--------------------

The bench's in-flight sweep ends the reset_core run (and runs alone as
``+test=reuse_in_flight``). It gives the pairs lines of 20 to 120 ns, places core
resets and bursts of sixteen REINITs a part of a round trip after a pair came
up, and checks the egress from the ports. On the RTL of ac698c6 it failed::

    reset_core: BENCH FAIL, first error
        port 5 VC 1: unicast packet 174 was taken before the last core reset
    one trial alone (16 REINITs of port 4):
        port 4 VC 0: expected slot 1 of unicast packet 12, got slot 2 of unicast packet 15

Nine of its ten trials failed alone there, and all pass on d5fc05c. Two
existing runs needed room for the settle. The first ``signoff run
signoff/ltl_port.toml --only design,bench`` on the mended RTL, with the bench
as it was, failed them::

    fail run/test=mcast: BENCH FAIL watchdog: test mcast still running at 16000.5 ns, after:
        ERROR 10871.117 ns: no rx reset made link_up fall -1 cycles from the last slot of a 1-slot packet
    fail run/test=regs: BENCH FAIL watchdog: test regs still running at 20000.7 ns

Here the power-up settle (about 1 us at TIMEOUT 1024) and one after each of
the multicast run's five core resets took the multicast and register runs past
their watchdogs, and the multicast link reset sweep, whose rx reset falls a
cycle or two either way through its synchronizer, no longer met two of its
offsets in 16 trials. With the sweep at 32 trials, a multicast watchdog of
21 us still stopped the run, so the watchdogs went to 24 and 22 us. ``signoff run --only
lock,design,bench,coverage,mutants`` then passed at both levels (coverage 100%,
mutants 30 of 30 and 20 of 20 at the top, 28 of 30 and 17 of 20 in the
partition, with the survivors of the earlier draws).

The message model replaces its drain assumption with the settle and checks
that no data flit of an old link is accepted. ``make model`` ran its 16 runs as
expected (longest 137 s). The variants without the settle fail with "data flit
of an old link accepted" (Protocol models).

Partition layout
----------------

Synthesis gave 30,801 cells (30,672 on the link repairs RTL), and the wire came
to 212,790 um (214,387 um). The stages read:

.. list-table::
   :header-rows: 1

   * - stage
     - link repairs layout
     - epoch settle layout
   * - setup at SS after placement (flow's report)
     - +3.8 ps
     - +0.8 ps (``u_unpack.read_slot`` to ``xbe_slot``)
   * - setup at SS after the clock tree
     - -6.0 ps (first route)
     - +4.5 ps, hold +9.6 ps at FF
   * - detailed route
     - 0 violations
     - 0 violations
   * - ECO (threshold swaps)
     - 0 cells
     - 0 cells, hold +3.42 ps at the flow's extraction
   * - ``signoff run --record`` (27 checks)
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup at SS, hold at FF, both modes
     - +27.6 ps, +4.9 ps
     - +18.5 ps, +3.5 ps
   * - TX FIFO pointer bound (200 ps)
     - +29.2 ps
     - +34.5 ps
   * - IR drop, power
     - 0.39% (2.73 mV), 14.21 mW
     - 0.38% (2.69 mV), 13.54 mW
   * - placed cells, cell area
     - 36,396, 6,212.9 um2
     - 36,670, 6,242.7 um2
   * - hold buffers, SLVT (own check)
     - 6.80% (4,282), 3.52%
     - 6.91% (4,393), 3.50%
   * - ``core_clk`` insertion and skew (own check)
     - 231.2 ps, 33.0 ps
     - 224.5 ps, 32.6 ps

The worst setup path at SS is ``u_retry.timer[0]`` to ``u_retry.data_ready``,
and the worst hold at FF is ``xbi_slot[15]`` into an ingress entry. The whole
run was ``signoff run signoff/ltl_port.toml --out build/signoff/ltl_port -j 6
--record`` on 7f7c86d, beside the top's layout run, and wrote runs/signoff.csv::

    PASS  slack        30 of 30 items passed, 215 s
    PASS  gatesim      24 of 24 items passed, 1734 s
    PASS  ir           2 of 2 items passed, 1747 s
    SIGNOFF PASS ltl_port: 27 passed; not applicable: frozen, macros, antenna,
        rebuilt, levels, faults, record

Its bench note reads "the runs took 51 s in all; over 40 s makes gatesim and
mutants slow". The twelve runs had taken 38.5 s on a less loaded machine.

The partition's own checks passed: utilization 55.98% at the floorplan, tx_clk
86.1 and 8.9 ps, rx_clk 164.6 and 16.9 ps, scan 6 of 6 chains (8,773 stages),
no unknown control output after reset, and own-cdc's four runs. The clock tree
check first ran before sign-off's SPEF existed, on placement estimates, and
read 251.7 ps and 50.3 ps of ``core_clk`` skew, over the 35 ps limit. With the
SPEF it read the figures above. ``make signoff`` runs the own checks after
sign-off, so it uses the SPEF.

From the empty build folder to the hand-off views took 2 h 07 min at eight
threads, beside the bench and model runs: synthesis 1 min, placement 8 min,
clock tree 3 min, global route 10 min, detailed route 66 min, and the final
report, ECO and views the rest. The whole sign-off took 32 min at ``-j 6``
beside the top's flow.

A second clone of 18a36ee in another folder, built with ``make port-place`` at
eight threads, gave the same database checksums as this layout at every stage
from the floorplan to detailed placement (``3_5_place_dp`` 877fd4ceaa47), the
same scan chains, and the same synthesized netlist apart from its source paths.
The later stages were not compared.

Top
---

The top was started on the new views at eight threads. Its placement read
-95.0 ps at SS on 42 endpoints, against -61.3 ps on the link repairs views and
about -47 ps allowed. The three worst paths run from the multicast fork's
credit counts to its column registers (``u_mcast.g_credit[2].count[1]`` to
``u_mcast.g_column[1].member[1]``). The worst one goes back and forth along the
die: from the credit logic at x = 494 um through a 78 ps wire buffer at 417 um
to the column's gates at 279 um (134 ps), back to a shared OR at 428 um
(145 ps) and again to the column's register near 285 um, about 600 um of wire
in one core cycle. The eight cells named for the credit counts lie between
x = 239 and 494 um, and the 1,776 column cells between 111 and 650 um. The same
paths have led the top's placement before (-111.9 ps on the seventh route,
closed by its ECO), so the flow was left as it was. The clock
tree stage's repair took setup to -59.3 ps (TNS -346 ps) and hold to +10.0 ps,
with 2,588 hold buffers, as the fifth route's tree (-59.0 ps) and the link
repairs one (-52.3 ps) had left it for the later stages.

The global route ended without overflow (1,178,230 um of wire). After the
partitions' and SRAMs' clock branches were balanced (partition pins 309.5 to
347.2 ps, within 11.5 ps of their targets; SRAMs within 14.6 ps), setup read
-57.6 ps and hold -5.43 ps at global-route parasitics (-19.6 and -8.33 ps on
the link repairs views). The detailed route stage's repair took setup to
+5.4 ps with 78 buffers for slew and 13 for timing and 479 cells resized, and
hold to +14.4 ps with 11 hold buffers. After legalization and the incremental
global route the stage read setup -6.15 ps and hold +14.4 ps, and the detailed
route began about 40 minutes after the global route had ended. The detailed
route, the ECO rounds, sign-off and the top's own checks had not finished when
this record was written.

Second build from an empty folder
---------------------------------

The build folder was empty again at the start of the next session, so the
partition and the top were built once more from committed files: the RTL of
d5fc05c and the partition's flow of a4c5c77, unchanged, and the top's flow of
9a408d2. That flow differs from the first attempt's in its routing sessions
only: the detailed router runs at a fixed twelve threads (placement, the tree
and every repair keep eight), the ECO stage has one hold round with the
partition's views 10% early in place of two hold rounds, and the ECO route's
second pass works at violations only in place of ripping up every net.

``make port-final`` started at 04:31 and ended at 06:10 (1 h 39 min, of which
detailed route 59 min), and ``make signoff-views`` wrote the hand-off views by
06:29. The partition came out as in the first build: the same database
checksum after detailed placement (``3_5_place_dp`` 877fd4ceaa47), 36,662
cells in the final report, and the same figures in every check. The whole
``signoff run signoff/ltl_port.toml --record -j 6`` on 9a408d2, beside the
top's placement and tree, ended SIGNOFF PASS with 27 checks in 28 minutes and
wrote the same 19 figures to runs/signoff.csv, so that file did not change
(setup +18.5 ps, hold +3.5 ps, power 13.535 mW, wire 212,790 um). The mutant
draw left the same five survivors. The partition's own checks on this build
(utilization, clock tree with sign-off's SPEF, cell shares, scan, four-state
reset and cdc) all passed with the figures of the first build.

The top, on views with the same content, repeated the first attempt's stages
exactly: placement -95.0 ps (TNS -1534.0 ps, 42 endpoints), the tree stage
-59.3 ps and hold +10.0 ps, global route without overflow at -57.6 ps and hold
-5.43 ps, and the route stage's repair -6.15 ps and +14.4 ps with 11 hold
buffers. From the views to the start of the detailed route took 1 h 43 min
(floorplan and placement 16 min, tree 23 min, global route 12 min, the route
stage's repair 52 min).

The detailed route took 63 minutes at twelve threads (the seventh route's took
112 at eight, on a shared machine) and ended after its twenty passes with 6
violations, each a wire against an obstruction: M6 spacing and end of line at
x = 487 um, M4 spacing at x = 77 um and three shorts on M2 and M4 at
x = 636 um. The flow's final report read setup -78.5 ps at SS (TNS
-4.23 ns) on its own extraction, worst from ``_24900_`` through ``place14040``
(a BUFx3 driving 36.9 fF at a 207 ps slew) into ``u_port0/mc_slot[92]``.

The ECO's first round renamed the nets and had sign-off extract them. At that
extraction setup was met (WNS 0) and hold read -1.87 ps. The SRAM lead step
took out 10 of the SRAMs' delay buffers (leads 41.7 to 89.8 ps), the repair put
in 5 buffers for slew and 13 for hold and swapped 7 cells' threshold, and hold
read +5.09 ps; 72 nets were to be routed again, 5 of them from the detailed
route's violations. The ECO route stopped 4 minutes into its first pass::

    [ERROR DRT-1231] Pin u_mcast.g_column\[3\].slot_data\[0\]\[77\]$_DFFE_PP_/SE does not have access point
    Error: eco_route.tcl, 22 DRT-1231

The pin's net (``net18169``, 66 scan-enable loads behind ``load_slew18170``)
is routed in the input database.

Third build from an empty folder
--------------------------------

The build folder was empty again at the start of the next session. The
partition was built from the same committed files (RTL of d5fc05c, partition
flow of a4c5c77): ``make port-final`` ran from 14:28 to 15:57 (1 h 29 min, of
which detailed route 54 min) and its views took 13 minutes, each corner in an
openroad session of its own from constraints without ``set_driving_cell``. The
database after detailed placement had the same checksum (``3_5_place_dp``
877fd4ceaa47), and the final report gave the same figures (setup +18.5 ps at
SS, hold +3.4 ps at FF). The whole ``signoff run signoff/ltl_port.toml
--record -j 6`` on 3b27ffc, beside the top's placement, ended SIGNOFF PASS in
27 minutes (26 checks passed; the record wrote 19 figures, equal to those in
runs/signoff.csv, which did not change), with the same five mutant survivors.
The partition's own checks (utilization, clock tree with sign-off's SPEF, cell
shares, four-state reset, cdc and scan) passed with the same figures.

The top's ECO route was changed before this build reached it (9e2c0e0). Its
first pass again routes only the nets without wires (ripup mode 3), as on the
earlier layouts; when that pass stops with DRT-1231, the nets of the pins that
the error names lose their wires too, keeping their global-route guides, and
the route starts again from the repaired database. The third try rips up every
net in its first pass (mode 1), as the second build's did. A first pass in mode
1 routes the whole die in every ECO round. The step that destroys the named
nets' wires was tried on the partition's final database, where it found the
pin's net and destroyed its wire, and where a pin of no instance stopped it with
an error.

The top, on views with the same content and its flow of 9e2c0e0, repeated the
second build's stages exactly: placement -95.0 ps, the tree stage -59.3 ps and
hold +10.0 ps, global route without overflow, the route stage's repair
-6.15 ps and +14.4 ps, a detailed route that ended with 6 violations against
obstructions, and a final report of -78.5 ps (TNS -4.23 ns). From the views
(16:12) to the end of the route stage (18:28) took 2 h 16 min; the route
stage's detailed route took 45 minutes at twelve threads on a machine with no
other run beside it.

The ECO's first round repaired as in the second build (setup met and hold
-1.87 ps at sign-off's extraction, 13 hold buffers, hold +5.09 ps, 72 nets to
route again). The first try of its route stopped with DRT-1231 on the same pin
(``u_mcast.g_column[3].slot_data[0][77]$_DFFE_PP_/SE``). The second try, with
that pin's net ``net18169`` unrouted too, passed the point: its first pass (22
minutes) left 409 violations and the later passes 5, each a wire against the
route's keep-outs at x = 487 and 636 um, which the final database drops. The
round took 1 h 3 min from the routed database to its final report, which read
setup +8.35 ps at SS on the flow's extraction. The second round, at sign-off's
extraction of that database and with the partition's views 10% early, found
hold at -2.93 ps on 329 endpoints, put in 274 hold buffers (+8.01 ps at those
views) and routed 656 nets again.

The second round's route (first try, no DRT-1231) left 2 violations: shorts on
M6 at x = 486.45 to 486.65 um, y = 117.63 um, at u_port3's east edge, between
``u_win4_0.win_wdata[73]``, the partition's obstruction and VDD. The first
round's route had dropped the partitions' edge keep-outs at its end, so the
second round's global and detailed routes ran without them. The round's final
report read setup +10.0 ps at SS (WNS 0, TNS 0) on the flow's extraction.

The top's whole ``signoff run signoff/ltl_top.toml --record -j 14`` on 093d477
(from 20:46) did not pass. It failed routing (Short on M6, two markers at
486.55, 117.65 um) and lvs (one short, VDD to ``u_win4_0.win_wdata[73]``) on
that wire, drc on two M6.AUX.3 markers ("M6 may not bend") at the same place,
and electrical on two pins over the 0.32 ns slew limit at SS in both modes
(``_17877_/Y`` 0.344 ns, ``_18387_/Y`` 0.339 ns). Slack passed: setup +8.6 ps
at SS, hold +3.2 ps at FF and +12.2 ps at SS, in both modes. IR drop read
1.41% on VDD and 1.80% on VSS. Size, structure, equiv, design, crossings,
placement, parasitics, corners, rtl, grid, bench, coverage, macros, power,
gatesim and mutants passed.

The ECO stage now keeps the keep-outs through the first round's route and drops
them at the end of the second's (6ea3797), and its second round repairs slew
before and after its hold repair (df6f908); this build's second round repaired
hold alone. Whether the two slew pins drive its hold buffers was not traced.

The run ended SIGNOFF FAIL with 24 checks passed (levels and goals among them)
and five failed. Besides the four above, sdc failed in shift mode: the input
windows of ``p0_tx_rst_n`` and ``scan_in[4]`` read [-0.451, 3.549] ns and the
outputs ``p0_ptx_data[*]`` (131 ports) [0.451, 4.451] ns against the mean clock
arrival at SS, where the check asks for a minimum of at most 0 and a maximum of
at least 4 ns. The seventh route's sign-off, on the constraints from before
shift mode left scan_en free, passed sdc. The fourth build below traced it. The
record wrote the run's 19 figures to runs/signoff.csv (setup +8.6 ps, hold
+3.2 ps, 275.2 mW, 42,974 timed endpoints), replacing the seventh route's.

The top's own checks on this database (with the short) passed: utilization
(channels at most 9.99 um), clock tree (partition pins at most 302.0 ps, top
skew 54.6 ps over 4,614 registers), flat clock tree (core insertion 499.0 ps,
skew 65.8 ps), skew schedule (worst SRAM -93.7 ps, 13.7 ps off the 80 ps lead),
cell shares (hold buffers 7.75%, SLVT 1.06%) and scan (52 of 52 chains, 74,798
stages).
Flat timing passed in both modes (setup +10.6 ps and hold +12.2 ps at SS,
hold +3.2 ps at FF, shift hold +3.2 ps at FF); the views' error check had not
finished when this record was written.

Fourth build from an empty folder
---------------------------------

The build folder was empty again, and the whole build ran from committed files
at df6f908, whose change from 093d477 is the ECO's second round alone. The
partition repeated its layout (same ``3_5_place_dp`` checksum, 877fd4ceaa47);
``make port-final`` took 1 h 32 min and the views 17 min. Its whole ``signoff
run signoff/ltl_port.toml --record -j 6`` on df6f908, beside the top's flow,
gave SIGNOFF PASS (26 checks passed) and the same 19 figures, so
runs/signoff.csv did not change. The top from those views repeated the third
build through its flow's final report (setup -78.5 ps, TNS -4.23 ns at SS;
``make top-final`` 20:29 to 23:13).

``signoff run signoff/ltl_top.toml --only sdc`` on that routed top, before its
ECO, failed the same two items: ``p0_tx_rst_n`` and ``scan_in[4]`` at
[-0.3995, 3.6] ns and 131 transmit outputs of port 0 at [0.3995, 4.4] ns
against the mean clock arrival at SS. 0.3995 ns is ``core_clk``'s mean in that
session (its reference register's arrival, 0.399515 ns, in the run's timing
facts). ``p0_tx_clk``, like every PHY clock, reaches no register of the top,
only ``u_port0/tx_clk``, so ``at_mean_arrival`` gives no reference pin and these
budgets start at the pin's edge; the same form passes for ports 1 to 7 and for
port 0 in func mode. The two items stand in ``signoff/pending`` as 'tool:' rows,
and ``make own-port-windows`` stands in: on this database, with that run's SS
SPEF, 0 of 4,827 shift-mode port delays were short of [0, 4] ns against their
own clock's mean, and its self-test with the transmit inputs given 3.6 ns
failed with 16 short.

The ECO stage of this build (00:27) finished its first round as the third
build's, and its hold round stopped at the second slew repair: repair_design
estimated the nets that the hold repair had changed from the global route,
whose guides predate the hold buffers (RSZ-0074 on ``_09213_``). With the nets
given placement estimates and sign-off's extraction read again before it
(6e1a877), the round's repair, run alone on the round-1 database with its
extraction, gave: a first slew repair that found 13 nets within 10% of the
limit and changed none (the 65 nets within 5% all drive partition or SRAM
pins), 274 hold buffers, a second slew repair of 86 nets with 160 buffers, no
pin then within 5% of the limit, hold +8.01 ps and setup +8.35 ps, and 902 nets
to route again. That database was not routed, and the top has not been signed
off on this build.

.. image:: ltl_top/epoch_settle_eco_round1.png
   :alt: ltl_top after the first ECO round of the fourth build

The picture is the fourth build's top after the ECO's first round
(``build/ltl_top/eco/results/6_final.def``, drawn by
``flow/ltl_top/picture.py``): SRAMs in orange, standard cells in green, the
partitions as grey outlines, since the script did not match them to the
partition's LEF in this drawing. Excerpts of the logs behind this section:

- ``signoff run --only sdc`` (fourth build, routed, before the ECO):
  ``fail input_delay/shift: p0_tx_rst_n, scan_in[4]: [-0.3995, 3.6] ns against
  the mean clock arrival at SS (min at most 0, max at least 4)``; with the
  'tool:' rows in place: ``SIGNOFF PARTIAL ... open: sdc``.
- ``make own-port-windows`` on that database: ``mean clock arrival core_clk
  0.3995 ns`` and ``PASS port windows: 0 of 4827 port delays short of [0, 4]
  ns``.
- The hold round alone with 6e1a877: ``eco_repair_slew: 124 pins on 65 nets
  over 95.0% of the slew limit (320.0000)`` (all left, on partition or SRAM
  pins), ``Inserted 274 hold buffers``, ``Found 86 slew violations``,
  ``Inserted 160 buffers in 86 nets``, ``eco_repair_slew: 0 pins on 0 nets over
  95.0% of the slew limit``, ``worst slack max 8.35``, ``worst slack min 8.01``,
  ``eco_hold.tcl: 902 nets to route again``.

