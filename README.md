# Sneezeweed-LTL

Sneezeweed-LTL is the link transport layer for eight ports of a GPU fabric
switch. Each port packs 128-bit crossbar slots into 256-byte flits with
sequence numbers, acknowledges and a CRC-32, keeps a 32-flit retry window for
replay on a NAK or a timeout, and unpacks received flits back to the crossbar
against credits on four virtual channels. The design is in ASAP7 at a
1.0625 GHz core clock: eight copies of the hardened partition `ltl_port` and a
top `ltl_top` with the 16 window SRAMs, the multicast fork and the management
decoder.

![Routed partition ltl_port](runs/ltl_port/epoch_settle_layout.png)

## Targets and results

Figures are from the runs named beside them; the runs table is
[runs/runs.csv](runs/runs.csv). The RTL of cd8b624 sends the NAK for a data
flit ahead of sequence that brings a port UP (Design review, T8). No layout of
that RTL has been signed off yet, so every layout figure below is of the
partition RTL before it; the bench, coverage and mutant figures are from runs
named beside them. The partition's figures come from the layout
with the settle after epoch reuse (RTL of d5fc05c, flow of a4c5c77, from an
empty build folder at eight threads), its own checks and its whole `signoff run
--record` on 7f7c86d (SIGNOFF PASS, recorded in runs/signoff.csv). A second
and a third build from an empty folder repeated that layout exactly (same
placement checksum, the same 19 recorded figures from `signoff run --record` on
9a408d2 and on 3b27ffc, the same own-check figures): see [the epoch settle record](runs/epoch_settle.rst), and for the layout before it [the
link repairs record](runs/link_repairs.rst). The top has not been rebuilt on
this partition past the stages that its rows name. The top rows marked "seventh route" are
the top built on the earlier partition RTL (c23b4ce) and layout, and are
superseded: see [the seventh route record](runs/ltl_top/seventh_route.rst), and
for earlier routes the [sixth](runs/ltl_top/sixth_route.rst),
[fifth](runs/ltl_top/fifth_route.rst), [fourth](runs/ltl_top/fourth_route.rst)
and [third](runs/ltl_top/third_route.rst) route records, [the partition edges
record](runs/ltl_top/partition_edges.rst) and [the clean builds
record](runs/clean_build.rst). Bench figures are from the partition's whole
sign-off, and coverage and mutant figures from the function runs of both levels
on d5fc05c.

| target | specification | measured | run |
|---|---|---|---|
| line rate, lowest port and direction | at least 106.0 Gb/s | 106.23 Gb/s | bench `workload` |
| payload rate, lowest port | at least 92.0 Gb/s | 92.94 Gb/s | bench `workload` |
| one VC alone, multicast alone | full payload rate | 92.93 and 92.93 Gb/s | bench `onevc`, `mcast` |
| coverage | 90% of lines and branches | 100% at both levels | `signoff run --only coverage` |
| mutants | 26 of 30 and 14 of 20 | partition 28 and 17, top 30 and 20 | `signoff run --only mutants` |
| partition cells | 26,000 planned, 52,000 ceiling | 30,801 at synthesis, 36,670 placed | `make port-final`, `signoff run` (placement) |
| partition outline | 4:1, 56% at the start, frozen at 10,100 um2 | 200.88 x 50.22 um (10,088 um2), 55.98% | `make own-utilization-port` |
| partition setup and hold, extracted | slack at least 0 | setup +18.5 ps at SS, hold +3.5 ps at FF, both modes | `signoff run --record` whole |
| scan_en in shift, partition | 40% of the period | timed in shift: setup met, hold +4.9 ps at FF over all endpoints | `signoff run` (slack) |
| TX FIFO pointer crossings | within the pacing's 415 ps at depth 6 | 200 ps each: +34.5 ps at SS; depth 4 open | `signoff run` (slack), `make own-cdc` |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS (27 checks pass, gatesim included, and the record written) | `signoff run --record` whole |
| partition IR drop | its 0.5% share of 3% | 0.38% (2.69 mV), power 13.54 mW | `signoff run` (ir) |
| partition clock insertion | latest flop within 275 ps of its pin | core 224.5, tx 86.1, rx 164.6 ps | `make own-clock-tree-port` |
| partition skew | core 35 ps, tx and rx 80 ps | 32.6, 8.9, 16.9 ps | `make own-clock-tree-port` |
| hold buffers, partition | under 8% of cell area | 6.91% (4,393) | `make own-cell-shares-port` |
| SLVT cells, partition | at most 25% | 3.50% | `make own-cell-shares-port` |
| scan shift, partition | every chain flushes | 6 of 6 chains (8,773 stages) | `make own-scan-port` |
| TX FIFO read count | no read lost when two Gray steps meet one sample | 6,400 of 6,400 reads at depths 4 and 6, bit 0 of the pointer 400 ps late | `make own-cdc` |
| top outline | 4:1, 52% at the start, channels at most 10 um, frozen at 207,800 um2 | 911.52 x 227.88 um (207,718 um2), 52.0%, 9.99 um | `make top-floorplan` |
| top setup at placement | within about 5% (-47 ps) | on this partition: -95.0 ps, 42 endpoints (miss); link repairs partition: -61.3 ps, 28 endpoints; seventh route (fourth route's placement): -111.9 ps, 43 endpoints | `make top-place` |
| top setup after the clock tree | slack at least 0 | on this partition: -59.3 ps, hold +10.0 ps (miss; later stages repair); link repairs partition: -52.3 ps; fifth route's tree: -59.0 ps | `make top-cts` |
| top global route | no overflow | on this partition: 0; link repairs partition: 0; seventh route: 0, with keep-outs beside the M7 straps and at the partitions' side edges (third route 6,756) | `make top-grt` |
| top setup and hold before detailed routing | slack at least 0 | on this partition (both builds alike): setup -57.6 ps, hold -5.43 ps at global-route parasitics before the route stage's repair, -6.15 ps and +14.4 ps after it (miss); link repairs partition: -19.6 and -8.33 ps; seventh route: -10.6 and -16.9 ps (closed by the ECO stage) | `make top-route` |
| top partition clock pins | 320 ps (split of the 595 ps) | on this partition (third build, with the M6 short): latest 302.0 ps (308.8 ps flat); seventh route: latest 313.2 ps (318.6 ps flat) | `make own-clock-tree-top` |
| top clock skew | 65 ps share at the top (100 ps flat) | on this partition (third build, with the M6 short): 54.6 ps over 4,614 registers and the 8 partitions; seventh route: 62.1 ps over 4,614 registers and the 8 partitions | `make own-clock-tree-top` |
| top detailed route | no violation, within M7 | on this partition (third build): 6 violations against the edge keep-outs after 20 passes, 5 after the ECO's first round, and after the second round 2 shorts on M6 at u_port3's east edge (miss; sign-off's routing check fails); seventh route: within M7; 5 violations, all in the edge keep-outs, then 0 after each later ECO round; sign-off's routing check passes | `make top-final`, `make top-eco`, `signoff run` (routing) |
| top setup and hold, routed | slack at least 0 | on this partition (third build, sign-off on 093d477): setup +8.6 ps at SS, hold +3.2 ps at FF (+12.2 at SS), both modes; seventh route after the ECO: setup +14.0 ps at SS, hold +7.6 ps at FF (+22.4 at SS, +14.3 at TT), both modes | `signoff run --record` whole |
| top ECO at sign-off's extraction | slack at least 0, no slew over 0.32 ns, flat hold met | on this partition (third build): first round hold -1.87 to +5.09 ps with 13 hold buffers; second round (views 10% early) -2.93 to +8.01 ps with 274 hold buffers; 2 pins over the slew limit after it (miss); seventh route: first round: setup -8.4 to +13.9 ps, 148 hold buffers, 2 slew nets split; second round (hold alone): -4.6 to +7.5 ps at FF; third (views 10% early): flat hold -1.1 to +2.5 ps at FF | `make top-eco` |
| top IR drop | its 2.5% share of 3% | on this partition (third build): 1.41% on VDD, 1.80% on VSS; seventh route: 1.95% (13.7 mV), power 285.3 mW | `signoff run` (ir) |
| top sign-off | SIGNOFF PASS | on this partition (third build, 093d477): not passed, routing, lvs, drc, electrical and sdc fail (M6 short, 2 slew pins, port 0's shift windows against core_clk's mean: a 'tool:' row); seventh route: SIGNOFF PASS, 29 checks pass (slack, electrical, routing, lvs, drc, ir, levels, gatesim and mutants among them) | `signoff run --record` whole |
| shift-mode port windows, top | 40% of the 10 ns period from the mean clock arrival | fourth build before its ECO (df6f908): 0 of 4,827 port delays short of [0, 4] ns; sign-off's sdc item judges port 0's transmit ports against core_clk's mean (a 'tool:' row) | `make own-port-windows` |
| flat insertion and skew | 595 ps, 100 ps | on this partition (third build, with the M6 short): 499.0 ps, 65.8 ps; seventh route: 514.5 ps, 62.1 ps | `make own-clock-tree-flat` |
| flat timing | slack at least 0, within the views' error of sign-off | on this partition (third build, with the M6 short), setup +10.6 ps and hold +12.2 ps at SS, hold +3.2 ps at FF, shift hold +3.2 ps at FF; seventh route: setup +15.1 ps and hold +12.1 ps at SS, hold +2.5 ps at FF, shift hold +5.7 ps at FF | `make own-flat-timing` |
| skew schedule | SRAM lead of 80 ps within 15 ps | on this partition (third build, with the M6 short): worst -93.7 ps (`u_win2_0`), 13.7 ps off; seventh route: worst -68.1 ps (`u_win0_1`), 11.9 ps off | `make own-skew-schedule` |
| hold buffers, top | under 10% of cell area | on this partition (third build, with the M6 short): 7.75% (4,104); seventh route: 7.69% (4,077) | `make own-cell-shares-top` |
| SLVT cells, top | at most 25% | on this partition (third build, with the M6 short): 1.06%; seventh route: 1.04% | `make own-cell-shares-top` |
| four-state reset simulation | no control output unknown | 0 unknown of 51 | `make own-xreset` |
| scan shift, top | every chain flushes | on this partition (third build, with the M6 short): 52 of 52 chains (74,798 stages); seventh route: 52 of 52 chains (74,622 stages) | `make own-scan-top` |

## Status

The RTL of cd8b624 mends the NAK of the receive checker: a data flit ahead of
sequence that brings a port UP from INIT drew no NAK, because the NAK was armed
only in UP (Design review, T8). The bench's errors runs now damage the far
end's first data flit of a new link while the port is in INIT, at ports 0 and
5; they fail on the RTL of c912262 and pass on cd8b624 (`signoff run
--only design,bench` at both levels, 31 of 31 items; coverage 100% and
mutants as before at both levels: [the NAK on UP record](runs/nak_up.rst)). The
partition and the top are to be laid out and signed off again on this RTL; what
follows is of the layout before it, whose RTL differs only in that condition.

The partition is signed off on the layout with the settle after epoch reuse:
its whole `signoff run --record` gave SIGNOFF PASS, and every own check of the
partition passes; a second and a third build from an empty folder gave the same
layout and figures. The top is not signed off on it. In the third build (top
flow of 9e2c0e0) its stages repeated the second build's exactly through the
flow's final report (-78.5 ps, TNS -4.23 ns). The ECO's first round left hold
at +5.09 ps with 13 hold buffers; its route stopped in the first pass with
DRT-1231 on the SE pin of `u_mcast.g_column[3].slot_data[0][77]`, and the
second try, with that pin's net unrouted too, routed (flow report +8.35 ps).
The second round, with the partition's views 10% early, put in 274 hold
buffers, and the flow's report then read setup +10.0 ps. Its route ran without
the partitions' edge keep-outs, which the first round's route had dropped, and
left a short on M6 at u_port3's east edge (x = 486.5 um, y = 117.6 um) between
`u_win4_0.win_wdata[73]`, the partition's obstruction and a VDD pin.

The top's whole `signoff run --record` on 093d477 then failed five checks
(SIGNOFF FAIL, 24 passed): routing, lvs and drc (M6.AUX.3, a bend at
x = 486.65 um) on that short; sdc in shift mode, where sign-off judges the
windows of `p0_tx_rst_n`, `scan_in[4]` and 131 transmit outputs of port 0
against a mean clock arrival of 0.451 ns at SS ([-0.451, 3.549] ns against
[0, 4] ns); and electrical on two pins whose slew at SS is over the
0.32 ns limit after the second round, which repaired hold alone (`_17877_/Y`
0.344 ns, `_18387_/Y` 0.339 ns). Every other check passed, slack among them
(setup +8.6 ps at SS, hold +3.2 ps at FF, both modes), with IR drop 1.41% on
VDD and 1.80% on VSS. The top's own checks of utilization, clock trees, skew
schedule, cell shares and scan pass on this database (Targets and results), and
so does flat timing (setup +10.6 ps and hold +12.2 ps at SS, hold +3.2 ps at
FF, shift hold +3.2 ps at FF); the views' error check did not finish.

The shift-mode windows: p0_tx_clk, like every PHY clock, reaches no register of
the top, only its partition, so `at_mean_arrival` gives no reference pin and
these budgets start at the pin's edge, as for ports 1 to 7, which pass, and for
port 0 in func mode. `signoff run --only sdc` on the fourth build's routed top
(df6f908, before its ECO) gave the same two items against 0.3995 ns, the
core_clk mean of that database. They stand in `signoff/pending` as 'tool:' rows,
and the own check `make own-port-windows` stands in for them: on that database
it finds 0 of 4,827 shift-mode port delays short of [0, 4] ns against their own
clock's mean, and its self-test (the transmit inputs given 3.6 ns) fails with
16 short. The ECO now keeps the keep-outs until the last round's route
(6ea3797), and its hold round repairs slew before and after its hold repair
(df6f908, 6e1a877); the ECO stage has not yet run to a sign-off with either.
In the fourth build the hold round stopped at its second slew repair
(RSZ-0074: repair_design estimated the hold buffers' nets from the global
route); with 6e1a877 the round's repair, run alone on that build's round-1
database, put in 274 hold buffers, then 160 buffers on 86 nets for slew, and
left no pin within 5% of the slew limit (hold +8.01 ps, setup +8.35 ps); it has
not been routed. The top's earlier figures (seventh route, SIGNOFF PASS) are of the
partition RTL of c23b4ce and are superseded.

The settle mends a fault found by a test from the ports (Design review, T7): a
core reset within a flight time of the link coming up took epoch 0 again while
the far end's old-link flits, which echo epoch 0, were still on the line, and
the port used them. After a core reset, and after a link reset that takes epoch
0 again, the port now drops every received flit until TIMEOUT + 20 cycles into
INIT (Interface, Bringing the link up). The bench's in-flight sweep fails on the
RTL of ac698c6 and passes on d5fc05c, and the message model checks the rule.

The link repairs mend four faults of the partition's link logic and two of the
constraints, found by tests written from the ports (Design review, Found by
tests from the ports): the send pointer stepped a cycle after a flit started,
so a restart in that cycle began one flit late; an epoch equal to the one the
far end held left the link down; a far re-init one cycle before a header gave
an old-link flit the new link's echo; going UP made no header update due;
scan_en was timed in no mode; and the TX FIFO lost a read when two Gray steps
of its read pointer met one sample. Each has a test that fails on the RTL of
bd21544 and passes on ac698c6 (Verification). Shift mode now leaves scan_en
free at both levels, and the clock tree stage repairs its hold.

RTL freeze is declared at commit a59b606: the partition's RTL as of 0204ad7, with
an outline of 200.88 x 50.22 um (10,088 um2), which the limits hold as a goal.
Later RTL changes need a reason from a report, a review or a failing test. Five
have been made: the top's multicast fork split into a central queue and a queue
per column (75eff43), `mc_ready` falling with `link_up` (c23b4ce), the link
repairs (ac698c6), the settle after epoch reuse (d5fc05c) and the NAK for a
data flit ahead of sequence that brings a port UP (cd8b624). All are in the
Design review's tables.

Closed: the specification, interface and review tables; the protocol models,
with epoch reuse by a core reset and by wrap, also while old flits are on the
line; the reference model; the RTL of
both levels; the bench, with 100% line and branch coverage at both levels; the
partition through GDS, its ECO stage, hand-off views and sign-off, and its
clock insertion and skew, hold-buffer and SLVT shares, scan and the read count,
all on the RTL before cd8b624; four-state reset; the Integration notes.

Open:

- The layout of the RTL of cd8b624: the partition from its flow through its
  views and sign-off, then the top on the new views through its ECO and
  sign-off. The ECO stages of both levels are part of their flows and choose
  their edits from the database they are given, so no ECO script is left
  behind by the new layout.
- The top on this partition (`signoff/pending`: top-eco-short,
  `ltl_top:electrical:slew/*` and the two 'tool:' rows of sdc): its sign-off on
  093d477 failed on the second ECO round's M6 short (routing, lvs, drc), on two
  slew pins (electrical) and on the shift-mode windows of port 0's transmit
  ports (sdc, judged against core_clk's mean; own-port-windows stands in). The
  ECO stage with the keep-outs kept and the hold round's slew repair is to run,
  then sign-off, the top's and flat own checks, and the hand-off. A fourth build
  from an empty folder (df6f908) repeated the partition (same placement
  checksum; `signoff run --record` SIGNOFF PASS, the same 19 figures) and the
  top through its flow's final report (-78.5 ps, TNS -4.23 ns); its ECO's hold
  round stopped on RSZ-0074, mended in 6e1a877 and not yet run through its route. `make signoff` has not been run whole on
  this commit. In the third build from an empty folder the partition to its
  views took 1 h 43 min, the top from those views to the end of its route stage
  2 h 16 min, the ECO's two rounds about 2 h 10 min and the top's sign-off about
  51 min; with the partition's sign-off beside the top's flow a whole build
  takes about seven hours.
- Top setup after placement: -95.0 ps against about -47 ps (-61.3 ps on the
  link repairs partition; the earlier clean builds placed at -16.2 and
  -32.4 ps), listed in `signoff/pending`. The top has passed setup after its ECO
  on earlier layouts.
- `PCS_FIFO_DEPTH` 4, accepted by the specification but not built, does not hold
  line rate with the pointer flops' clock-to-output at SS (listed in
  `signoff/pending`; Partition, Pacing of the transmit FIFO).
- The settle's bound rests on TIMEOUT exceeding the round trip, which the
  message model assumes and cannot show, and the bench cannot reset one end of
  a pair alone (Protocol models; Verification, What is not checked).
- The bench's twelve runs took 51 s in the partition's recorded sign-off on a
  loaded machine, over the 40 s allowed (38.5 s on a less loaded one).
- `eco_repair.tcl` reads the constraints twice in one session, and the first
  ECO round left one hold endpoint to the second on the seventh route. It also
  repeats helpers of `clock_rebalance.tcl`.
- The scan_en hold repair stands in both levels' `repair_cts.tcl` as the same
  six lines. One shared file would serve both, but a change of either file
  reruns that level from its clock tree, so it waits for the next rebuild.
- Mutant survivors are listed with their reasons in the Verification document,
  and the bench's weaknesses under What is not checked there.
- Runs across checkout folders: the partition built in a second clone of
  18a36ee repeated this layout's databases exactly through detailed placement
  (same database checksums at every stage, same scan chains, the same netlist
  apart from its source paths). The clock tree and later stages, and the top,
  were not compared across folders; in the same folder, a second build from
  empty repeated the partition's sign-off figures and the top's figures
  through the route stage's repair.

## Release

Release 1.0 has not been made: the top is not signed off on the partition with
the settle after epoch reuse. The views that `signoff run --release` and `make handoff`
gave at commit 078aa75 are of the earlier partition RTL and are superseded.

## Building and testing

The test command, run on every landing by `.ci/run`, is

    make test

It runs `signoff lock`; `signoff run --only lock,design,bench,coverage,mutants`
for both levels; the partition's flow through global placement with its
constraint, macro and supply checks; `signoff run --early` on the placed partition
and on the synthesized top; the floorplan and scan check; and the reference model's
tests. The two function runs and the flow's checks run side by side (`make -j 3`).

Other targets:

| target | what it does |
|---|---|
| `make bench` | every bench run through signoff |
| `make bench-depths` | the workload at `PCS_FIFO_DEPTH` 4 and 8 |
| `make model` | the Murphi models of the link protocol and the transmit pipeline (outside CI, needs rumur) |
| `make port-place`, `port-cts`, `port-route`, `port-final`, `port-views` | the partition through each stage and its hand-off views |
| `make top-place`, `top-cts`, `top-grt`, `top-route`, `top-final`, `top-eco`, `top-views` | the top through each stage, on the partition's hand-off views, its ECO stage and its hand-off views |
| `make top-power-sources` | the top's feed points into the sign-off configuration |
| `make handoff` | the hand-off views of both levels, stand-alone constraints and timing reports, into `build/handoff` |
| `make own-checks`, `make own-selftest` | the project's own checks and their failing inputs |
| `make signoff` | every level from a clean checkout, then signoff and the own checks; with `-j 2` the partition's sign-off runs beside the top's flow |

Build outputs go to `build/`.

## Tools

The project needs the installed `signoff` command (the project's sign-off:
only SIGNOFF PASS is signed off; where it judges wrongly, the item stands in
`signoff/pending` with a reason that starts with 'tool:', and an own check
stands in for it), OpenROAD with OpenROAD-flow-scripts and its
ASAP7 platform, Yosys with the slang front end, Verilator, Icarus Verilog,
KLayout, Python 3, and rumur (from Debian) for the protocol models.

## Documents

| document | contents |
|---|---|
| [Specification](doc/specification.rst) | levels, units, clocks, modes, budgets, skew schedule, power, sizes |
| [Interface](doc/interface.rst) | ports, flit format, link protocol, registers, resets, ordering rules |
| [Partition](doc/partition.rst) | the partition's microarchitecture |
| [Top](doc/top.rst) | the top's microarchitecture |
| [Floorplan](doc/floorplan.rst) | derivation of the top's floorplan |
| [Integration notes](doc/integration.rst) | pins, clocks, resets, scan, power and budgets for the chip |
| [Design review](doc/design_review.rst) | faults found in the plan and their covers |
| [Protocol models](doc/model.rst) | the Murphi models and what they found |
| [Verification](doc/verification.rst) | the bench runs and their results |
| [Own checks](doc/checks.rst) | what the project's own scripts measure |
| [Runs](runs/) | the runs table and the records of deciding runs |
